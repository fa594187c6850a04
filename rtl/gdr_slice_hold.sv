// ============================================================================
// gdr_slice_hold.sv : data register loaded through its own clock gate
// ============================================================================
module gdr_slice_hold #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // The gate stays shut in reset, since these flops carry data only.
  gdr_clock_gate u_gate (
    .clk          (clk),
    .enable       (load),
    .reset_active (1'b0),
    .scan_en      (scan_en),
    .gated_clk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
