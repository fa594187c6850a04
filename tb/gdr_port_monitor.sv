// ============================================================================
// gdr_port_monitor.sv : core reset, link and chunk rules at the ports
// ============================================================================
module gdr_port_monitor (
  input  logic        clk,
  input  logic [31:0] cycle,
  input  logic        rst_n,
  input  logic        chunk_valid,
  input  logic        chunk_ready,
  input  logic        out_valid,
  input  logic        out_ready,
  input  logic        swap_out_valid,
  input  logic        swap_in_credit,
  input  logic        swap_link
);

  // --------------------------------------------------------------------------
  // Reset window
  // --------------------------------------------------------------------------
  // The reset synchronizer asserts through two plain flops and the ports leave
  // from registers, so the ports are judged quiet from the fourth edge of a
  // core reset on.
  localparam int ASSERT_EDGES  = 4;
  localparam int RELEASE_LIMIT = 16;

  // Chunks between their header and their last output word
  localparam int CHUNK_BEATS = 421;
  localparam int OUT_WORDS   = 128;
  localparam int OPEN_LIMIT  = 3;

  int errors;
  int low_edges;
  int high_edges;
  bit armed;
  int beat;
  int word;
  int open_chunks;
  int open_most;

  initial begin
    errors = 0;
    low_edges = 0;
    high_edges = 0;
    armed = 0;
    beat = 0;
    word = 0;
    open_chunks = 0;
    open_most = 0;
  end

  function automatic void fail(input string message);
    if (errors < 20) begin
      $display("ERROR port monitor, cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    bit settled;

    if (rst_n === 1'b1) begin
      high_edges++;
      low_edges = 0;
    end else begin
      low_edges++;
      high_edges = 0;
    end
    if (low_edges >= ASSERT_EDGES) begin
      armed = 1;
    end
    in_reset = low_edges >= ASSERT_EDGES;
    settled = armed && rst_n === 1'b1;

    // Quiet in reset
    if (in_reset) begin
      assert (chunk_ready === 1'b0) else fail("chunk_ready is not low in core reset");
      assert (out_valid === 1'b0) else fail("out_valid is not low in core reset");
      assert (swap_out_valid === 1'b0) else fail("swap_out_valid is not low in core reset");
      assert (swap_in_credit === 1'b0) else fail("swap_in_credit is not low in core reset");
      assert (swap_link === 1'b0) else fail("swap_link is not low in core reset");
    end

    // Known after reset
    if (settled) begin
      assert (!$isunknown({chunk_ready, out_valid, swap_out_valid, swap_in_credit, swap_link}))
        else fail("a control output is unknown after reset");
    end

    // Link comes up after reset and stays up
    if (settled && high_edges > RELEASE_LIMIT) begin
      assert (swap_link === 1'b1) else fail($sformatf("swap_link is low %0d cycles after the core reset", high_edges));
    end
    if (settled && swap_link !== 1'b1) begin
      assert (swap_out_valid !== 1'b1 && swap_in_credit !== 1'b1)
        else fail("swap port active while swap_link is low");
    end
  end

  // --------------------------------------------------------------------------
  // Open chunks
  // --------------------------------------------------------------------------
  // A chunk counts from the edge at which its header moves up to and
  // including the edge of its 128th output word. A core reset drops the
  // chunks in flight, and the host starts again at a header.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      beat = 0;
      word = 0;
      open_chunks = 0;
    end else begin
      if (chunk_valid === 1'b1 && chunk_ready === 1'b1) begin
        if (beat == 0) begin
          open_chunks++;
          assert (open_chunks <= OPEN_LIMIT)
            else fail($sformatf("header taken with %0d chunks between their header and their last output word",
                                open_chunks));
        end
        beat = (beat + 1) % CHUNK_BEATS;
      end
      if (open_chunks > open_most) begin
        open_most = open_chunks;
      end

      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        word++;
        if (word == OUT_WORDS) begin
          word = 0;
          open_chunks--;
        end
      end
    end
  end

endmodule
