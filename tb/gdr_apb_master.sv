// ============================================================================
// gdr_apb_master.sv : APB master with ready and error checks
// ============================================================================
module gdr_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  // Each access waits for a handshake into the core and back, a few pclk
  // cycles, so a long wait means a lost handshake.
  localparam int  TIMEOUT     = 64;
  localparam real DRIVE_DELAY = 0.2;

  int   errors;
  int   accesses;
  int   wait_longest;
  bit   select;
  bit   enable;
  int   high_edges;

  // The master drops the bus as soon as the APB reset asserts.
  assign apb_psel    = select && presetn === 1'b1;
  assign apb_penable = enable && presetn === 1'b1;

  initial begin
    errors = 0;
    accesses = 0;
    wait_longest = 0;
    select = 0;
    enable = 0;
    high_edges = 0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  function automatic void fail(input string message);
    if (errors < 20) begin
      $display("ERROR APB master, time %0t: %s", $time, message);
    end
    errors++;
  endfunction

  // --------------------------------------------------------------------------
  // Response checks
  // --------------------------------------------------------------------------
  always @(posedge pclk) begin
    if (presetn === 1'b1) begin
      high_edges++;
    end else begin
      high_edges = 0;
    end
    if (high_edges > 4) begin
      assert (!$isunknown(apb_pready)) else fail("apb_pready is unknown after reset");
    end
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      assert (!$isunknown(apb_pslverr)) else fail("apb_pslverr is unknown when the access ends");
    end
  end

  // --------------------------------------------------------------------------
  // One access
  // --------------------------------------------------------------------------
  // The setup phase starts at the next pclk edge. Signals change a little
  // after each edge, because the simulator runs this task's assignments as
  // blocking ones. An APB reset during the access ends it with aborted set.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    rdata = '0;
    error = 0;
    aborted = 0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    select = 1;
    enable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      aborted = 1;
    end else begin
      #(DRIVE_DELAY);
      enable = 1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr === 1'b1;
          if (!error && !write) begin
            assert (!$isunknown(apb_prdata)) else fail($sformatf("read of %h returned unknown bits", address));
          end
          break;
        end
        waited++;
        if (waited > TIMEOUT) begin
          fail($sformatf("access to %h still waiting after %0d pclk cycles", address, TIMEOUT));
          error = 1;
          break;
        end
      end
      if (waited > wait_longest) begin
        wait_longest = waited;
      end
    end
    #(DRIVE_DELAY);
    select = 0;
    enable = 0;
    accesses++;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    bit          aborted;
    access(1, address, wdata, unused, error, aborted);
    if (aborted) begin
      fail($sformatf("write of %h aborted", address));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    bit aborted;
    access(0, address, '0, rdata, error, aborted);
    if (aborted) begin
      fail($sformatf("read of %h aborted", address));
    end
  endtask

endmodule
