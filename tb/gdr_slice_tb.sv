// ============================================================================
// gdr_slice_tb.sv : self-checking testbench of the slice
// ============================================================================
module gdr_slice_tb;

  // --------------------------------------------------------------------------
  // Sizes and timing
  // --------------------------------------------------------------------------
  localparam int MAX_BEATS    = 131072;
  localparam int MAX_PIECES   = 16384;
  localparam int MAX_META     = 16;
  localparam int MACROS       = 10;
  localparam int MAX_WINDOWS  = 16;
  localparam int DOT_WIDTH    = 8;
  localparam int BEAT_CYCLES  = 16 / DOT_WIDTH;
  localparam int LANDING      = 24;
  localparam int SIDE_SPACING = 4;
  localparam int RESET_CYCLES = 16;
  localparam int START_RESET  = 20;

  // A beat driven at a falling edge is in the port register from the next
  // rising edge, so its third cycle there ends at the fourth falling edge.
  localparam int FIRST_PIECE  = 4;

  localparam longint LONG_AGO = -64'sd1000;

  // --------------------------------------------------------------------------
  // Slice
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic [2:0]   slice_id;
  logic         bcast_valid;
  logic [23:0]  bcast_ctrl;
  logic [255:0] bcast_data;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         swap_valid;
  logic [63:0]  swap_data;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  gdr_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_id     (slice_id),
    .bcast_valid  (bcast_valid),
    .bcast_ctrl   (bcast_ctrl),
    .bcast_data   (bcast_data),
    .result_valid (result_valid),
    .result_data  (result_data),
    .swap_valid   (swap_valid),
    .swap_data    (swap_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int    violations;
  string first_violation;

  gdr_slice_rules #(
    .BEAT_CYCLES (BEAT_CYCLES),
    .LANDING     (LANDING)
  ) u_rules (
    .clk         (clk),
    .rst_n       (rst_n),
    .bcast_valid (bcast_valid),
    .bcast_ctrl  (bcast_ctrl),
    .violations      (violations),
    .first_violation (first_violation)
  );

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  real clk_period;
  real clk_high;

  // The high phase is rounded to the picosecond and the low phase takes the
  // rest, so the period stays exact at 1.111 ns.
  initial begin
    clk_period = 1.111;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = real'(int'(clk_period * 500.0)) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period - clk_high);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  string        case_name;
  string        folder;
  string        timing;
  int           gap;
  int unsigned  seed;

  logic [31:0]  meta         [MAX_META];
  logic [23:0]  ctrl_word    [MAX_BEATS];
  logic [255:0] data_word    [MAX_BEATS];
  logic [63:0]  result_piece [MAX_PIECES];
  logic [63:0]  swap_piece   [MAX_PIECES];
  logic [15:0]  gap_word     [MAX_BEATS];

  int beats;
  int result_count;
  int swap_count;
  int reset_count;
  int reset_beat [8];
  int gap_index;

  // Only the first failure is reported, and nothing runs on after it.
  logic failed = 1'b0;

  task automatic fail(input string text);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s", text);
    end
    $finish;
    // hold the caller until the simulator stops
    #1000;
  endtask

  // Each file must exist and hold exactly the lines that meta.hex counts.
  task automatic check_lines(input string name, input int expected);
    int    handle;
    int    lines;
    string line;
    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s/%s", folder, name));
    end
    lines = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1) lines++;
    end
    $fclose(handle);
    if (expected >= 0 && lines != expected) begin
      fail($sformatf("%s has %0d lines where meta.hex gives %0d", name, lines, expected));
    end
  endtask

  task automatic read_case();
    for (int n = 0; n < MAX_META; n++) begin
      meta[n] = '1;
    end
    check_lines("meta.hex", -1);
    $readmemh({folder, "/meta.hex"}, meta);
    beats        = int'(meta[1]);
    result_count = int'(meta[2]);
    swap_count   = int'(meta[3]);
    reset_count  = int'(meta[4]);
    if (meta[0] > 7 || beats <= 0 || beats > MAX_BEATS || result_count > MAX_PIECES
        || swap_count > MAX_PIECES || reset_count > 8) begin
      fail("meta.hex out of range");
    end
    check_lines("meta.hex", 5 + reset_count);
    check_lines("ctrl.hex", beats);
    check_lines("data.hex", beats);
    check_lines("result.hex", result_count);
    check_lines("swap.hex", swap_count);
    $readmemh({folder, "/ctrl.hex"}, ctrl_word, 0, beats - 1);
    $readmemh({folder, "/data.hex"}, data_word, 0, beats - 1);
    if (result_count > 0) $readmemh({folder, "/result.hex"}, result_piece, 0, result_count - 1);
    if (swap_count > 0) $readmemh({folder, "/swap.hex"}, swap_piece, 0, swap_count - 1);
    gap_index = 0;
    if (timing == "replay") begin
      check_lines("gap.hex", beats);
      $readmemh({folder, "/gap.hex"}, gap_word, 0, beats - 1);
    end
    for (int n = 0; n < reset_count; n++) begin
      reset_beat[n] = int'(meta[5 + n]);
    end
    slice_id = meta[0][2:0];
  endtask

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // An own generator, so that a seed gives the same gaps in every simulator.
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int n = 0; n < 8; n++) begin
      word[32*n +: 32] = next_random();
    end
    return word;
  endfunction

  // The main sequence asks once for each beat, in order, so the replay keeps
  // its own index into gap.hex.
  function automatic int next_gap();
    int roll;
    if (timing == "tight") return 0;
    if (timing == "gap") return gap;
    if (timing == "replay") begin
      gap_index++;
      return int'(gap_word[gap_index - 1]);
    end
    roll = int'(next_random() % 100);
    if (roll < 55) return 0;
    if (roll < 75) return 1;
    if (roll < 92) return 2 + int'(next_random() % 4);
    return 6 + int'(next_random() % 35);
  endfunction

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------
  longint cycle;
  logic   judged;
  longint result_due [$];
  longint swap_due   [$];
  int     result_next;
  int     swap_next;
  longint last_activity;

  // The expected pieces of a port, its queue of first-piece cycles and its
  // count are chosen by the port number (0 result, 1 swap).
  task automatic check_port(input int port, input logic valid, input logic [63:0] data);
    string       name;
    logic        wanted;
    longint      first;
    int          next;
    int          count;
    logic [63:0] expected;
    name   = port == 0 ? "result" : "swap";
    first  = port == 0 ? (result_due.size() > 0 ? result_due[0] : -1) : (swap_due.size() > 0 ? swap_due[0] : -1);
    next   = port == 0 ? result_next : swap_next;
    count  = port == 0 ? result_count : swap_count;
    wanted = first >= 0 && cycle >= first;
    if (valid !== wanted) begin
      fail($sformatf("cycle %0d: %s_valid is %b where %b is expected (piece %0d of %0d)",
                     cycle, name, valid, wanted, next, count));
    end else if (wanted) begin
      if (next >= count) begin
        fail($sformatf("cycle %0d: %s piece %0d beyond the %0d expected", cycle, name, next, count));
      end else begin
        expected = port == 0 ? result_piece[next] : swap_piece[next];
        if (data !== expected) begin
          fail($sformatf("cycle %0d: %s piece %0d is %016x, expected %016x",
                         cycle, name, next, data, expected));
        end
      end
      last_activity = cycle;
      if (port == 0) begin
        result_next++;
        if (cycle == first + 3) void'(result_due.pop_front());
      end else begin
        swap_next++;
        if (cycle == first + 3) void'(swap_due.pop_front());
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Beat timing
  // --------------------------------------------------------------------------
  longint last_beat;
  longint last_compute;
  longint last_a;
  longint last_t;
  longint last_mq;
  longint last_drain;
  longint last_swap_out;
  longint last_step [2];

  task automatic clear_history();
    last_beat     = LONG_AGO;
    last_compute  = LONG_AGO;
    last_a        = LONG_AGO;
    last_t        = LONG_AGO;
    last_mq       = LONG_AGO;
    last_drain    = LONG_AGO;
    last_swap_out = LONG_AGO;
    last_step[0]  = LONG_AGO;
    last_step[1]  = LONG_AGO;
  endtask

  function automatic longint latest(input longint a, input longint b);
    return a > b ? a : b;
  endfunction

  // Earliest cycle at which the rules of the broadcast let the beat go.
  function automatic longint earliest(input logic [23:0] ctrl);
    logic [2:0] dop;
    logic       cset;
    logic [1:0] sop;
    longint     when;
    dop  = ctrl[2:0];
    cset = ctrl[4];
    sop  = ctrl[20:19];
    when = last_beat + 1;
    if (dop == 3'd1 || dop == 3'd2 || dop == 3'd3 || ctrl[3]) begin
      when = latest(when, last_compute + BEAT_CYCLES);
    end
    if (dop == 3'd1) begin
      when = latest(when, last_step[cset] + LANDING);
    end
    if (dop == 3'd6) begin
      when = latest(when, last_t + LANDING);
    end
    if (sop == 2'd1) begin
      when = latest(when, last_drain + SIDE_SPACING);
      when = latest(when, last_a + LANDING);
      when = latest(when, last_mq + LANDING);
    end
    if (sop == 2'd2) begin
      when = latest(when, last_swap_out + SIDE_SPACING);
      when = latest(when, last_step[!cset] + LANDING);
    end
    return when;
  endfunction

  task automatic note_beat(input logic [23:0] ctrl);
    logic [2:0] dop;
    logic [1:0] sop;
    dop = ctrl[2:0];
    sop = ctrl[20:19];
    last_beat = cycle;
    if (dop == 3'd1 || dop == 3'd2 || dop == 3'd3 || ctrl[3]) last_compute = cycle;
    if (dop == 3'd1) last_a = cycle;
    if (dop == 3'd2) last_t = cycle;
    if (dop == 3'd3) last_mq = cycle;
    if (ctrl[3]) last_step[ctrl[4]] = cycle;
    if (sop == 2'd1) begin
      last_drain = cycle;
      if (ctrl[23:21] == slice_id) result_due.push_back(cycle + FIRST_PIECE);
    end
    if (sop == 2'd2) begin
      last_swap_out = cycle;
      if (ctrl[23] == slice_id[2]) swap_due.push_back(cycle + FIRST_PIECE);
    end
  endtask

  task automatic drive_idle();
    bcast_valid = 1'b0;
    bcast_ctrl  = 24'(next_random());
    bcast_data  = random_word();
  endtask

  // --------------------------------------------------------------------------
  // SRAM access windows
  // --------------------------------------------------------------------------
  // Each macro's reads and writes are counted at its pins by the macro model
  // and compared, window by window, with access.hex. A window ends at the
  // next chunk's first A row. Its own accesses reach the macros from the
  // second edge after the port register on, and a state set's C-step writes
  // land up to LANDING cycles after the step, so the window of a state SRAM
  // closes after the later of the two.
  localparam longint NEVER = -64'sd1;

  logic [31:0]     access_word   [1 + 2 * MACROS * MAX_WINDOWS];
  int              windows;
  int              window        [MACROS];
  longint unsigned window_reads  [MACROS];
  longint unsigned window_writes [MACROS];
  longint          window_close  [MACROS];

  task automatic read_access();
    for (int n = 0; n < $size(access_word); n++) begin
      access_word[n] = '1;
    end
    check_lines("access.hex", -1);
    $readmemh({folder, "/access.hex"}, access_word);
    windows = int'(access_word[0]);
    if (windows <= 0 || windows > MAX_WINDOWS) begin
      fail("access.hex out of range");
    end
    check_lines("access.hex", 1 + windows);
    for (int macro = 0; macro < MACROS; macro++) begin
      window[macro]       = 0;
      window_close[macro] = NEVER;
    end
  endtask

  function automatic string macro_name(input int macro);
    if (macro == 8) return "value tile";
    if (macro == 9) return "partial tile";
    return $sformatf("state set %0d SRAM %0d", macro / 4, macro % 4);
  endfunction

  task automatic start_windows();
    for (int macro = 0; macro < MACROS; macro++) begin
      window_reads[macro]  = gdr_sram_access::reads[macro];
      window_writes[macro] = gdr_sram_access::writes[macro];
    end
  endtask

  // A window that a reset cuts short is not judged, since the reset drops
  // the accesses still in the pipeline.
  task automatic close_window(input int macro, input logic judge);
    int          first;
    logic [31:0] reads;
    logic [31:0] writes;
    if (window[macro] >= windows) begin
      fail($sformatf("cycle %0d: %s ends window %0d of the %0d in access.hex",
                     cycle, macro_name(macro), window[macro], windows));
    end
    first  = 1 + 2 * MACROS * window[macro];
    reads  = 32'(gdr_sram_access::reads[macro] - window_reads[macro]);
    writes = 32'(gdr_sram_access::writes[macro] - window_writes[macro]);
    if (judge) begin
      if (reads !== access_word[first + macro] || writes !== access_word[first + MACROS + macro]) begin
        fail($sformatf("cycle %0d: %s window %0d has %0d reads and %0d writes where %0d and %0d are expected",
                       cycle, macro_name(macro), window[macro], reads, writes,
                       access_word[first + macro], access_word[first + MACROS + macro]));
      end
    end else if (access_word[first + macro] !== '1 || access_word[first + MACROS + macro] !== '1) begin
      fail($sformatf("cycle %0d: access.hex judges window %0d, which a reset cuts", cycle, window[macro]));
    end
    window[macro]++;
    window_reads[macro]  = gdr_sram_access::reads[macro];
    window_writes[macro] = gdr_sram_access::writes[macro];
  endtask

  task automatic schedule_windows();
    for (int macro = 0; macro < MACROS; macro++) begin
      window_close[macro] = cycle + 2;
      if (macro < 8) window_close[macro] = latest(cycle + 2, last_step[macro / 4] + LANDING + 1);
    end
  endtask

  task automatic cut_windows();
    for (int macro = 0; macro < MACROS; macro++) begin
      close_window(macro, 1'b0);
      window_close[macro] = NEVER;
    end
  endtask

  task automatic due_windows();
    for (int macro = 0; macro < MACROS; macro++) begin
      if (window_close[macro] == cycle) begin
        close_window(macro, 1'b1);
        window_close[macro] = NEVER;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  int     beat;
  int     resets_done;
  int     reset_left;
  longint target;
  longint limit;
  logic   done;

  initial begin
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    rst_n       = 1'b0;
    bcast_valid = 1'b0;
    bcast_ctrl  = '0;
    bcast_data  = '0;
    slice_id    = '0;
    judged      = 1'b0;

    case_name = "slice_follow";
    timing    = "tight";
    gap       = 1;
    seed      = 1;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("timing=%s", timing));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("seed=%d", seed));
    if (timing != "tight" && timing != "gap" && timing != "random" && timing != "replay") begin
      fail({"unknown timing ", timing});
    end
    folder       = {"tests/cases/", case_name};
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) random_state = 1;
    read_case();
    read_access();
    $display("case %s, slice %0d, %0d beats, %0d result and %0d swap pieces, %0d resets, timing %s gap %0d seed %0d, clk period %0.3f ns",
             case_name, slice_id, beats, result_count, swap_count, reset_count, timing, gap, seed, clk_period);

    cycle         = 0;
    beat          = 0;
    resets_done   = 0;
    reset_left    = START_RESET;
    result_next   = 0;
    swap_next     = 0;
    last_activity = 0;
    limit         = 64 * longint'(beats) + 100000;
    clear_history();
    target = LONG_AGO;

    done = 1'b0;
    while (!done) begin
      @(negedge clk);
      cycle++;

      due_windows();

      // outputs of this cycle, once the reset has reached the output flops
      if (!rst_n && cycle > 3) judged = 1'b1;
      if (judged) begin
        check_port(0, result_valid, result_data);
        check_port(1, swap_valid, swap_data);
      end
      if (violations != 0) begin
        fail($sformatf("broadcast rule: %s", first_violation));
      end
      if (cycle > limit || cycle - last_activity > 20000) begin
        fail($sformatf("watchdog: beat %0d of %0d, result piece %0d of %0d, swap piece %0d of %0d at cycle %0d",
                       beat, beats, result_next, result_count, swap_next, swap_count, cycle));
      end

      // inputs for the next rising edge
      if (reset_left > 0) begin
        rst_n = 1'b0;
        drive_idle();
        reset_left--;
        if (reset_left == 0) begin
          rst_n = 1'b1;
          start_windows();
          clear_history();
          target = LONG_AGO;
        end
      end

      if (reset_left == 0 && beat < beats) begin
        // a reset in front of this beat waits for the pieces in flight
        if (resets_done < reset_count && reset_beat[resets_done] == beat && rst_n) begin
          if (result_due.size() == 0 && swap_due.size() == 0) begin
            resets_done++;
            reset_left = RESET_CYCLES;
            cut_windows();
            rst_n = 1'b0;
            drive_idle();
          end else begin
            drive_idle();
          end
        end else begin
          if (target == LONG_AGO) begin
            target = latest(earliest(ctrl_word[beat]), last_beat + 1 + next_gap());
            // the beat after a reset goes in its first cycle
            if (last_beat == LONG_AGO) target = cycle;
          end
          if (cycle >= target) begin
            bcast_valid = 1'b1;
            bcast_ctrl  = ctrl_word[beat];
            bcast_data  = ctrl_word[beat][2:0] == 3'd0 ? random_word() : data_word[beat];
            note_beat(ctrl_word[beat]);
            if (ctrl_word[beat][2:0] == 3'd1 && ctrl_word[beat][18:7] == 12'd0) schedule_windows();
            last_activity = cycle;
            beat++;
            target = LONG_AGO;
          end else begin
            drive_idle();
          end
        end
      end else if (reset_left == 0) begin
        drive_idle();
        if (result_due.size() == 0 && swap_due.size() == 0 && cycle - last_beat > 64) begin
          done = 1'b1;
        end
      end
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      if (window_close[macro] != NEVER) begin
        fail($sformatf("%s window %0d still open at the end", macro_name(macro), window[macro]));
      end
      close_window(macro, 1'b1);
      if (window[macro] != windows) begin
        fail($sformatf("%s saw %0d of the %0d access windows", macro_name(macro), window[macro], windows));
      end
    end
    if (result_next != result_count || swap_next != swap_count) begin
      fail($sformatf("%0d of %0d result and %0d of %0d swap pieces seen",
                     result_next, result_count, swap_next, swap_count));
    end
    if (!failed) begin
      $display("%0d beats, %0d result and %0d swap pieces matched in %0d cycles",
               beats, result_count, swap_count, cycle);
      $display("SRAM reads and writes of %0d macros matched in %0d windows", MACROS, windows);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
