// ============================================================================
// gdr_port_monitor.sv : core reset, link, chunk and swap-out rules at the ports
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
  input  logic [7:0]  swap_out_kind,
  input  logic        swap_out_credit,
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

  // Swap-out pace
  localparam int         STATE_WORDS = 2048;
  localparam int         FIRST_WORD  = 11;
  localparam int         CREDIT_LAG  = 17;
  localparam int         DRAIN_LAG   = 32;
  localparam logic [7:0] KIND_STATE  = 8'h01;

  int    word_edges [$];
  bit    in_state;
  int    state_words;
  int    state_header;
  int    previous_word;
  bit    paced;
  bit    credits_kept;
  bit    output_quiet;
  string pace_miss;
  bit    verdict_due;
  int    verdict_edge;
  int    ended_header;
  int    ended_last;
  bit    ended_paced;
  bit    ended_credits_kept;
  bit    ended_output_quiet;
  string ended_miss;
  int    states_judged;
  int    states_unjudged;

  initial begin
    errors = 0;
    low_edges = 0;
    high_edges = 0;
    armed = 0;
    beat = 0;
    word = 0;
    open_chunks = 0;
    open_most = 0;
    in_state = 0;
    verdict_due = 0;
    states_judged = 0;
    states_unjudged = 0;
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

  // --------------------------------------------------------------------------
  // Swap-out pace
  // --------------------------------------------------------------------------
  // While the partner credits every word within CREDIT_LAG edges, the first
  // state word of a STATE moves at the FIRST_WORD-th edge after its header
  // and every later word at the next edge (interface, section 5.2). Credits
  // return in the order of the words. A DRAIN in the beat of a SWAP_OUT
  // delays the STATE by a cycle, and a DRAIN offers its output word about 12
  // edges later when no word waits before it. A STATE is therefore judged
  // only when no output word is offered from its header until DRAIN_LAG
  // edges after its last word, and no word waits longer than CREDIT_LAG
  // edges for its credit from its header to its last word. A core reset
  // drops the STATE in flight.
  always @(posedge clk) begin
    int expected;

    if (rst_n !== 1'b1 || swap_link !== 1'b1) begin
      word_edges.delete();
      in_state = 0;
      verdict_due = 0;
    end else begin
      if (swap_out_credit === 1'b1 && word_edges.size() > 0) begin
        void'(word_edges.pop_front());
      end
      if (in_state && word_edges.size() > 0 && cycle - word_edges[0] >= CREDIT_LAG) begin
        credits_kept = 0;
      end
      if (in_state && out_valid === 1'b1) begin
        output_quiet = 0;
      end
      if (verdict_due && out_valid === 1'b1) begin
        ended_output_quiet = 0;
      end

      if (swap_out_valid === 1'b1) begin
        if (!in_state) begin
          if (swap_out_kind === KIND_STATE) begin
            in_state = 1;
            state_words = 0;
            state_header = cycle;
            previous_word = cycle;
            paced = 1;
            credits_kept = 1;
            output_quiet = out_valid !== 1'b1;
            pace_miss = "";
          end
        end else begin
          state_words++;
          expected = (state_words == 1) ? state_header + FIRST_WORD : previous_word + 1;
          if (paced && cycle != expected) begin
            paced = 0;
            pace_miss = $sformatf("state word %0d moved %0d edges after its header, expected %0d",
                                  state_words - 1, cycle - state_header, expected - state_header);
          end
          previous_word = cycle;
          if (state_words == STATE_WORDS) begin
            in_state = 0;
            verdict_due = 1;
            verdict_edge = cycle + DRAIN_LAG;
            ended_header = state_header;
            ended_last = cycle;
            ended_paced = paced;
            ended_credits_kept = credits_kept;
            ended_output_quiet = output_quiet;
            ended_miss = pace_miss;
          end
        end
        word_edges.push_back(cycle);
      end

      if (verdict_due && cycle >= verdict_edge) begin
        verdict_due = 0;
        $display("swap-out pace: STATE with its header at cycle %0d, last word at %0d: %s", ended_header,
                 ended_last, !ended_credits_kept ? "not judged, a credit came late"
                             : !ended_output_quiet ? "not judged, output words near it"
                             : ended_paced ? "paced" : "not paced");
        if (ended_credits_kept && ended_output_quiet) begin
          states_judged++;
          assert (ended_paced) else fail($sformatf("STATE with its header at cycle %0d: %s", ended_header, ended_miss));
        end else begin
          states_unjudged++;
        end
      end
    end
  end

endmodule
