// ============================================================================
// gdr_xcheck_tb.sv : no unknown control output or register after reset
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
  int           reads_done = 0;
  int           unknown_reads = 0;
  int           failed_reads = 0;

  // STATUS, ERRORS and the chunk cycle monitor
  localparam int          READ_TOTAL = 5;
  localparam logic [11:0] READ_ADDRESS [0:READ_TOTAL-1] = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h02C};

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
    for (int r = 0; r < READ_TOTAL; r++) begin
      apb_paddr = READ_ADDRESS[r];
      apb_psel = 1'b1;
      @(posedge pclk);
      apb_penable = 1'b1;
      repeat (40) begin
        @(posedge pclk);
        if (apb_pready === 1'b1) begin
          reads_done++;
          if (apb_pslverr !== 1'b0) begin
            $display("read of %h ended with pslverr %b", apb_paddr, apb_pslverr);
            failed_reads++;
          end else if ($isunknown(apb_prdata)) begin
            $display("read of %h returned %b", apb_paddr, apb_prdata);
            unknown_reads++;
          end
          break;
        end
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (8) @(posedge pclk);
    end
    repeat (300) @(posedge clk);
    if (unknown_clk != 0 || unknown_pclk != 0) begin
      $error("XCHECK FAIL: %0d clk and %0d pclk samples with an unknown control output", unknown_clk, unknown_pclk);
    end else if (reads_done != READ_TOTAL) begin
      $error("XCHECK FAIL: %0d of %0d register reads did not complete", READ_TOTAL - reads_done, READ_TOTAL);
    end else if (unknown_reads != 0 || failed_reads != 0) begin
      $error("XCHECK FAIL: %0d register reads with unknown bits, %0d with pslverr", unknown_reads, failed_reads);
    end else begin
      $display("XCHECK PASS: %0d clk samples after reset, no unknown control output, %0d register reads known",
               samples, READ_TOTAL);
    end
    $finish;
  end

endmodule
