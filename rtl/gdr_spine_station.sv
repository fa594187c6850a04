// ============================================================================
// gdr_spine_station.sv : pipeline register on the spine
// ============================================================================
module gdr_spine_station #(
  parameter int               WIDTH  = 1,
  parameter logic [WIDTH-1:0] INVERT = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] held;

  // No reset: the launch register and the slices' outputs are reset, and a
  // core reset lasts long enough to flush every station.
  always_ff @(posedge clk) begin
    held <= d;
  end

  // The kit's flops have an inverted output only, so a bit that the station
  // hands on inverted needs no inverter behind its flop.
  assign q = held ^ INVERT;

endmodule
