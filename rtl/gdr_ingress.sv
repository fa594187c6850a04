// ============================================================================
// gdr_ingress.sv : chunk input and slot loader
// ============================================================================
module gdr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [255:0] chunk_data,
  input  logic [1:0]   slot_free,
  output logic         header_valid,
  output logic         header_slot,
  output logic [15:0]  header_head,
  output logic         header_zero,
  output logic         header_last,
  output logic         gram_loaded,
  output logic         qk_loaded,
  output logic         loaded_slot,
  output logic         v_valid,
  output logic [255:0] v_data,
  output logic [6:0]   v_column,
  output logic         v_slot,
  input  logic         v_take,
  output logic         chunk_received,
  output logic         qk_we,
  output logic         qk_is_key,
  output logic         qk_slot,
  output logic [7:0]   qk_addr,
  output logic [127:0] qk_wdata,
  output logic         gram_we,
  output logic         gram_slot,
  output logic [5:0]   gram_addr,
  output logic [255:0] gram_wdata
);

  typedef enum logic [1:0] {
    PART_HEADER,
    PART_GRAM,
    PART_QK,
    PART_VALUE
  } part_t;

  // Gram beats run through words 32-35 and then 0-31
  localparam logic [7:0] GRAM_FIRST_WORD = 8'd32;
  localparam logic [7:0] GRAM_WRAP_WORD  = 8'd35;
  localparam logic [7:0] GRAM_LAST_WORD  = 8'd31;
  localparam logic [7:0] QK_LAST_BEAT    = 8'd255;
  localparam logic [7:0] VALUE_LAST_BEAT = 8'd127;

  part_t        part;
  part_t        next_part;
  logic [7:0]   index;
  logic [7:0]   next_index;
  logic         fill_slot;
  logic         accept;
  logic         header_open;
  logic         last_beat;
  logic         qk_split;
  logic         qk_write;
  logic         gram_write;
  logic         header_taken;
  logic         column_held;
  logic         gram_done;
  logic         qk_done;
  logic         chunk_done;
  logic [255:0] beat;
  logic [7:0]   write_address;
  logic [127:0] qk_word;
  logic         qk_key_word;
  logic [6:0]   held_column;
  logic         held_slot;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // Ready is held low while a Q or K beat still has its upper half to write
  // and while a V column waits. A header also needs its slot and enable.
  assign header_open = enable & slot_free[fill_slot];
  assign chunk_ready = rst_n & ~qk_split & ~column_held & ((part != PART_HEADER) | header_open);
  assign accept      = chunk_valid & chunk_ready;

  // Beat position
  always_comb begin
    next_part  = part;
    next_index = index + 8'd1;
    last_beat  = 1'b0;
    case (part)
      PART_HEADER: begin
        next_part  = PART_GRAM;
        next_index = GRAM_FIRST_WORD;
      end
      PART_GRAM: begin
        last_beat = (index == GRAM_LAST_WORD);
        if (index == GRAM_WRAP_WORD) begin
          next_index = 8'd0;
        end
        if (last_beat) begin
          next_part  = PART_QK;
          next_index = 8'd0;
        end
      end
      PART_QK: begin
        last_beat = (index == QK_LAST_BEAT);
        if (last_beat) begin
          next_part = PART_VALUE;
        end
      end
      PART_VALUE: begin
        last_beat = (index == VALUE_LAST_BEAT);
        if (last_beat) begin
          next_part = PART_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part      <= PART_HEADER;
      index     <= 8'd0;
      fill_slot <= 1'b0;
    end else if (accept) begin
      part  <= next_part;
      index <= next_index;
      if (last_beat && part == PART_VALUE) begin
        fill_slot <= ~fill_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------
  // Loaded on ready rather than on accept, so the 256-bit enable does not
  // wait for chunk_valid. A beat in use always holds ready low.
  always_ff @(posedge clk) begin
    if (chunk_ready) begin
      beat <= chunk_data;
    end
  end

  // --------------------------------------------------------------------------
  // Write strobes and pulses
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_taken <= 1'b0;
      gram_write   <= 1'b0;
      gram_done    <= 1'b0;
      qk_split     <= 1'b0;
      qk_write     <= 1'b0;
      qk_done      <= 1'b0;
      column_held  <= 1'b0;
      chunk_done   <= 1'b0;
    end else begin
      header_taken <= accept & (part == PART_HEADER);
      gram_write   <= accept & (part == PART_GRAM);
      gram_done    <= accept & (part == PART_GRAM) & last_beat;
      qk_split     <= accept & (part == PART_QK);
      qk_write     <= (accept & (part == PART_QK)) | qk_split;
      qk_done      <= qk_split & (part == PART_VALUE);
      chunk_done   <= accept & (part == PART_VALUE) & last_beat;
      if (accept && part == PART_VALUE) begin
        column_held <= 1'b1;
      end else if (v_take) begin
        column_held <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write address and Q/K halves
  // --------------------------------------------------------------------------
  // Gram and Q/K writes never overlap, so they share one address register.
  // Beat 8i + u of Q or K fills words 16i + 2u and 16i + 2u + 1.
  always_ff @(posedge clk) begin
    if (qk_split) begin
      write_address[0] <= 1'b1;
      qk_word          <= beat[255:128];
    end else if (chunk_ready) begin
      write_address <= (part == PART_QK) ? {index[6:0], 1'b0} : index;
      qk_word       <= chunk_data[127:0];
      qk_key_word   <= index[7];
    end
  end

  // V column label
  always_ff @(posedge clk) begin
    if (accept && part == PART_VALUE) begin
      held_column <= index[6:0];
      held_slot   <= fill_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign header_valid   = header_taken;
  assign header_slot    = fill_slot;
  assign header_head    = beat[15:0];
  assign header_zero    = beat[16];
  assign header_last    = beat[17];
  assign gram_loaded    = gram_done;
  assign qk_loaded      = qk_done;
  assign loaded_slot    = fill_slot;
  assign v_valid        = column_held;
  assign v_data         = beat;
  assign v_column       = held_column;
  assign v_slot         = held_slot;
  assign chunk_received = chunk_done;
  assign qk_we          = qk_write;
  assign qk_is_key      = qk_key_word;
  assign qk_slot        = fill_slot;
  assign qk_addr        = write_address;
  assign qk_wdata       = qk_word;
  assign gram_we        = gram_write;
  assign gram_slot      = fill_slot;
  assign gram_addr      = write_address[5:0];
  assign gram_wdata     = beat;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  take_needs_column : assert property (@(posedge clk) disable iff (!rst_n) v_take |-> column_held);

endmodule
