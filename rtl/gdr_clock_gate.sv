// ============================================================================
// gdr_clock_gate.sv : integrated clock gate wrapper
// ============================================================================
module gdr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  // Held open in reset, so every gated flop sees its synchronous reset.
  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
