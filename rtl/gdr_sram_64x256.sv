// ============================================================================
// gdr_sram_64x256.sv : single-port 64x256 SRAM wrapper
// ============================================================================
module gdr_sram_64x256 (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // Macro clock only in access cycles
  gdr_clock_gate u_clock_gate (
    .clk          (clk),
    .enable       (ce),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
