// ============================================================================
// fakeram_256x64.sv : behavioural model of the 256x64 SRAM macro
// ============================================================================
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // Accesses at the pins, counted for the testbench
  int access_index;

  initial access_index = gdr_sram_access::macro_index($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in === 1'b1) gdr_sram_access::note(access_index, we_in === 1'b1);
  end

  // Read data is undefined in a cycle after ce_in was low, as in the macro.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
