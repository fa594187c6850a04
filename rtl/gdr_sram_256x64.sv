// ============================================================================
// gdr_sram_256x64.sv : single-port 256x64 SRAM wrapper
// ============================================================================
module gdr_sram_256x64 (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
