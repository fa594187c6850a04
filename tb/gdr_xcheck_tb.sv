// ============================================================================
// gdr_xcheck_tb.sv : no unknown control output after reset
// ============================================================================
module gdr_xcheck_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         chunk_valid = 1'b0;
  logic         chunk_ready;
  logic [255:0] chunk_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [255:0] out_data;
  logic         swap_out_valid;
  logic [255:0] swap_out_data;
  logic         swap_out_credit = 1'b0;
  logic         swap_in_valid = 1'b0;
  logic [255:0] swap_in_data = '0;
  logic         swap_in_credit;
  logic         swap_link;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'h008;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;
  logic         checking = 1'b0;
  int           unknown_clk = 0;
  int           unknown_pclk = 0;
  int           samples = 0;
  logic         read_done = 1'b0;

  // Every flop and SRAM word starts unknown.
  gdr_engine dut (.*);

  always #0.5555 clk = ~clk;
  always #2.5 pclk = ~pclk;

  always @(posedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({chunk_ready, out_valid, swap_out_valid, swap_in_credit, swap_link})) begin
        if (unknown_clk == 0) begin
          $display("unknown at %0t: chunk_ready=%b out_valid=%b swap_out_valid=%b swap_in_credit=%b swap_link=%b",
                   $time, chunk_ready, out_valid, swap_out_valid, swap_in_credit, swap_link);
        end
        unknown_clk++;
      end
    end
  end

  always @(posedge pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr})) begin
      if (unknown_pclk == 0) begin
        $display("unknown at %0t: apb_pready=%b apb_pslverr=%b", $time, apb_pready, apb_pslverr);
      end
      unknown_pclk++;
    end
  end

  // Both resets held for 24 clk cycles, over 4 pclk cycles
  initial begin
    repeat (24) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    repeat (20) @(posedge pclk);
    apb_psel = 1'b1;
    @(posedge pclk);
    apb_penable = 1'b1;
    repeat (40) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        read_done = 1'b1;
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (300) @(posedge clk);
    if (unknown_clk != 0 || unknown_pclk != 0) begin
      $error("XCHECK FAIL: %0d clk and %0d pclk samples with an unknown control output", unknown_clk, unknown_pclk);
    end else if (!read_done) begin
      $error("XCHECK FAIL: the STATUS read did not complete");
    end else begin
      $display("XCHECK PASS: %0d clk samples after reset, no unknown control output", samples);
    end
    $finish;
  end

endmodule
