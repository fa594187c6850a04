// ============================================================================
// gdr_accumulator_file.sv : phase A accumulators for D and P_Q
// ============================================================================
module gdr_accumulator_file
  import gdr_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   difference_write,
  input  logic [3:0]             difference_write_token,
  input  logic [31:0]            difference_write_value,
  input  logic [3:0]             difference_read_token,
  output logic [31:0]            difference_read_value,
  input  logic                   partial_write,
  input  logic [3:0]             partial_write_token,
  input  logic [31:0]            partial_write_value,
  input  logic [3:0]             partial_read_token,
  output logic [31:0]            partial_read_value,
  output logic [32*TOKENS-1:0]   partial_column
);

  logic [31:0] difference [TOKENS];
  logic [31:0] partial    [TOKENS];

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------
  for (genvar token = 0; token < TOKENS; token++) begin : gen_entry
    gdr_slice_hold #(
      .WIDTH (32)
    ) u_difference (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (difference_write & (difference_write_token == 4'(token))),
      .d       (difference_write_value),
      .q       (difference[token])
    );

    gdr_slice_hold #(
      .WIDTH (32)
    ) u_partial (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (partial_write & (partial_write_token == 4'(token))),
      .d       (partial_write_value),
      .q       (partial[token])
    );

    assign partial_column[32*token +: 32] = partial[token];
  end

  // ----------------------------------------------------------------------------
  // Reads
  // ----------------------------------------------------------------------------
  assign difference_read_value = difference[difference_read_token];
  assign partial_read_value    = partial[partial_read_token];

endmodule
