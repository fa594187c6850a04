// ============================================================================
// gdr_dot_array.sv : BF16 products and FP32 reduction tree
// ============================================================================
module gdr_dot_array
  import gdr_pkg::*;
(
  input  logic                    clk,
  input  logic [16*DOT_WIDTH-1:0] x,
  input  logic [16*DOT_WIDTH-1:0] y,
  input  logic                    accumulate,
  input  logic [31:0]             accumulator,
  output logic [31:0]             half0,
  output logic [31:0]             half1,
  output logic [31:0]             sum
);

  localparam int LEVELS = $clog2(DOT_WIDTH);

  logic [31:0] node [LEVELS][DOT_WIDTH];

  // ----------------------------------------------------------------------------
  // Products
  // ----------------------------------------------------------------------------
  for (genvar lane = 0; lane < DOT_WIDTH; lane++) begin : gen_product
    gdr_bf16_product u_product (
      .clk     (clk),
      .a       (x[16*lane +: 16]),
      .b       (y[16*lane +: 16]),
      .product (node[0][lane])
    );
  end

  // ----------------------------------------------------------------------------
  // Tree levels within one cycle
  // ----------------------------------------------------------------------------
  for (genvar level = 1; level < LEVELS; level++) begin : gen_level
    for (genvar pair = 0; pair < (DOT_WIDTH >> level); pair++) begin : gen_pair
      gdr_fp32_add u_add (
        .clk (clk),
        .a   (node[level-1][2*pair]),
        .b   (node[level-1][2*pair+1]),
        .sum (node[level][pair])
      );
    end
  end

  // ----------------------------------------------------------------------------
  // Halves
  // ----------------------------------------------------------------------------
  if (BEAT_CYCLES == 1) begin : gen_whole_beat
    assign half0 = node[LEVELS-1][0];
    assign half1 = node[LEVELS-1][1];
  end else begin : gen_split_beat
    // The first cycle of a beat brings the sums of lanes 0-3 and 8-11, the
    // second those of lanes 4-7 and 12-15. Only the second cycle's results
    // are used, so the first sums are held without an enable.
    logic [31:0] first_low;
    logic [31:0] first_high;

    always_ff @(posedge clk) begin
      first_low  <= node[LEVELS-1][0];
      first_high <= node[LEVELS-1][1];
    end

    gdr_fp32_add u_half0_add (
      .clk (clk),
      .a   (first_low),
      .b   (node[LEVELS-1][0]),
      .sum (half0)
    );

    gdr_fp32_add u_half1_add (
      .clk (clk),
      .a   (first_high),
      .b   (node[LEVELS-1][1]),
      .sum (half1)
    );
  end

  // ----------------------------------------------------------------------------
  // Last level
  // ----------------------------------------------------------------------------
  // Phase A leaves the last adder free. It then subtracts half0 from the D
  // accumulator instead of forming the full dot.
  logic [31:0] last_a;
  logic [31:0] last_b;

  assign last_a = accumulate ? accumulator : half0;
  assign last_b = accumulate ? {~half0[31], half0[30:0]} : half1;

  gdr_fp32_add u_last_add (
    .clk (clk),
    .a   (last_a),
    .b   (last_b),
    .sum (sum)
  );

endmodule
