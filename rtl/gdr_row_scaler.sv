// ============================================================================
// gdr_row_scaler.sv : BF16 scaling of broadcast rows
// ============================================================================
module gdr_row_scaler
  import gdr_pkg::*;
(
  input  logic         clk,

  // Q and K words of the running slot, with the controls of their beat
  input  logic [127:0] q_rdata,
  input  logic [127:0] k_rdata,
  input  logic         kd_select,
  input  logic         kd_odd,
  input  logic [3:0]   token,
  input  logic         upper_half,
  input  logic         gather_shift,
  input  logic [1:0]   gather_lane,

  // Scale load from a registered Gram word
  input  logic         scale_load,
  input  logic [1:0]   scale_index,
  input  logic [255:0] gram_word,

  output logic [255:0] row,
  output logic [31:0]  gamma_c
);

  logic [15:0]  gamma_scale [16];
  logic [15:0]  column_scale [16];
  logic [15:0]  gather_even [16];
  logic [15:0]  gather_odd [16];
  logic [15:0]  loaded [8];
  logic [15:0]  row_word [DOT_WIDTH];
  logic [15:0]  even_word [DOT_WIDTH];
  logic [15:0]  odd_word [DOT_WIDTH];
  logic [15:0]  column_word [DOT_WIDTH];
  logic [15:0]  operand_a [DOT_WIDTH];
  logic [15:0]  operand_b [DOT_WIDTH];
  logic [31:0]  product [DOT_WIDTH];
  logic [15:0]  rounded [DOT_WIDTH];

  // --------------------------------------------------------------------------
  // Lane sources
  // --------------------------------------------------------------------------
  // At a width of 8 each multiplier serves row lane l in one cycle and lane
  // l + 8 in the next, so an A row takes its K lanes first and its Q lanes
  // a cycle later.
  for (genvar lane = 0; lane < DOT_WIDTH; lane++) begin : g_source
    if (BEAT_CYCLES == 1) begin : g_whole
      assign row_word[lane]    = (lane < 8) ? k_rdata[16*(lane%8) +: 16] : q_rdata[16*(lane%8) +: 16];
      assign even_word[lane]   = gather_even[lane];
      assign odd_word[lane]    = gather_odd[lane];
      assign column_word[lane] = column_scale[lane];
    end else begin : g_split
      assign row_word[lane]    = upper_half ? q_rdata[16*lane +: 16] : k_rdata[16*lane +: 16];
      assign even_word[lane]   = upper_half ? gather_even[lane+8] : gather_even[lane];
      assign odd_word[lane]    = upper_half ? gather_odd[lane+8] : gather_odd[lane];
      assign column_word[lane] = upper_half ? column_scale[lane+8] : column_scale[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  // The SRAM words pass only a select on their way into the operand
  // registers, so each multiplier starts at a register.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < DOT_WIDTH; lane++) begin
      if (kd_select) begin
        operand_a[lane] <= kd_odd ? odd_word[lane] : even_word[lane];
        operand_b[lane] <= column_word[lane];
      end else begin
        operand_a[lane] <= row_word[lane];
        operand_b[lane] <= gamma_scale[token];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Two-column gather
  // --------------------------------------------------------------------------
  // Tokens are read in order, so after 16 shifts entry i holds token i.
  always_ff @(posedge clk) begin
    if (gather_shift) begin
      for (int token_index = 0; token_index < 15; token_index++) begin
        gather_even[token_index] <= gather_even[token_index+1];
        gather_odd[token_index]  <= gather_odd[token_index+1];
      end
      gather_even[15] <= k_rdata[32*gather_lane +: 16];
      gather_odd[15]  <= k_rdata[32*gather_lane+16 +: 16];
    end
  end

  // --------------------------------------------------------------------------
  // Scale load
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < 8; lane++) begin : g_round_scale
    gdr_bf16_round u_round (
      .value   (gram_word[32*lane +: 32]),
      .rounded (loaded[lane])
    );
  end

  // Words 36 and 37 hold gamma_0..15, words 38 and 39 hold c_0..15
  always_ff @(posedge clk) begin
    if (scale_load) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (!scale_index[1]) begin
          gamma_scale[8*scale_index[0] + lane] <= loaded[lane];
        end else begin
          column_scale[8*scale_index[0] + lane] <= loaded[lane];
        end
      end
      if (scale_index == 2'd1) begin
        gamma_c <= gram_word[255:224];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  // The low byte of an exact BF16 product is always zero. The rounding reads
  // a zero in its place, so its flops have no reader and are left out.
  for (genvar lane = 0; lane < DOT_WIDTH; lane++) begin : g_lane
    gdr_bf16_product u_product (
      .clk     (clk),
      .a       (operand_a[lane]),
      .b       (operand_b[lane]),
      .product (product[lane])
    );

    gdr_bf16_round u_round (
      .value   ({product[lane][31:8], 8'd0}),
      .rounded (rounded[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Row assembly
  // --------------------------------------------------------------------------
  if (BEAT_CYCLES == 1) begin : g_whole_row
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      assign row[16*lane +: 16] = rounded[lane];
    end
  end else begin : g_split_row
    logic [127:0] lower_row;

    // The lower half waits here for the upper half, one cycle behind it.
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < DOT_WIDTH; lane++) begin
        lower_row[16*lane +: 16] <= rounded[lane];
      end
    end

    for (genvar lane = 0; lane < DOT_WIDTH; lane++) begin : g_lane
      assign row[16*lane +: 16]     = lower_row[16*lane +: 16];
      assign row[128+16*lane +: 16] = rounded[lane];
    end
  end

endmodule
