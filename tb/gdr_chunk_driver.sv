// ============================================================================
// gdr_chunk_driver.sv : host side of the chunk input
// ============================================================================
module gdr_chunk_driver (
  input  logic         clk,
  input  logic [31:0]  cycle,
  input  logic         rst_n,
  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [255:0] chunk_data
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int MAX_CHUNKS  = 128;
  localparam int MAX_STREAM  = 256;
  localparam int CHUNK_BEATS = 421;

  // --------------------------------------------------------------------------
  // Chunks and the order they are sent in
  // --------------------------------------------------------------------------
  logic [255:0] beats  [0:MAX_CHUNKS*CHUNK_BEATS-1];
  int           stream [0:MAX_STREAM-1];
  int           stream_length;

  // --------------------------------------------------------------------------
  // Knobs and results
  // --------------------------------------------------------------------------
  int           gap_percent;
  int           hold_beat;
  int           hold_cycles;
  int           headers_allowed;
  int           errors;
  int           headers_accepted;
  int           chunks_sent;
  int           header_cycle [0:MAX_STREAM-1];
  int           last_activity;

  int           position;
  int           beat;
  bit           offering;
  int           held_position;
  int           hold_left;
  bit           waiting;
  logic [255:0] held_data;
  logic         valid_port;
  logic [255:0] data_port;
  logic [31:0]  random_state;

  // The host drops its offer as soon as the core reset asserts.
  assign chunk_valid = valid_port && rst_n === 1'b1;
  assign chunk_data  = data_port;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h85EB_CA6B ^ seed;
    errors = 0;
    stream_length = 0;
    gap_percent = 0;
    hold_beat = -1;
    hold_cycles = 0;
    headers_allowed = MAX_STREAM;
    held_position = -1;
    hold_left = 0;
    headers_accepted = 0;
    chunks_sent = 0;
    last_activity = 0;
    position = 0;
    beat = 0;
    offering = 0;
    waiting = 0;
    held_data = '0;
    valid_port = 1'b0;
    data_port = '0;
  end

  function automatic void fail(input string message);
    if (errors < 20) begin
      $display("ERROR chunk driver, cycle %0d: %s", cycle, message);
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
      fail($sformatf("case has %0d chunks, the driver holds 1 to %0d", chunks, MAX_CHUNKS));
      return;
    end
    for (int b = 0; b < chunks * CHUNK_BEATS; b++) begin
      beats[b] = 'x;
    end
    $readmemh({folder, "/chunks.hex"}, beats, 0, chunks * CHUNK_BEATS - 1);
    if ($isunknown(beats[0]) || $isunknown(beats[chunks * CHUNK_BEATS - 1])) begin
      fail("chunks.hex is short");
    end
  endtask

  function automatic logic [255:0] header(input int chunk);
    return beats[chunk * CHUNK_BEATS];
  endfunction

  // Called only while the core is in reset, so the port is quiet.
  function automatic void restart();
    position = 0;
    beat = 0;
    offering = stream_length > 0;
    chunks_sent = 0;
    headers_accepted = 0;
    held_position = -1;
    hold_left = 0;
    valid_port = offering;
    data_port = offering ? beats[stream[0] * CHUNK_BEATS] : '0;
  endfunction

  function automatic bit finished();
    return position >= stream_length;
  endfunction

  // Every chunk can be held once before one beat, so the engine must wait
  // for the rest of it. The first chunk's hold finds the engine idle, so
  // only the missing beats keep it from starting.
  function automatic bit may_offer();
    if (position >= stream_length) begin
      return 0;
    end
    if (beat == 0 && position >= headers_allowed) begin
      return 0;
    end
    if (beat == hold_beat && held_position != position) begin
      held_position = position;
      hold_left = hold_cycles;
    end
    if (hold_left > 0) begin
      hold_left--;
      return 0;
    end
    return !((next_random() % 100) < gap_percent);
  endfunction

  // --------------------------------------------------------------------------
  // Beat transfer
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (waiting) begin
        assert (chunk_valid === 1'b1 && chunk_data === held_data) else fail("chunk beat withdrawn or changed before it moved");
      end
      waiting = chunk_valid === 1'b1 && chunk_ready !== 1'b1;
      held_data = chunk_data;

      if (offering) begin
        if (chunk_ready === 1'b1) begin
          last_activity = cycle;
          if (beat == 0) begin
            header_cycle[position] = cycle;
            headers_accepted++;
          end
          beat++;
          if (beat == CHUNK_BEATS) begin
            beat = 0;
            position++;
            chunks_sent++;
          end
          offering = may_offer();
        end
      end else begin
        offering = may_offer();
      end
      valid_port <= offering;
      data_port <= offering ? beats[stream[position] * CHUNK_BEATS + beat] : '0;
    end else begin
      waiting = 0;
    end
  end

endmodule
