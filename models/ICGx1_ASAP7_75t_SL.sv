// ============================================================================
// ICGx1_ASAP7_75t_SL.sv : simulation model of the SLVT clock gate cell
// ============================================================================
// The slice's clock tree stage swaps each clock gate to the SLVT flavour of
// the same cell, which has the same function and pins. Netlist simulations
// after the tree read this model beside the one of the synthesized gate.
module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
