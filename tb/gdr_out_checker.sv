// ============================================================================
// gdr_out_checker.sv : output port sink and comparison
// ============================================================================
module gdr_out_checker (
  input  logic         clk,
  input  logic [31:0]  cycle,
  input  logic         rst_n,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [255:0] out_data
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int MAX_CHUNKS = 128;
  localparam int MAX_STREAM = 256;
  localparam int OUT_WORDS  = 128;

  // --------------------------------------------------------------------------
  // Expected words and the order of chunks
  // --------------------------------------------------------------------------
  logic [255:0] expected [0:MAX_CHUNKS*OUT_WORDS-1];
  int           stream   [0:MAX_STREAM-1];
  int           stream_length;

  // --------------------------------------------------------------------------
  // Knobs and results
  // --------------------------------------------------------------------------
  int           ready_percent;
  bit           ready_hold;
  int           hold_last_position;
  int           hold_position;
  int           hold_word;
  int           errors;
  int           mismatches;
  int           words_checked;
  int           completions;
  int           completion_cycle [0:MAX_STREAM-1];
  int           last_activity;

  int           position;
  int           word;
  bit           waiting;
  logic [255:0] held_data;
  logic [31:0]  random_state;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'hC2B2_AE35 ^ seed;
    errors = 0;
    mismatches = 0;
    words_checked = 0;
    completions = 0;
    stream_length = 0;
    ready_percent = 100;
    ready_hold = 0;
    hold_last_position = -1;
    hold_position = -1;
    hold_word = OUT_WORDS;
    last_activity = 0;
    position = 0;
    word = 0;
    waiting = 0;
    held_data = '0;
    out_ready = 1'b1;
  end

  function automatic void fail(input string message);
    if (errors < 20) begin
      $display("ERROR output checker, cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // --------------------------------------------------------------------------
  // Set-up from the testbench
  // --------------------------------------------------------------------------
  task automatic load(input string folder, input int chunks);
    if (chunks < 1 || chunks > MAX_CHUNKS) begin
      fail($sformatf("case has %0d chunks, the checker holds 1 to %0d", chunks, MAX_CHUNKS));
      return;
    end
    for (int w = 0; w < chunks * OUT_WORDS; w++) begin
      expected[w] = 'x;
    end
    $readmemh({folder, "/out.hex"}, expected, 0, chunks * OUT_WORDS - 1);
    if ($isunknown(expected[0]) || $isunknown(expected[chunks * OUT_WORDS - 1])) begin
      fail("out.hex is short");
    end
  endtask

  // Words of a chunk that was not fully sent are lost in a core reset.
  function automatic void restart();
    position = 0;
    word = 0;
    completions = 0;
    waiting = 0;
  endfunction

  function automatic bit finished();
    return position >= stream_length;
  endfunction

  // --------------------------------------------------------------------------
  // Word transfer and comparison
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    logic [255:0] want;

    if (rst_n !== 1'b1) begin
      waiting = 0;
    end else begin
      if (waiting) begin
        assert (out_valid === 1'b1) else fail("out_valid fell while out_ready was low");
        assert (out_data === held_data) else fail("out_data changed while out_ready was low");
      end

      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        last_activity = cycle;
        if (position >= stream_length) begin
          fail("output word after the last expected chunk");
        end else begin
          want = expected[stream[position] * OUT_WORDS + word];
          words_checked++;
          if (out_data !== want) begin
            mismatches++;
            if (mismatches <= 6) begin
              fail($sformatf("chunk %0d word %0d: expected %h, got %h", stream[position], word, want, out_data));
            end else begin
              errors++;
            end
          end
          word++;
          if (word == OUT_WORDS) begin
            completion_cycle[position] = cycle;
            completions++;
            word = 0;
            position++;
          end
        end
      end

      waiting = out_valid === 1'b1 && out_ready !== 1'b1;
      held_data = out_data;
    end

    // The last word of the chunk at hold_last_position waits until the knob
    // is cleared, so it moves at the second edge after that. The words of
    // the chunk at hold_position wait in the same way from hold_word on.
    if (ready_hold || (position == hold_last_position && word == OUT_WORDS - 1)
        || (position == hold_position && word >= hold_word)) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= (next_random() % 100) < ready_percent;
    end
  end

endmodule
