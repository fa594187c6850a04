// ============================================================================
// fakeram7_64x256.sv : behavioural model of the 64x256 SRAM macro
// ============================================================================
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];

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
