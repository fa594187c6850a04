// ============================================================================
// gdr_swap_engine.sv : swap port, credits and swap-in buffer
// ============================================================================
module gdr_swap_engine
  import gdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Swap port
  output logic         swap_link,
  output logic         swap_out_valid,
  output logic [255:0] swap_out_data,
  input  logic         swap_out_credit,
  input  logic         swap_in_valid,
  input  logic [255:0] swap_in_data,
  output logic         swap_in_credit,

  // Swap-out
  input  logic         out_start,
  input  logic [15:0]  out_head,
  output logic         out_cmd_request,
  output logic         out_cmd_group,
  input  logic         out_cmd_take,
  output logic         out_read_done,
  output logic         out_commit,
  input  logic         state_valid,
  input  logic [255:0] state_word,

  // Swap-in
  input  logic         in_start,
  input  logic [15:0]  in_head,
  output logic         in_valid,
  output logic [255:0] in_data,
  output logic [10:0]  in_word,
  input  logic         in_take,
  output logic         in_done,

  output logic         error_head,
  output logic         error_overrun
);

  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_HEADER,
    OUT_COMMANDS,
    OUT_COMMIT
  } out_state_t;

  typedef enum logic [1:0] {
    IN_IDLE,
    IN_HEADER,
    IN_DATA
  } in_state_t;

  localparam logic [5:0] WINDOW = 6'd32;
  localparam logic [3:0] DEPTH  = 4'd8;

  // Port flops
  logic        out_word;
  logic        credit_pulse;
  logic        credit_shown;

  // Swap-out
  out_state_t  out_state;
  logic [15:0] out_head_held;
  logic [8:0]  commands;
  logic [5:0]  outstanding;
  logic [5:0]  outstanding_next;
  logic [5:0]  available;
  logic [5:0]  commit_left;
  logic [4:0]  inflight;
  logic        request_pending;
  logic [15:0] request_head;
  logic        emit_ready;
  logic        emit_request;
  logic        emit_header;
  logic [5:0]  reserve;
  logic [255:0] header_word;

  // Swap-in
  in_state_t   in_state;
  logic [15:0] expected_head;
  logic        arrival_valid;
  logic [255:0] arrival_data;
  logic        accept;
  logic [3:0]  partner_credits;
  logic [3:0]  held;
  logic        grant;
  logic [255:0] buffer [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        header_pop;
  logic        pop;
  logic [255:0] head_word;

  // --------------------------------------------------------------------------
  // Link
  // --------------------------------------------------------------------------
  // The link follows the core reset itself, so it rises in the cycle in
  // which the port's flops leave reset. The control outputs are also gated
  // by the reset, which can take one more edge to assert when it falls on a
  // clock edge.
  assign swap_link      = rst_n;
  assign swap_out_valid = out_word & rst_n;
  assign swap_in_credit = credit_pulse & rst_n;

  // --------------------------------------------------------------------------
  // Swap-out window
  // --------------------------------------------------------------------------
  // Four words are reserved when a SWAP_OUT is launched, one for a header.
  // A header goes out only while no state word is on its way, and a take
  // that is seen late still counts against the window in that cycle. A
  // REQUEST never splits a STATE from its words.
  assign available    = WINDOW - outstanding;
  assign emit_ready   = (inflight == 5'd0) & ~state_valid & (available > (out_cmd_take ? 6'd4 : 6'd0));
  assign emit_request = request_pending & emit_ready & (out_state != OUT_COMMANDS);
  assign emit_header  = (out_state == OUT_HEADER) & ~request_pending & emit_ready;
  assign reserve      = (out_cmd_take ? 6'd4 : 6'd0) + {5'd0, emit_request | emit_header};
  assign outstanding_next = outstanding + reserve - {5'd0, swap_out_credit};

  assign out_cmd_request = (out_state == OUT_COMMANDS) & (available >= 6'd4);
  assign out_cmd_group   = commands[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_state       <= OUT_IDLE;
      commands        <= 9'd0;
      outstanding     <= 6'd0;
      commit_left     <= 6'd0;
      inflight        <= 5'd0;
      request_pending <= 1'b0;
      out_read_done   <= 1'b0;
      out_commit      <= 1'b0;
    end else begin
      outstanding   <= outstanding_next;
      inflight      <= inflight + (out_cmd_take ? 5'd4 : 5'd0) - {4'd0, state_valid};
      out_read_done <= 1'b0;
      out_commit    <= 1'b0;

      if (in_start) begin
        request_pending <= 1'b1;
      end else if (emit_request) begin
        request_pending <= 1'b0;
      end

      case (out_state)
        OUT_IDLE: begin
          if (out_start) begin
            out_state <= OUT_HEADER;
            commands  <= 9'd0;
          end
        end
        OUT_HEADER: begin
          if (emit_header) begin
            out_state <= OUT_COMMANDS;
          end
        end
        OUT_COMMANDS: begin
          if (out_cmd_take) begin
            commands <= commands + 9'd1;
            if (commands == 9'd511) begin
              out_state     <= OUT_COMMIT;
              commit_left   <= outstanding_next;
              out_read_done <= 1'b1;
            end
          end
        end
        OUT_COMMIT: begin
          // Credits come back in order, so the head is committed when every
          // word that was out after its last one has been credited.
          if (swap_out_credit) begin
            commit_left <= commit_left - 6'd1;
            if (commit_left == 6'd1) begin
              out_state  <= OUT_IDLE;
              out_commit <= 1'b1;
            end
          end
        end
        default: begin
          out_state <= OUT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (out_start) begin
      out_head_held <= out_head;
    end
    if (in_start) begin
      request_head <= in_head;
    end
  end

  // --------------------------------------------------------------------------
  // Swap-out port
  // --------------------------------------------------------------------------
  always_comb begin
    header_word = '0;
    if (request_pending) begin
      header_word[255:248] = SWAP_KIND_REQUEST;
      header_word[15:0]    = request_head;
    end else begin
      header_word[255:248] = SWAP_KIND_STATE;
      header_word[15:0]    = out_head_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_word <= 1'b0;
    end else begin
      out_word <= state_valid | emit_request | emit_header;
    end
  end

  always_ff @(posedge clk) begin
    swap_out_data <= state_valid ? state_word : header_word;
  end

  // --------------------------------------------------------------------------
  // Swap-in port
  // --------------------------------------------------------------------------
  // A word is accepted only against a credit the partner holds. A credit
  // counts for words sent after the partner has seen its pulse, so a word
  // that crosses the pulse on the wire is an overrun. held counts every
  // entry granted and not yet popped, so it never passes the depth.
  assign accept = arrival_valid & (partner_credits != 4'd0);
  assign grant  = held != DEPTH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid   <= 1'b0;
      partner_credits <= 4'd0;
      held            <= 4'd0;
      credit_pulse    <= 1'b0;
      credit_shown    <= 1'b0;
      error_overrun   <= 1'b0;
    end else begin
      arrival_valid   <= swap_in_valid;
      partner_credits <= partner_credits + {3'd0, credit_shown} - {3'd0, accept};
      held            <= held + {3'd0, grant} - {3'd0, pop};
      credit_pulse    <= grant;
      credit_shown    <= credit_pulse;
      error_overrun   <= arrival_valid & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= swap_in_data;
  end


  // --------------------------------------------------------------------------
  // Swap-in buffer
  // --------------------------------------------------------------------------
  assign head_word = buffer[read_pointer];
  assign pop       = header_pop | in_take;

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer[write_pointer] <= arrival_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, accept} - {3'd0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Swap-in stream
  // --------------------------------------------------------------------------
  assign header_pop = (in_state == IN_HEADER) & (count != 4'd0);
  assign in_valid   = (in_state == IN_DATA) & (count != 4'd0);
  assign in_data    = head_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_state   <= IN_IDLE;
      in_word    <= 11'd0;
      in_done    <= 1'b0;
      error_head <= 1'b0;
    end else begin
      in_done    <= 1'b0;
      error_head <= 1'b0;
      case (in_state)
        IN_IDLE: begin
          if (in_start) begin
            in_state <= IN_HEADER;
          end
        end
        IN_HEADER: begin
          if (header_pop) begin
            in_state   <= IN_DATA;
            in_word    <= 11'd0;
            error_head <= (head_word[255:248] != SWAP_KIND_STATE) | (head_word[15:0] != expected_head);
          end
        end
        IN_DATA: begin
          if (in_take) begin
            in_word <= in_word + 11'd1;
            if (in_word == 11'd2047) begin
              in_state <= IN_IDLE;
              in_done  <= 1'b1;
            end
          end
        end
        default: begin
          in_state <= IN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (in_start) begin
      expected_head <= in_head;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  window_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    outstanding <= WINDOW);
  credit_owed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    swap_out_credit && swap_link |-> outstanding != 6'd0);
  words_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state_valid |-> inflight != 5'd0);
  take_requested : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    out_cmd_take |-> out_state == OUT_COMMANDS);
  buffer_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    count <= DEPTH && held <= DEPTH && partner_credits <= DEPTH);
  buffer_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    accept |-> count != DEPTH || pop);
  take_offered : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_take |-> in_valid);

endmodule
