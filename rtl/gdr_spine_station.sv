// ============================================================================
// gdr_spine_station.sv : pipeline register on the spine
// ============================================================================
module gdr_spine_station #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset: the launch register and the slices' outputs are reset, and a
  // core reset lasts long enough to flush every station.
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
