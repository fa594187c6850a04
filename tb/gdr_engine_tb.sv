// ============================================================================
// gdr_engine_tb.sv : self-checking testbench of the engine
// ============================================================================
module gdr_engine_tb;

  // --------------------------------------------------------------------------
  // Sizes and register map
  // --------------------------------------------------------------------------
  localparam int MAX_CHUNKS   = 128;
  localparam int MAX_STREAM   = 256;
  localparam int MAX_HEADS    = 32;
  localparam int CHUNK_BEATS  = 421;
  localparam int V_FIRST_BEAT = 293;
  localparam int OUT_WORDS    = 128;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CONTROL   = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_ERRORS    = 12'h00C;
  localparam logic [11:0] REG_CHUNKS    = 12'h010;
  localparam logic [11:0] REG_SWAPS_OUT = 12'h014;
  localparam logic [11:0] REG_SWAPS_IN  = 12'h018;
  localparam logic [11:0] REG_TAG0      = 12'h01C;
  localparam logic [11:0] REG_TAG1      = 12'h020;
  localparam logic [31:0] ID_VALUE      = 32'h4744_5201;

  // Stimulus from initial blocks changes a little after the clock edge,
  // because the simulator runs their non-blocking assignments as blocking.
  localparam real DRIVE_DELAY   = 0.1;

  localparam int RESET_CYCLES  = 24;
  localparam int FAST_DELAY    = 4;
  localparam int SLOW_DELAY    = 48;
  localparam int SLOW_GAP      = 3;
  localparam int STATE_TOTAL   = 2049;

  // --------------------------------------------------------------------------
  // Ports of the engine
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         chunk_valid;
  logic         chunk_ready;
  logic [255:0] chunk_data;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         swap_out_valid;
  logic [255:0] swap_out_data;
  logic         swap_out_credit;
  logic         swap_in_valid;
  logic [255:0] swap_in_data;
  logic         swap_in_credit;
  logic         swap_link;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  logic [31:0]  cycle;

  gdr_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .chunk_valid     (chunk_valid),
    .chunk_ready     (chunk_ready),
    .chunk_data      (chunk_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .swap_out_valid  (swap_out_valid),
    .swap_out_data   (swap_out_data),
    .swap_out_credit (swap_out_credit),
    .swap_in_valid   (swap_in_valid),
    .swap_in_data    (swap_in_data),
    .swap_in_credit  (swap_in_credit),
    .swap_link       (swap_link),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  gdr_chunk_driver u_driver (
    .clk         (clk),
    .cycle       (cycle),
    .rst_n       (rst_n),
    .chunk_valid (chunk_valid),
    .chunk_ready (chunk_ready),
    .chunk_data  (chunk_data)
  );

  gdr_out_checker u_checker (
    .clk       (clk),
    .cycle     (cycle),
    .rst_n     (rst_n),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  gdr_swap_partner u_partner (
    .clk             (clk),
    .cycle           (cycle),
    .swap_link       (swap_link),
    .swap_out_valid  (swap_out_valid),
    .swap_out_data   (swap_out_data),
    .swap_out_credit (swap_out_credit),
    .swap_in_valid   (swap_in_valid),
    .swap_in_data    (swap_in_data),
    .swap_in_credit  (swap_in_credit)
  );

  gdr_apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  gdr_port_monitor u_monitor (
    .clk            (clk),
    .cycle          (cycle),
    .rst_n          (rst_n),
    .chunk_ready    (chunk_ready),
    .out_valid      (out_valid),
    .swap_out_valid (swap_out_valid),
    .swap_in_credit (swap_in_credit),
    .swap_link      (swap_link)
  );

  // --------------------------------------------------------------------------
  // Clocks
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

  initial begin
    pclk = 1'b0;
    #1.3;
    forever begin
      #2.5;
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
    end
  end

  initial begin
    cycle = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Case data and the order chunks are sent in
  // --------------------------------------------------------------------------
  string       test_name;
  string       case_name;
  int          chunk_total;
  int          head_total;
  int          errors;
  int          stream        [0:MAX_STREAM-1];
  int          stream_length;
  int          chunk_slot    [0:MAX_CHUNKS-1];
  logic [15:0] chunk_head    [0:MAX_CHUNKS-1];
  bit          chunk_zero    [0:MAX_CHUNKS-1];
  bit          chunk_last    [0:MAX_CHUNKS-1];
  int          committed     [0:MAX_HEADS-1];
  int          points        [0:MAX_HEADS-1][0:MAX_STREAM-1];
  int          point_count   [0:MAX_HEADS-1];
  int          points_total;
  int          core_resets;
  logic [31:0] control_expected;
  logic [31:0] errors_expected;
  int          credited_history [0:15];

  always @(posedge clk) begin
    credited_history[cycle % 16] <= u_partner.states_credited;
  end

  function automatic void fail(input string message);
    if (errors < 20) begin
      $display("ERROR testbench, cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  task automatic load_case(input string name);
    string       folder;
    logic [31:0] meta [0:3];
    logic [255:0] header;
    folder = {"tests/cases/", name};
    for (int m = 0; m < 4; m++) begin
      meta[m] = 'x;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    if ($isunknown(meta[3])) begin
      fail($sformatf("case %s has no complete meta.hex", name));
      finish_run();
    end
    chunk_total = meta[0];
    head_total = meta[1];
    if (chunk_total < 1 || chunk_total > MAX_CHUNKS || head_total < 1 || head_total > MAX_HEADS
        || meta[2] != chunk_total * CHUNK_BEATS || meta[3] != chunk_total * OUT_WORDS) begin
      fail($sformatf("case %s: meta.hex gives %0d chunks, %0d heads, %0d beats, %0d words",
                     name, meta[0], meta[1], meta[2], meta[3]));
      finish_run();
    end
    u_driver.load(folder, chunk_total);
    u_checker.load(folder, chunk_total);
    u_partner.load(folder, head_total);
    for (int c = 0; c < chunk_total; c++) begin
      header = u_driver.header(c);
      chunk_head[c] = header[15:0];
      chunk_zero[c] = header[16];
      chunk_last[c] = header[17];
      chunk_slot[c] = u_partner.slot_of(header[15:0]);
      if (chunk_slot[c] < 0) begin
        fail($sformatf("chunk %0d names head %h, which heads.hex lacks", c, header[15:0]));
        chunk_slot[c] = 0;
      end
    end
    for (int h = 0; h < MAX_HEADS; h++) begin
      committed[h] = -1;
    end
    stream_length = chunk_total;
    for (int q = 0; q < chunk_total; q++) begin
      stream[q] = q;
    end
    $display("case %s: %0d chunks, %0d heads", name, chunk_total, head_total);
  endtask

  // A head's state leaves the engine after a chunk with last, and when the
  // next chunk belongs to another head.
  function automatic bit swap_point(input int q);
    if (chunk_last[stream[q]]) begin
      return 1;
    end
    return q + 1 < stream_length && chunk_head[stream[q + 1]] != chunk_head[stream[q]];
  endfunction

  function automatic bit one_chunk_head(input int q);
    bit alone;
    alone = 1;
    if (q > 0 && chunk_head[stream[q - 1]] == chunk_head[stream[q]]) begin
      alone = 0;
    end
    if (q + 1 < stream_length && chunk_head[stream[q + 1]] == chunk_head[stream[q]]) begin
      alone = 0;
    end
    return alone;
  endfunction

  function automatic void publish_stream();
    points_total = 0;
    for (int h = 0; h < MAX_HEADS; h++) begin
      point_count[h] = 0;
    end
    for (int q = 0; q < stream_length; q++) begin
      if (swap_point(q)) begin
        points[chunk_slot[stream[q]]][point_count[chunk_slot[stream[q]]]] = q;
        point_count[chunk_slot[stream[q]]]++;
        points_total++;
      end
    end
    u_driver.stream_length = stream_length;
    u_checker.stream_length = stream_length;
    for (int q = 0; q < stream_length; q++) begin
      u_driver.stream[q] = stream[q];
      u_checker.stream[q] = stream[q];
    end
    u_driver.restart();
    u_checker.restart();
    u_partner.new_epoch();
  endfunction

  // Device memory holds each head as of its last committed swap-out, so every
  // later chunk of that head is sent again.
  function automatic void resend_after_reset();
    int kept [0:MAX_STREAM-1];
    int count;
    for (int h = 0; h < head_total; h++) begin
      int commits;
      commits = u_partner.commits_epoch[h];
      if (commits > point_count[h]) begin
        fail($sformatf("head %h committed %0d swap-outs, %0d expected", u_partner.head_number[h], commits, point_count[h]));
        commits = point_count[h];
      end
      if (commits > 0) begin
        committed[h] = stream[points[h][commits - 1]];
      end
    end
    count = 0;
    for (int q = 0; q < stream_length; q++) begin
      if (stream[q] > committed[chunk_slot[stream[q]]]) begin
        kept[count] = stream[q];
        count++;
      end
    end
    stream_length = count;
    for (int q = 0; q < count; q++) begin
      stream[q] = kept[q];
    end
    $display("core reset at cycle %0d: %0d chunks to send again", cycle, count);
    publish_stream();
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic start_core_reset();
    rst_n = 1'b0;
    core_resets++;
  endtask

  // The first chunk header is offered in the first cycle after the reset ends.
  task automatic end_core_reset();
    int waited;
    waited = 0;
    while (swap_link !== 1'b0 && waited < 64) begin
      @(posedge clk);
      waited++;
    end
    if (swap_link !== 1'b0) begin
      fail("swap_link stayed high in core reset");
    end
    repeat (2) @(posedge clk);
    resend_after_reset();
    control_expected = 32'h1;
    errors_expected = 32'h0;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    start_core_reset();
    repeat (low_cycles) @(posedge clk);
    end_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // Knobs
  // --------------------------------------------------------------------------
  function automatic void partner_fast();
    u_partner.credit_delay = FAST_DELAY;
    u_partner.credit_gap = 0;
    u_partner.credit_hold = 0;
    u_partner.send_hold = 0;
    u_partner.send_gap_percent = 0;
  endfunction

  function automatic void partner_slow(input int gap);
    u_partner.credit_delay = SLOW_DELAY;
    u_partner.credit_gap = gap;
  endfunction

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    u_apb.read(address, value, error);
    if (error) begin
      fail($sformatf("read of register %h ended with pslverr", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    bit error;
    u_apb.write(address, value, error);
    if (error) begin
      fail($sformatf("write of register %h ended with pslverr", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] got;
    read_register(address, got);
    if (got !== value) begin
      fail($sformatf("register %h reads %h, expected %h", address, got, value));
    end
  endtask

  // Counters cross into the APB domain during the access, so a read lies
  // between the bench's counts before and after it.
  task automatic check_counters_in_flight();
    logic [31:0] value;
    int          lower;
    lower = u_checker.completions;
    read_register(REG_CHUNKS, value);
    if (value < lower || value > u_checker.completions) begin
      fail($sformatf("CHUNKS reads %0d while %0d to %0d chunks completed", value, lower, u_checker.completions));
    end
    lower = credited_history[(cycle + 1) % 16];
    read_register(REG_SWAPS_OUT, value);
    if (value < lower || value > u_partner.states_credited) begin
      fail($sformatf("SWAPS_OUT reads %0d while %0d to %0d swap-outs committed", value, lower, u_partner.states_credited));
    end
    read_register(REG_SWAPS_IN, value);
    if (value > u_partner.states_sent) begin
      fail($sformatf("SWAPS_IN reads %0d with %0d states sent", value, u_partner.states_sent));
    end
  endtask

  // --------------------------------------------------------------------------
  // Completion and final checks
  // --------------------------------------------------------------------------
  function automatic int commits_this_epoch();
    int total;
    total = 0;
    for (int h = 0; h < head_total; h++) begin
      total += u_partner.commits_epoch[h];
    end
    return total;
  endfunction

  task automatic wait_done();
    while (!(u_checker.finished() && u_driver.finished() && commits_this_epoch() >= points_total
             && u_partner.idle())) begin
      @(posedge clk);
    end
    repeat (400) @(posedge clk);
    if (commits_this_epoch() != points_total) begin
      fail($sformatf("%0d swap-outs committed, %0d expected", commits_this_epoch(), points_total));
    end
    if (!u_partner.idle()) begin
      fail("swap port still busy after the last chunk");
    end
  endtask

  task automatic final_checks();
    logic [31:0] status;
    logic [31:0] tag [0:1];
    int          last_chunk;
    int          active;

    void'(u_partner.compare_final());

    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, control_expected);
    expect_register(REG_ERRORS, errors_expected);
    expect_register(REG_CHUNKS, u_checker.completions);
    expect_register(REG_SWAPS_OUT, u_partner.states_credited);
    expect_register(REG_SWAPS_IN, u_partner.states_sent);
    read_register(REG_STATUS, status);
    read_register(REG_TAG0, tag[0]);
    read_register(REG_TAG1, tag[1]);

    last_chunk = stream[stream_length - 1];
    active = status[2];
    if (status[0] !== 1'b0 || status[1] !== 1'b1) begin
      fail($sformatf("STATUS %h at the end: busy should be low and link high", status));
    end
    if (status[3 + active] !== 1'b1 || tag[active] !== {16'h0, chunk_head[last_chunk]}) begin
      fail($sformatf("STATUS %h, TAG0 %h, TAG1 %h: the active set should hold head %h",
                     status, tag[0], tag[1], chunk_head[last_chunk]));
    end
    if (status[4 - active] === 1'b1 && tag[1 - active] === {16'h0, chunk_head[last_chunk]}) begin
      fail($sformatf("both sets hold head %h", chunk_head[last_chunk]));
    end
    if (chunk_last[last_chunk] && status[6:5] !== 2'b00) begin
      fail($sformatf("STATUS %h: a set is dirty after the last swap-out", status));
    end
  endtask

  function automatic int bench_errors();
    return errors + u_driver.errors + u_checker.errors + u_partner.errors + u_apb.errors + u_monitor.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = bench_errors();
    $display("checked %0d output words, %0d core resets, %0d APB accesses, longest APB wait %0d pclk",
             u_checker.words_checked, core_resets, u_apb.accesses, u_apb.wait_longest);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  // Waits are set in chunk bounds, 128,000 cycles over the dot width.
  int chunk_bound;
  int cycle_limit;

  initial begin
    int last;
    chunk_bound = 128000 / gdr_pkg::DOT_WIDTH;
    cycle_limit = 0;
    forever begin
      @(posedge clk);
      last = u_driver.last_activity;
      if (u_checker.last_activity > last) begin
        last = u_checker.last_activity;
      end
      if (u_partner.last_activity > last) begin
        last = u_partner.last_activity;
      end
      if (cycle_limit > 0 && (cycle > cycle_limit || cycle - last > 4 * chunk_bound)) begin
        fail($sformatf("watchdog: %0d of %0d chunks out, last activity at cycle %0d",
                       u_checker.position, stream_length, last));
        finish_run();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  // Flops start at random values in gate-level runs, and the assertions would
  // judge them before the first reset has reached every register.
  initial begin
    $assertoff;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    core_resets = 0;
    control_expected = 32'h1;
    errors_expected = 32'h0;
    stream_length = 0;
    head_total = 0;
    chunk_total = 0;
    for (int s = 0; s < 16; s++) begin
      credited_history[s] = 0;
    end

    // Leave time zero to the modules' own set-up.
    #1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "backpressure", "core_reset", "apb_reset": case_name = "basic";
      "apb_traffic": case_name = "onechunk";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, clk period %0.3f ns", test_name, case_name, clk_period);

    load_case(case_name);
    partner_fast();
    publish_stream();
    cycle_limit = (chunk_total + 4) * 2 * chunk_bound;

    repeat (RESET_CYCLES) @(posedge clk);
    $asserton;
    u_partner.powered = 1'b1;
    @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "onechunk":     run_onechunk();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "apb_traffic":  run_apb_traffic();
      "heads":        run_plain(1);
      "carry", "accum100", "clamp", "basic": run_plain(0);
      default: begin
        fail($sformatf("no test named %s", test_name));
        finish_run();
      end
    endcase

    final_checks();
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Plain runs and the workload
  // --------------------------------------------------------------------------
  task automatic run_plain(input bit jitter);
    if (jitter) begin
      u_checker.ready_percent = 85;
      u_driver.gap_percent = 5;
      u_partner.send_gap_percent = 10;
      u_partner.credit_skip_percent = 25;
    end
    wait_done();
  endtask

  task automatic run_workload();
    int longest;
    wait_done();
    longest = 0;
    for (int q = 1; q < stream_length; q++) begin
      if (u_checker.completion_cycle[q] - u_checker.completion_cycle[q - 1] > longest) begin
        longest = u_checker.completion_cycle[q] - u_checker.completion_cycle[q - 1];
      end
    end
    if (stream_length < 2) begin
      fail("the workload needs two chunks to time one");
    end
    $display("FIGURE chunk_cycles %0d", longest);
    $display("FIGURE dot_width %0d", gdr_pkg::DOT_WIDTH);
  endtask

  // --------------------------------------------------------------------------
  // Back-pressure and slow or stopped swap credits
  // --------------------------------------------------------------------------
  task automatic run_backpressure();
    int start;
    int waited;
    int first;
    u_checker.ready_percent = 50;
    u_driver.gap_percent = 20;
    u_driver.hold_beat = V_FIRST_BEAT;
    u_driver.hold_cycles = 4000;
    partner_slow(SLOW_GAP);
    u_partner.send_gap_percent = 30;

    // Slow partner until the second head is requested or a head commits
    while (u_partner.requests_seen < 2 && u_partner.commits_total == 0) begin
      @(posedge clk);
    end

    // Credits run out in both directions during the next swap
    waited = 0;
    while (!u_partner.rx_in_state && !u_partner.tx_active && waited < 3 * chunk_bound) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3 * chunk_bound) begin
      fail("no swap to stall");
    end
    start = cycle;
    u_partner.credit_hold = 1;
    u_partner.send_hold = 1;
    repeat (3000) @(posedge clk);
    partner_fast();
    $display("swap credits held from cycle %0d to %0d", start, cycle);

    // Output held off in the middle of two chunks' words
    for (int hold = 0; hold < 2; hold++) begin
      first = u_checker.position + hold;
      waited = 0;
      while (!(u_checker.position == first && u_checker.word >= 4) && !u_checker.finished()
             && waited < 3 * chunk_bound) begin
        @(posedge clk);
        waited++;
      end
      if (u_checker.position != first) begin
        fail("no chunk output to hold off");
      end
      u_checker.ready_hold = 1;
      repeat (1500) @(posedge clk);
      u_checker.ready_hold = 0;
    end
    wait_done();
  endtask

  // --------------------------------------------------------------------------
  // One-chunk heads
  // --------------------------------------------------------------------------
  // Credits slow down from a one-chunk head until the zero-state chunk after
  // it completes. A head's 2,049 words then take one and a half chunk bounds
  // to commit, so the zero-state chunk must wait for the set it takes.
  task automatic run_onechunk();
    bit slow;
    bit windows;
    int q;
    int took;
    windows = 0;
    while (!(u_checker.finished() && u_driver.finished())) begin
      @(posedge clk);
      q = u_driver.headers_accepted;
      slow = 0;
      for (int p = q - 1; p <= q; p++) begin
        if (p >= 1 && p < stream_length && chunk_zero[stream[p]] && one_chunk_head(p - 1)
            && u_checker.position <= p) begin
          slow = 1;
        end
      end
      if (slow) begin
        partner_slow(3 * chunk_bound / 2 / STATE_TOTAL + 1);
        windows = 1;
      end else begin
        partner_fast();
      end
    end
    partner_fast();
    wait_done();
    if (!windows) begin
      fail("the case has no zero-state head after a one-chunk head");
    end
    // The first chunk is timed from its header, the others from the chunk
    // before them.
    for (int p = 0; p < stream_length; p++) begin
      if (one_chunk_head(p)) begin
        if (p == 0) begin
          took = u_checker.completion_cycle[0] - u_driver.header_cycle[0];
        end else begin
          took = u_checker.completion_cycle[p] - u_checker.completion_cycle[p - 1];
        end
        $display("one-chunk head %h, chunk %0d: %0d cycles", chunk_head[stream[p]], stream[p], took);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset during a swap-out and during a swap-in
  // --------------------------------------------------------------------------
  task automatic run_core_reset();
    int waited;

    waited = 0;
    while (!(u_partner.rx_in_state && u_partner.rx_count >= 700) && waited < 8 * chunk_bound) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 8 * chunk_bound) begin
      fail("no swap-out to interrupt");
    end
    $display("core reset during a swap-out, word %0d of head %h", u_partner.rx_count,
             u_partner.head_number[u_partner.rx_slot]);
    core_reset_pulse(RESET_CYCLES);

    waited = 0;
    while (!(u_partner.tx_active && u_partner.tx_index >= 700) && waited < 8 * chunk_bound) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 8 * chunk_bound) begin
      fail("no swap-in to interrupt");
    end
    $display("core reset during a swap-in, word %0d of head %h", u_partner.tx_index,
             u_partner.head_number[u_partner.tx_slot]);
    core_reset_pulse(RESET_CYCLES);

    wait_done();
  endtask

  // --------------------------------------------------------------------------
  // APB reset alone, and APB accesses across a core reset
  // --------------------------------------------------------------------------
  task automatic run_apb_reset();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          done_before;
    int          waited;

    while (u_driver.headers_accepted < 1) begin
      @(posedge clk);
    end
    repeat (1500) @(posedge clk);

    // APB reset while a write of CONTROL waits for the core
    done_before = u_checker.completions;
    fork
      u_apb.access(1, REG_CONTROL, 32'h0, value, error, aborted);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1;
        presetn = 1'b0;
      end
    join
    if (!aborted) begin
      fail("the write of CONTROL ended before the APB reset");
    end
    repeat (5) @(posedge pclk);
    fork
      begin
        @(posedge pclk);
        #(DRIVE_DELAY);
        presetn = 1'b1;
      end
      u_apb.access(0, REG_CONTROL, '0, value, error, aborted);
    join
    if (error || aborted || (value !== 32'h0 && value !== 32'h1)) begin
      fail($sformatf("read of CONTROL right after the APB reset: value %h, error %0d", value, error));
    end
    if (value === 32'h0) begin
      $display("the aborted write of CONTROL reached the core before the APB reset");
      write_register(REG_CONTROL, 32'h1);
    end else begin
      $display("the aborted write of CONTROL had no effect");
    end
    if (swap_link !== 1'b1) begin
      fail("the APB reset took the swap link down");
    end

    // Core runs on
    waited = 0;
    while (u_checker.completions == done_before && !u_checker.finished() && waited < 3 * chunk_bound) begin
      @(posedge clk);
      waited++;
    end
    if (u_checker.completions == done_before) begin
      fail("no chunk completed after the APB reset");
    end
    check_counters_in_flight();

    // APB read pending when a core reset starts
    fork
      u_apb.access(0, REG_CHUNKS, '0, value, error, aborted);
      begin
        @(posedge pclk);
        #1;
        start_core_reset();
      end
    join
    if (aborted || !error) begin
      fail($sformatf("read pending across the core reset ended with pslverr %0d", error));
    end

    // Write while the core is in reset
    u_apb.access(1, REG_CONTROL, 32'h0, value, error, aborted);
    if (aborted || !error) begin
      fail("write of CONTROL in core reset ended without pslverr");
    end
    repeat (RESET_CYCLES) @(posedge clk);

    // Write in the first pclk cycle after the core reset
    end_core_reset();
    u_apb.access(1, REG_CONTROL, 32'h0, value, error, aborted);
    read_register(REG_CONTROL, value);
    if (aborted || (error && value !== 32'h1) || (!error && value !== 32'h0)) begin
      fail($sformatf("write right after the core reset: pslverr %0d, CONTROL then reads %h", error, value));
    end
    $display("write right after the core reset ended with pslverr %0d", error);
    write_register(REG_CONTROL, 32'h1);

    wait_done();
  endtask

  // --------------------------------------------------------------------------
  // Register traffic while chunks run
  // --------------------------------------------------------------------------
  task automatic run_apb_traffic();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          held_headers;
    int          waited;

    // The one-chunk heads load while a chunk runs, so the partner runs out of
    // swap-in credits and can send a word without one.
    u_partner.inject_overrun = 1;
    u_partner.inject_wrong_head = 1;
    u_checker.ready_percent = 90;
    repeat (32) @(posedge clk);

    // Every register, reserved bits and addresses
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, 32'h1);
    read_register(REG_STATUS, value);
    read_register(REG_ERRORS, value);
    read_register(REG_CHUNKS, value);
    read_register(REG_SWAPS_OUT, value);
    read_register(REG_SWAPS_IN, value);
    read_register(REG_TAG0, value);
    read_register(REG_TAG1, value);
    u_apb.access(0, 12'h024, '0, value, error, aborted);
    if (!error) begin
      fail("read of 024 ended without pslverr");
    end
    u_apb.access(0, 12'hFFC, '0, value, error, aborted);
    if (!error) begin
      fail("read of FFC ended without pslverr");
    end
    u_apb.access(0, 12'h006, '0, value, error, aborted);
    if (!error) begin
      fail("read of 006 ended without pslverr");
    end
    u_apb.access(1, 12'h800, 32'h1, value, error, aborted);
    if (!error) begin
      fail("write of 800 ended without pslverr");
    end
    u_apb.access(1, REG_ID, 32'h0, value, error, aborted);
    expect_register(REG_ID, ID_VALUE);
    u_apb.access(1, REG_CHUNKS, 32'hFFFF, value, error, aborted);
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h1);

    // Pause at the next header, then resume
    while (u_driver.headers_accepted < 1) begin
      @(posedge clk);
    end
    repeat (500) @(posedge clk);
    check_counters_in_flight();
    write_register(REG_CONTROL, 32'h0);
    held_headers = u_driver.headers_accepted;
    expect_register(REG_CONTROL, 32'h0);
    waited = 0;
    while (u_checker.completions < held_headers && waited < 5 * chunk_bound) begin
      @(posedge clk);
      waited++;
    end
    repeat (1000) @(posedge clk);
    if (u_driver.headers_accepted != held_headers) begin
      fail($sformatf("%0d chunk headers accepted with enable low", u_driver.headers_accepted - held_headers));
    end
    if (!u_driver.finished() && !(chunk_valid === 1'b1 && chunk_ready === 1'b0)) begin
      fail("the engine is not holding the next header with enable low");
    end
    read_register(REG_STATUS, value);
    write_register(REG_CONTROL, 32'h1);
    waited = 0;
    while (u_driver.headers_accepted == held_headers && !u_driver.finished() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (u_driver.headers_accepted == held_headers && !u_driver.finished()) begin
      fail("no header accepted after enable rose again");
    end

    // Counters while traffic runs
    while (!u_driver.finished()) begin
      check_counters_in_flight();
      repeat (2000) @(posedge clk);
    end

    // Error flags and their clearing
    wait_done();
    if (u_partner.overruns_sent != 1 || u_partner.wrong_heads_sent != 1) begin
      fail($sformatf("the case gave no chance for %0d overruns and %0d wrong heads",
                     1 - u_partner.overruns_sent, 1 - u_partner.wrong_heads_sent));
    end
    expect_register(REG_ERRORS, 32'h3);
    write_register(REG_ERRORS, 32'h0);
    expect_register(REG_ERRORS, 32'h3);
    write_register(REG_ERRORS, 32'h1);
    expect_register(REG_ERRORS, 32'h2);
    write_register(REG_ERRORS, 32'h2);
    expect_register(REG_ERRORS, 32'h0);
  endtask

endmodule
