// ============================================================================
// gdr_decay.sv : exponential arguments and decay factors
// ============================================================================
module gdr_decay (
  input  logic        clk,
  input  logic [1:0]  next_phase,
  input  logic        capture_prefix,
  input  logic [31:0] lane_value,
  input  logic        argument_prefix,
  input  logic        argument_chain,
  input  logic        argument_row,
  input  logic [31:0] sum,
  input  logic [31:0] product,
  output logic [31:0] argument_a,
  output logic [31:0] argument_b,
  output logic [31:0] factor
);

  localparam logic [31:0] MINUS_128 = 32'hc3000000;
  localparam logic [31:0] MINUS_0   = 32'h80000000;

  // ----------------------------------------------------------------------------
  // Clamp of a log-decay
  // ----------------------------------------------------------------------------
  function automatic logic [31:0] clamp(input logic [31:0] value);
    if ((value[30:23] == 8'hff) && (value[22:0] != 23'd0)) begin
      return MINUS_128;
    end else if ((value[30:23] == 8'd0) || !value[31]) begin
      return 32'd0;
    end else if (value[30:0] > MINUS_128[30:0]) begin
      return MINUS_128;
    end else begin
      return value;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Row prefix
  // ----------------------------------------------------------------------------
  // The lane read for a slot is used as it arrives (l_k, g_j or g_i), while
  // g_i of the row being masked is held.
  logic [31:0] row_prefix;

  always_ff @(posedge clk) begin
    if (capture_prefix) begin
      row_prefix <= lane_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Adder operands
  // ----------------------------------------------------------------------------
  // g_k = g_(k-1) + l_k, g_i - g_j, and g_i + -0 for gamma_i.
  always_comb begin
    if (argument_prefix) begin
      argument_a = argument_chain ? sum : 32'd0;
      argument_b = clamp(lane_value);
    end else if (argument_row) begin
      argument_a = row_prefix;
      argument_b = lane_value ^ MINUS_0;
    end else begin
      argument_a = lane_value;
      argument_b = MINUS_0;
    end
  end

  // ----------------------------------------------------------------------------
  // Exponential
  // ----------------------------------------------------------------------------
  gdr_exp u_exp (
    .clk        (clk),
    .next_phase (next_phase),
    .scaled     (product),
    .result     (factor)
  );

endmodule
