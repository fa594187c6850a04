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
  localparam logic [11:0] REG_CYCLES_LAST = 12'h024;
  localparam logic [11:0] REG_CYCLES_MAX  = 12'h028;
  localparam logic [11:0] REG_CYCLE_LIMIT = 12'h02C;
  localparam logic [11:0] REG_UNMAPPED    = 12'h030;
  localparam logic [31:0] ID_VALUE      = 32'h4744_5201;
  localparam logic [31:0] SLOW_CLEAR    = 32'h0000_0004;

  // Stimulus from initial blocks changes a little after the clock edge,
  // because the simulator runs their non-blocking assignments as blocking.
  localparam real DRIVE_DELAY   = 0.1;

  localparam int RESET_CYCLES  = 24;
  localparam int FAST_DELAY    = 4;
  localparam int SLOW_DELAY    = 48;
  localparam int SLOW_GAP      = 3;
  localparam int STATE_TOTAL   = 2049;

  // --------------------------------------------------------------------------
  // Chunk cycle monitor and register access timing
  // --------------------------------------------------------------------------
  localparam int     COUNT_TOP      = 65535;
  localparam int     LIMIT_RESET    = 128000 / gdr_pkg::DOT_WIDTH;
  localparam int     IDLE_LIMIT     = 60000;
  localparam int     EVENT_DELAY    = 2;
  localparam int     ACCESS_EDGES   = 5;
  localparam int     ACCESS_GAP     = 4;
  localparam int     CORE_GAP       = 5;
  localparam int     APB_GAP        = 6;
  localparam int     MAX_EVENTS     = 256;
  localparam int     NO_MEETING     = 99;
  localparam longint EDGE_MARGIN_PS = 250;
  localparam longint ACCESS_LEAD_PS = 300000;

  localparam int MEET_READ_LAST  = 0;
  localparam int MEET_READ_MAX   = 1;
  localparam int MEET_WRITE_MAX  = 2;
  localparam int MEET_LIMIT      = 3;
  localparam int MEET_SLOW_CLEAR = 4;
  localparam int MEET_HELD_OPEN  = 5;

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

  logic         partner_out_credit;
  logic         partner_in_valid;
  logic [255:0] partner_in_data;
  bit           link_probe;
  logic         probe_on;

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
    .swap_out_credit (partner_out_credit),
    .swap_in_valid   (partner_in_valid),
    .swap_in_data    (partner_in_data),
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
    .chunk_valid    (chunk_valid),
    .chunk_ready    (chunk_ready),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .swap_out_valid (swap_out_valid),
    .swap_out_kind  (swap_out_data[255:248]),
    .swap_out_credit(swap_out_credit),
    .swap_in_credit (swap_in_credit),
    .swap_link      (swap_link)
  );

  // --------------------------------------------------------------------------
  // Swap port traffic while the link is down
  // --------------------------------------------------------------------------
  // With link_probe set, a swap-in word and a swap-out credit pulse sit on
  // the port at every edge at which swap_link is sampled low. The probe
  // follows swap_link without a register, so it is gone by the first edge
  // at which swap_link is sampled high.
  localparam logic [255:0] PROBE_WORD = {32{8'hA5}};

  assign probe_on        = link_probe && swap_link !== 1'b1;
  assign swap_out_credit = partner_out_credit | probe_on;
  assign swap_in_valid   = partner_in_valid | probe_on;
  assign swap_in_data    = probe_on ? PROBE_WORD : partner_in_data;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  localparam real PCLK_OFFSET = 1.3;
  localparam real PCLK_HALF   = 2.5;

  real    clk_period;
  real    clk_high;
  longint clk_first_ps;
  longint clk_period_ps;
  longint pclk_first_ps;
  longint pclk_period_ps;

  // The high phase is rounded to the picosecond and the low phase takes the
  // rest, so the period stays exact at 1.111 ns.
  initial begin
    clk_period = 1.111;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = real'(int'(clk_period * 500.0)) / 1000.0;
    clk_first_ps = longint'((clk_period - clk_high) * 1000.0);
    clk_period_ps = clk_first_ps + longint'(clk_high * 1000.0);
    clk = 1'b0;
    forever begin
      #(clk_period - clk_high);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    pclk_first_ps = longint'((PCLK_OFFSET + PCLK_HALF) * 1000.0);
    pclk_period_ps = longint'(2.0 * PCLK_HALF * 1000.0);
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_HALF);
      pclk = 1'b1;
      #(PCLK_HALF);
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
  bit          reader_on;
  int          hold_activity;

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
    monitor_reset();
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
    claim_bus();
    @(posedge clk);
    #(DRIVE_DELAY);
    start_core_reset();
    repeat (low_cycles) @(posedge clk);
    end_core_reset();
    free_bus();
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
  // An access takes effect at the fifth clk edge after the pclk edge that
  // ends its setup phase, when the previous access ended four pclk cycles
  // before that edge and no clk edge is near it. The bench keeps to both,
  // so it knows the cycle of every access.
  localparam int JUDGE_RAW   = 0;
  localparam int JUDGE_NONE  = 1;
  localparam int JUDGE_LAST  = 2;
  localparam int JUDGE_MAX   = 3;
  localparam int JUDGE_SLOW  = 4;
  localparam int JUDGE_LIMIT = 5;

  longint access_end_ps;
  longint apb_reset_end_ps;
  longint core_reset_end_ps;
  int     bus_claims;
  bit     reader_busy;
  bit     check_asked;

  always @(posedge pclk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      access_end_ps = now_ps();
    end
  end

  always @(posedge presetn) begin
    apb_reset_end_ps = now_ps();
  end

  always @(posedge rst_n) begin
    core_reset_end_ps = now_ps();
  end

  // The time goes through a real variable, because one of the simulators
  // drops the fraction of $realtime inside a longer expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // clk edge k, seen as cycle k, falls at clk_first_ps + k * clk_period_ps.
  // At 1.111 ns every instant lies within 556 ps of a clk edge, and one of
  // two neighbouring pclk edges is always 277 ps clear of them.
  function automatic bit clear_of_clk(input longint time_ps);
    longint phase;
    phase = (time_ps - clk_first_ps) % clk_period_ps;
    return phase >= EDGE_MARGIN_PS && phase <= clk_period_ps - EDGE_MARGIN_PS;
  endfunction

  function automatic int cycle_after(input longint time_ps);
    return int'((time_ps - clk_first_ps) / clk_period_ps) + 1;
  endfunction

  function automatic longint setup_end(input longint start_ps);
    return start_ps + 2 * pclk_period_ps;
  endfunction

  // After a core reset the setup phase ends at the fifth pclk edge or
  // later, and after an APB reset at the sixth.
  function automatic bit access_allowed(input longint start_ps);
    longint setup_ps;
    setup_ps = setup_end(start_ps);
    return clear_of_clk(setup_ps) && setup_ps >= access_end_ps + ACCESS_GAP * pclk_period_ps
           && setup_ps > core_reset_end_ps + (CORE_GAP - 1) * pclk_period_ps
           && setup_ps > apb_reset_end_ps + (APB_GAP - 1) * pclk_period_ps;
  endfunction

  // First pclk edge after after_ps from which an access keeps to the rule
  function automatic longint access_start(input longint after_ps);
    longint start_ps;
    start_ps = pclk_first_ps;
    if (after_ps >= pclk_first_ps) begin
      start_ps = pclk_first_ps + ((after_ps - pclk_first_ps) / pclk_period_ps + 1) * pclk_period_ps;
    end
    while (!access_allowed(start_ps)) begin
      start_ps += pclk_period_ps;
    end
    return start_ps;
  endfunction

  function automatic int access_cycle(input longint start_ps);
    return cycle_after(setup_end(start_ps)) + ACCESS_EDGES - 1;
  endfunction

  // One process makes every access and judges what it reads, so that this
  // code is built once and not at each call.
  bit          request_pending;
  longint      request_start_ps;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  int          request_judge;
  string       request_label;
  logic [31:0] reply_rdata;
  bit          reply_error;
  bit          reply_aborted;
  int          reply_cycle;
  int          reply_want;

  // A reset edge in the time step of a request may be seen after it, so an
  // access that is not planned looks again for its start.
  initial begin
    longint start_ps;
    string  ending;
    request_pending = 0;
    forever begin
      wait (request_pending);
      start_ps = request_start_ps;
      if (request_start_ps < 0) begin
        do begin
          start_ps = access_start(now_ps());
          while (now_ps() < start_ps) begin
            @(posedge pclk);
          end
        end while (!access_allowed(start_ps));
      end
      while (now_ps() < start_ps) begin
        @(posedge pclk);
      end
      if (now_ps() != start_ps || !access_allowed(start_ps)) begin
        fail($sformatf("bench: the access to %h planned at %0d ps cannot start there", request_address, start_ps));
      end
      reply_cycle = access_cycle(start_ps);
      if (request_write && rst_n === 1'b1 && presetn === 1'b1) begin
        note_write(request_address, request_wdata, reply_cycle);
      end
      u_apb.access(request_write, request_address, request_wdata, reply_rdata, reply_error, reply_aborted);
      reply_want = 0;
      if (request_judge != JUDGE_RAW && (reply_error || reply_aborted)) begin
        ending = "pslverr";
        if (reply_aborted) begin
          ending = "an APB reset";
        end
        if (request_write) begin
          fail({request_label, $sformatf("write of register %h ended with %s", request_address, ending)});
        end else begin
          fail({request_label, $sformatf("read of register %h ended with %s", request_address, ending)});
        end
      end else begin
        case (request_judge)
          JUDGE_LAST:  judge_last(reply_rdata, reply_cycle, request_label);
          JUDGE_MAX:   judge_max(reply_rdata, reply_cycle, request_label);
          JUDGE_SLOW:  judge_slow(reply_rdata, reply_cycle, request_label);
          JUDGE_LIMIT: judge_limit(reply_rdata, reply_cycle, request_label);
          default: begin
          end
        endcase
      end
      request_pending = 0;
    end
  end

  // Results are left in reply_rdata, reply_error, reply_aborted, reply_cycle
  // and reply_want.
  task automatic bus_access(input longint start_ps, input bit write, input logic [11:0] address,
                            input logic [31:0] wdata, input int judge, input string label);
    request_start_ps = start_ps;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_judge = judge;
    request_label = label;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic judged_read(input logic [11:0] address, input int judge, input string label);
    bus_access(-1, 0, address, '0, judge, label);
  endtask

  task automatic write_at(input logic [11:0] address, input logic [31:0] value);
    bus_access(-1, 1, address, value, JUDGE_NONE, "");
  endtask

  // Bus shared with the monitor reader
  task automatic claim_bus();
    bus_claims++;
    while (reader_busy) begin
      @(posedge pclk);
    end
  endtask

  function automatic void free_bus();
    bus_claims--;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    claim_bus();
    bus_access(-1, write, address, wdata, JUDGE_RAW, "");
    rdata = reply_rdata;
    error = reply_error;
    aborted = reply_aborted;
    free_bus();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    claim_bus();
    judged_read(address, JUDGE_NONE, "");
    value = reply_rdata;
    free_bus();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    claim_bus();
    write_at(address, value);
    free_bus();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] got;
    read_register(address, got);
    if (got !== value) begin
      fail($sformatf("register %h reads %h, expected %h", address, got, value));
    end
  endtask

  // --------------------------------------------------------------------------
  // Chunk cycle monitor as the ports show it
  // --------------------------------------------------------------------------
  // Each completion and each crossing of the limit reaches the registers two
  // cycles after its port edge. Writes are noted with the cycle they take
  // effect in, and a read sees what was there before its own cycle.
  bit monitor_live;
  int monitor_done;
  int monitor_checked;
  bit monitor_crossed  [0:MAX_STREAM-1];
  bit monitor_judged   [0:MAX_STREAM-1];
  int update_cycle     [0:MAX_STREAM-1];
  int update_count     [0:MAX_STREAM-1];
  int set_cycle        [0:MAX_STREAM-1];
  int set_position     [0:MAX_STREAM-1];
  int set_total;
  int limit_cycle      [0:MAX_EVENTS-1];
  int limit_value      [0:MAX_EVENTS-1];
  int limit_total;
  int max_clear_cycle  [0:MAX_EVENTS-1];
  int max_clear_total;
  int slow_clear_cycle [0:MAX_EVENTS-1];
  int slow_clear_total;
  int completed_total;
  int judged_total;
  int slow_total;

  function automatic void tally_epoch();
    if (monitor_live) begin
      completed_total += monitor_done;
      for (int q = 0; q < monitor_done; q++) begin
        judged_total += monitor_judged[q];
      end
    end
  endfunction

  function automatic void monitor_reset();
    tally_epoch();
    monitor_live = 1;
    monitor_done = 0;
    monitor_checked = 0;
    set_total = 0;
    limit_total = 0;
    max_clear_total = 0;
    slow_clear_total = 0;
    for (int q = 0; q < MAX_STREAM; q++) begin
      monitor_crossed[q] = 0;
      monitor_judged[q] = 0;
    end
  endfunction

  // The first chunk after a core reset starts at its header.
  function automatic int chunk_start(input int q);
    int start;
    start = u_driver.header_cycle[q];
    if (q > 0 && u_checker.completion_cycle[q - 1] > start) begin
      start = u_checker.completion_cycle[q - 1];
    end
    return start;
  endfunction

  function automatic int limit_at(input int at_cycle);
    for (int i = limit_total - 1; i >= 0; i--) begin
      if (limit_cycle[i] < at_cycle) begin
        return limit_value[i];
      end
    end
    return LIMIT_RESET;
  endfunction

  function automatic int last_at(input int at_cycle, output int position);
    for (int q = monitor_done - 1; q >= 0; q--) begin
      if (update_cycle[q] < at_cycle) begin
        position = q;
        return update_count[q];
      end
    end
    position = -1;
    return 0;
  endfunction

  // A clear that meets a completion goes first.
  function automatic int max_at(input int at_cycle);
    int cleared;
    int largest;
    cleared = -1;
    for (int i = max_clear_total - 1; i >= 0; i--) begin
      if (max_clear_cycle[i] < at_cycle) begin
        cleared = max_clear_cycle[i];
        break;
      end
    end
    largest = 0;
    for (int q = 0; q < monitor_done; q++) begin
      if (update_cycle[q] < at_cycle && update_cycle[q] >= cleared && update_count[q] > largest) begin
        largest = update_count[q];
      end
    end
    return largest;
  endfunction

  // A crossing that meets a clear leaves the bit set.
  function automatic bit slow_at(input int at_cycle, output int position);
    int cleared;
    cleared = -1;
    for (int i = slow_clear_total - 1; i >= 0; i--) begin
      if (slow_clear_cycle[i] < at_cycle) begin
        cleared = slow_clear_cycle[i];
        break;
      end
    end
    for (int i = set_total - 1; i >= 0; i--) begin
      if (set_cycle[i] < at_cycle && set_cycle[i] >= cleared) begin
        position = set_position[i];
        return 1;
      end
    end
    position = -1;
    return 0;
  endfunction

  function automatic void note_write(input logic [11:0] address, input logic [31:0] data, input int at_cycle);
    if (limit_total >= MAX_EVENTS || max_clear_total >= MAX_EVENTS || slow_clear_total >= MAX_EVENTS) begin
      fail("bench: too many monitor register writes to follow");
      return;
    end
    case (address)
      REG_CYCLE_LIMIT: begin
        limit_cycle[limit_total] = at_cycle;
        limit_value[limit_total] = data[15:0];
        limit_total++;
      end
      REG_CYCLES_MAX: begin
        max_clear_cycle[max_clear_total] = at_cycle;
        max_clear_total++;
      end
      REG_ERRORS: begin
        if (data[2]) begin
          slow_clear_cycle[slow_clear_total] = at_cycle;
          slow_clear_total++;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Oldest open chunk, judged after every edge
  always @(negedge clk) begin
    int at_cycle;
    int q;
    int start;
    int running;
    if (monitor_live && rst_n === 1'b1) begin
      at_cycle = cycle - 1;
      q = monitor_done;
      if (u_driver.headers_accepted - q > 3) begin
        fail($sformatf("%0d chunks lie between their header and their last output word", u_driver.headers_accepted - q));
      end
      if (q < u_driver.headers_accepted && q < MAX_STREAM) begin
        start = chunk_start(q);
        if (start < at_cycle) begin
          running = at_cycle - start > COUNT_TOP ? COUNT_TOP : at_cycle - start;
          if (!monitor_crossed[q] && (running > limit_at(at_cycle + EVENT_DELAY) || running == COUNT_TOP)) begin
            monitor_crossed[q] = 1;
            set_cycle[set_total] = at_cycle + EVENT_DELAY;
            set_position[set_total] = q;
            set_total++;
            slow_total++;
          end
          if (u_checker.completions > q) begin
            if (u_checker.completion_cycle[q] != at_cycle) begin
              fail($sformatf("bench: chunk %0d completed at cycle %0d, seen at %0d", stream[q],
                             u_checker.completion_cycle[q], at_cycle));
            end
            update_cycle[q] = at_cycle + EVENT_DELAY;
            update_count[q] = running;
            monitor_done++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Monitor registers against the ports
  // --------------------------------------------------------------------------
  function automatic string after_chunk(input int q);
    if (q < 0) begin
      return "before any chunk completed";
    end
    return $sformatf("after chunk %0d", stream[q]);
  endfunction

  function automatic void judge_last(input logic [31:0] value, input int at_cycle, input string label);
    int q;
    reply_want = last_at(at_cycle, q);
    if (q >= 0) begin
      monitor_judged[q] = 1;
    end
    monitor_checked = q + 1;
    if (value !== reply_want) begin
      fail({label, $sformatf("CYCLES_LAST %s reads %0d where %0d is expected", after_chunk(q), value, reply_want)});
    end
  endfunction

  function automatic void judge_max(input logic [31:0] value, input int at_cycle, input string label);
    int q;
    void'(last_at(at_cycle, q));
    reply_want = max_at(at_cycle);
    if (value !== reply_want) begin
      fail({label, $sformatf("CYCLES_MAX %s reads %0d where %0d is expected", after_chunk(q), value, reply_want)});
    end
  endfunction

  // ERRORS bit 2 and the reserved bits above it
  function automatic void judge_slow(input logic [31:0] value, input int at_cycle, input string label);
    int q;
    reply_want = slow_at(at_cycle, q);
    if (value[2] !== reply_want[0]) begin
      if (reply_want) begin
        fail({label, $sformatf("ERRORS.slow reads %b where 1 is expected, chunk %0d having gone above CYCLE_LIMIT",
                               value[2], stream[q])});
      end else begin
        fail({label, $sformatf("ERRORS.slow reads %b where 0 is expected, no chunk having gone above CYCLE_LIMIT %0d since the last clear",
                               value[2], limit_at(at_cycle))});
      end
    end
    if (value[31:3] !== '0) begin
      fail({label, $sformatf("ERRORS reads %h with reserved bits set", value)});
    end
  endfunction

  function automatic void judge_limit(input logic [31:0] value, input int at_cycle, input string label);
    reply_want = limit_at(at_cycle);
    if (value !== reply_want) begin
      fail({label, $sformatf("CYCLE_LIMIT reads %0d where %0d is expected", value, reply_want)});
    end
  endfunction

  // The reader makes the reads, and the caller holds the bus.
  task automatic check_monitor_registers();
    check_asked = 1;
    wait (!check_asked);
  endtask

  task automatic check_monitor();
    claim_bus();
    check_monitor_registers();
    free_bus();
  endtask

  task automatic expect_limit(input string label);
    claim_bus();
    judged_read(REG_CYCLE_LIMIT, JUDGE_LIMIT, label);
    free_bus();
  endtask

  // ERRORS bits head and overrun as given, slow as the ports give it
  task automatic expect_errors(input logic [1:0] flags);
    claim_bus();
    judged_read(REG_ERRORS, JUDGE_SLOW, "");
    free_bus();
    if (reply_rdata[1:0] !== flags) begin
      fail($sformatf("register %h reads %h, expected %h in bits 1:0", REG_ERRORS, reply_rdata, flags));
    end
  endtask

  // After every completion while the run leaves the bus free, and when
  // the run asks
  initial begin
    check_asked = 0;
    forever begin
      @(posedge clk or posedge check_asked);
      if (check_asked || (reader_on && bus_claims == 0 && !reader_busy && rst_n === 1'b1 && presetn === 1'b1
                          && monitor_checked < monitor_done)) begin
        reader_busy = !check_asked;
        judged_read(REG_CYCLES_LAST, JUDGE_LAST, "");
        judged_read(REG_CYCLES_MAX, JUDGE_MAX, "");
        judged_read(REG_ERRORS, JUDGE_SLOW, "");
        reader_busy = 0;
        check_asked = 0;
      end
    end
  end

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
    expect_errors(errors_expected[1:0]);
    check_monitor();
    expect_limit("");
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

  // The port monitor judges the pace of every STATE that the partner credits
  // fast with no output word near it. The workload has such STATEs, so there
  // the check must have run.
  function automatic void pace_report();
    $display("swap-out pace: %0d STATEs judged, %0d not judged", u_monitor.states_judged,
             u_monitor.states_unjudged);
    if (test_name == "workload" && u_monitor.states_judged == 0) begin
      fail("the swap-out pace of no STATE was judged in the workload");
    end
  endfunction

  function automatic int bench_errors();
    return errors + u_driver.errors + u_checker.errors + u_partner.errors + u_apb.errors + u_monitor.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = bench_errors();
    $display("checked %0d output words, %0d core resets, %0d APB accesses, longest APB wait %0d pclk",
             u_checker.words_checked, core_resets, u_apb.accesses, u_apb.wait_longest);
    tally_epoch();
    $display("CYCLES_LAST read after %0d of %0d completed chunks, %0d chunks above CYCLE_LIMIT",
             judged_total, completed_total, slow_total);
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
      if (hold_activity > last) begin
        last = hold_activity;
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
    reader_on = 0;
    hold_activity = 0;
    link_probe = 0;
    access_end_ps = 0;
    apb_reset_end_ps = 0;
    core_reset_end_ps = 0;
    bus_claims = 0;
    reader_busy = 0;
    monitor_live = 0;
    completed_total = 0;
    judged_total = 0;
    slow_total = 0;

    // Leave time zero to the modules' own set-up.
    #1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "backpressure", "core_reset", "apb_reset": case_name = "basic";
      "apb_traffic": case_name = "onechunk";
      "reset_link": case_name = "basic";
      "open_chunks": case_name = "accum100";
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
    case (test_name)
      "reset_link":  arm_link_probe();
      "open_chunks": open_stream();
      default: begin
      end
    endcase
    @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    reader_on = 1;

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "onechunk":     run_onechunk();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "apb_traffic":  run_apb_traffic();
      "heads":        run_plain(1);
      "carry":        run_meetings(0);
      "clamp":        run_meetings(1);
      "reset_link":   run_reset_link();
      "open_chunks":  run_open_chunks();
      "accum100", "basic": run_plain(0);
      default: begin
        fail($sformatf("no test named %s", test_name));
        finish_run();
      end
    endcase

    if (test_name == "open_chunks") begin
      open_final_checks();
    end else begin
      final_checks();
    end
    pace_report();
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
  // Requests that meet at one edge
  // --------------------------------------------------------------------------
  function automatic string offset_words(input int offset);
    case (offset)
      -1:      return "one edge before";
      0:       return "at the same edge as";
      default: return "one edge after";
    endcase
  endfunction

  // Returns at rising edge at_cycle
  task automatic wait_cycle(input int at_cycle);
    forever begin
      @(posedge clk);
      hold_activity = cycle;
      if (cycle >= at_cycle) begin
        break;
      end
    end
    if (cycle != at_cycle) begin
      fail($sformatf("bench: cycle %0d was planned too late", at_cycle));
    end
  endtask

  task automatic release_output_at(input int at_cycle);
    wait_cycle(at_cycle - 2);
    #(DRIVE_DELAY);
    u_checker.hold_last_position = -1;
  endtask

  task automatic release_header_at(input int position, input int at_cycle);
    wait_cycle(at_cycle - 2);
    #(DRIVE_DELAY);
    u_driver.headers_allowed = position + 1;
  endtask

  task automatic wait_chunk_open(input int q);
    while (!(monitor_done == q && q < u_driver.headers_accepted && chunk_start(q) < cycle)) begin
      @(posedge clk);
    end
    if (monitor_crossed[q]) begin
      fail($sformatf("bench: chunk %0d went above CYCLE_LIMIT before its test", stream[q]));
    end
  endtask

  task automatic wait_last_word_held(input int q);
    while (!(u_checker.position == q && u_checker.word == OUT_WORDS - 1 && out_valid === 1'b1)) begin
      @(posedge clk);
    end
  endtask

  // Plans an access far enough ahead for the writes that set up its meeting
  function automatic longint planned_start();
    return access_start(now_ps() + ACCESS_LEAD_PS);
  endfunction

  function automatic void agree(input bit same, input string label);
    if (!same) begin
      fail({label, "bench: the port model disagrees with the table of meeting requests"});
    end
  endfunction

  // A crossing of the chunk now open meets a write of CYCLE_LIMIT or a clear
  // of slow. The limit is set so that the chunk goes above it at the cycle
  // of the access, one before or one after (offset, access less crossing).
  task automatic meet_crossing(input int kind, input int offset);
    int     q;
    int     start;
    int     limit;
    longint start_ps;
    string  label;

    q = u_checker.position;
    wait_chunk_open(q);
    start = chunk_start(q);
    start_ps = planned_start();
    limit = access_cycle(start_ps) - offset - EVENT_DELAY - 1 - start;
    if (kind == MEET_LIMIT) begin
      label = $sformatf("write of CYCLE_LIMIT %s chunk %0d goes above it: ", offset_words(offset), stream[q]);
      write_at(REG_ERRORS, SLOW_CLEAR);
      write_at(REG_CYCLE_LIMIT, limit);
      bus_access(start_ps, 1, REG_CYCLE_LIMIT, IDLE_LIMIT, JUDGE_NONE, label);
    end else begin
      label = $sformatf("clear of ERRORS.slow %s chunk %0d goes above CYCLE_LIMIT: ", offset_words(offset), stream[q]);
      write_at(REG_CYCLE_LIMIT, limit);
      bus_access(start_ps, 1, REG_ERRORS, SLOW_CLEAR, JUDGE_NONE, label);
    end

    judged_read(REG_ERRORS, JUDGE_SLOW, label);
    agree(reply_want == (kind == MEET_LIMIT ? offset >= 0 : offset <= 0), label);
    if (monitor_done > q) begin
      fail({label, "bench: the chunk completed before its planned crossing"});
    end
    if (kind == MEET_SLOW_CLEAR) begin
      write_at(REG_CYCLE_LIMIT, IDLE_LIMIT);
    end
  endtask

  // The completion of the chunk whose last word is held meets an access
  // (offset, access less completion, at the registers). It may also meet a
  // crossing and the next header at its port edge (offsets, each less the
  // completion).
  task automatic meet_completion(input int kind, input int offset, input int cross_offset, input int header_offset);
    int     q;
    int     start;
    int     done_cycle;
    int     limit;
    longint start_ps;
    string  label;
    string  cross_label;

    q = u_checker.position;
    wait_last_word_held(q);
    if (header_offset != NO_MEETING) begin
      while (!(u_driver.position == q + 1 && u_driver.beat == 0)) begin
        @(posedge clk);
      end
    end
    start = chunk_start(q);
    start_ps = planned_start();
    done_cycle = access_cycle(start_ps) - offset - EVENT_DELAY;
    case (kind)
      MEET_READ_LAST: label = $sformatf("read of CYCLES_LAST %s the completion of chunk %0d: ", offset_words(offset), stream[q]);
      MEET_READ_MAX:  label = $sformatf("read of CYCLES_MAX %s the completion of chunk %0d: ", offset_words(offset), stream[q]);
      default:        label = $sformatf("write of CYCLES_MAX %s the completion of chunk %0d: ", offset_words(offset), stream[q]);
    endcase

    // Set-up writes
    if (kind == MEET_READ_MAX) begin
      write_at(REG_CYCLES_MAX, '0);
    end
    limit = done_cycle + cross_offset - start - 1;
    if (cross_offset != NO_MEETING) begin
      write_at(REG_CYCLE_LIMIT, limit);
      cross_label = $sformatf("chunk %0d goes above CYCLE_LIMIT %0d %s its completion: ", stream[q], limit,
                              offset_words(cross_offset));
    end

    fork
      bus_access(start_ps, kind == MEET_WRITE_MAX, kind == MEET_READ_LAST ? REG_CYCLES_LAST : REG_CYCLES_MAX,
                 32'hFFFF_FFFF, kind == MEET_READ_LAST ? JUDGE_LAST : (kind == MEET_READ_MAX ? JUDGE_MAX : JUDGE_NONE),
                 label);
      release_output_at(done_cycle);
      begin
        if (header_offset != NO_MEETING) begin
          release_header_at(q + 1, done_cycle + header_offset);
        end
      end
    join
    while (monitor_done <= q) begin
      @(posedge clk);
    end
    if (u_checker.completion_cycle[q] != done_cycle) begin
      fail({label, $sformatf("bench: the last word moved at cycle %0d, not at the planned %0d",
                             u_checker.completion_cycle[q], done_cycle)});
    end
    if (header_offset != NO_MEETING && (u_driver.headers_accepted <= q + 1
                                        || u_driver.header_cycle[q + 1] != done_cycle + header_offset)) begin
      fail($sformatf("bench: the header of chunk %0d did not move at the planned cycle %0d",
                     stream[q + 1], done_cycle + header_offset));
    end

    // Outcomes
    case (kind)
      MEET_READ_LAST: agree(reply_want == (offset > 0 ? update_count[q] : (q > 0 ? update_count[q - 1] : 0)), label);
      MEET_READ_MAX:  agree(reply_want == (offset > 0 ? update_count[q] : 0), label);
      default: begin
        judged_read(REG_CYCLES_MAX, JUDGE_MAX, label);
        agree(reply_want == (offset > 0 ? 0 : update_count[q]), label);
      end
    endcase
    if (cross_offset != NO_MEETING) begin
      agree(update_count[q] == limit + 1 - cross_offset && monitor_crossed[q] == (cross_offset <= 0), cross_label);
      judged_read(REG_CYCLES_LAST, JUDGE_LAST, cross_label);
      judged_read(REG_ERRORS, JUDGE_SLOW, cross_label);
      write_at(REG_CYCLE_LIMIT, IDLE_LIMIT);
    end
    check_monitor_registers();
    if (q + 1 < stream_length) begin
      u_checker.hold_last_position = q + 1;
    end
  endtask

  // The held last word keeps the chunk open above the limit.
  task automatic slow_while_open();
    int q;
    int start;
    int limit;

    q = u_checker.position;
    wait_last_word_held(q);
    start = chunk_start(q);
    limit = cycle - start + 200;
    write_at(REG_CYCLE_LIMIT, limit);
    wait_cycle(start + limit + 1 + EVENT_DELAY + 20);
    judged_read(REG_ERRORS, JUDGE_SLOW, $sformatf("chunk %0d held open above CYCLE_LIMIT %0d: ", stream[q], limit));
    write_at(REG_ERRORS, SLOW_CLEAR);
    judged_read(REG_ERRORS, JUDGE_SLOW, $sformatf("chunk %0d still open above CYCLE_LIMIT %0d after the clear: ",
                                                  stream[q], limit));
    if (u_checker.position != q || !monitor_crossed[q]) begin
      fail($sformatf("bench: chunk %0d was not open above the limit while slow was read", stream[q]));
    end
    write_at(REG_CYCLE_LIMIT, IDLE_LIMIT);
  endtask

  // A count held past 65,535 cycles saturates and is above a limit of
  // 65,535.
  task automatic saturate_held_chunk();
    int    q;
    int    start;
    string label;

    claim_bus();
    q = u_checker.position + 1;
    if (q >= stream_length) begin
      fail("the case has no chunk left to hold past 65,535 cycles");
      free_bus();
      return;
    end
    u_checker.hold_last_position = q;
    write_at(REG_CYCLE_LIMIT, COUNT_TOP);
    write_at(REG_ERRORS, SLOW_CLEAR);
    wait_last_word_held(q);
    check_monitor_registers();
    start = chunk_start(q);
    label = $sformatf("chunk %0d held open with CYCLE_LIMIT %0d: ", stream[q], COUNT_TOP);

    wait_cycle(start + COUNT_TOP - 200);
    judged_read(REG_ERRORS, JUDGE_SLOW, label);
    wait_cycle(start + COUNT_TOP + EVENT_DELAY + 20);
    judged_read(REG_ERRORS, JUDGE_SLOW, label);
    write_at(REG_ERRORS, SLOW_CLEAR);
    judged_read(REG_ERRORS, JUDGE_SLOW, label);
    if (!monitor_crossed[q] || u_checker.position != q) begin
      fail({label, "bench: the chunk was not open at the saturated count"});
    end

    wait_cycle(start + COUNT_TOP + 1000);
    u_checker.hold_last_position = -1;
    while (monitor_done <= q) begin
      @(posedge clk);
    end
    $display("chunk %0d held for %0d cycles", stream[q], u_checker.completion_cycle[q] - start);
    if (update_count[q] != COUNT_TOP) begin
      fail({label, "bench: the port model did not saturate the count"});
    end
    check_monitor_registers();
    write_at(REG_CYCLE_LIMIT, LIMIT_RESET);
    free_bus();
  endtask

  // Meetings of the table, each at the edge and one edge either side, on
  // every chunk of the carry case (rows 0 to 4) and the clamp case (rows 5
  // to 8). A row gives the meeting while the chunk runs and its offset, then
  // the meeting at its completion, its offset, the offset of a crossing at
  // the completion and that of the next header.
  localparam int MEETING_ROWS = 9;
  localparam int MEETINGS [0:MEETING_ROWS-1][0:5] = '{
    '{MEET_LIMIT,      -1,         MEET_READ_LAST, -1, -1,         -1        },
    '{MEET_LIMIT,       0,         MEET_READ_LAST,  0, NO_MEETING,  0        },
    '{MEET_LIMIT,       1,         MEET_READ_LAST,  1, NO_MEETING,  1        },
    '{NO_MEETING,      NO_MEETING, MEET_READ_MAX,  -1,  0,         NO_MEETING},
    '{MEET_SLOW_CLEAR, -1,         MEET_READ_MAX,   0, NO_MEETING, NO_MEETING},
    '{NO_MEETING,      NO_MEETING, MEET_READ_MAX,   1,  1,         NO_MEETING},
    '{MEET_SLOW_CLEAR,  0,         MEET_WRITE_MAX, -1, NO_MEETING, NO_MEETING},
    '{MEET_SLOW_CLEAR,  1,         MEET_WRITE_MAX,  0, NO_MEETING, NO_MEETING},
    '{MEET_HELD_OPEN,  NO_MEETING, MEET_WRITE_MAX,  1, NO_MEETING, NO_MEETING}
  };

  task automatic run_meetings(input int part);
    int first;
    int last;
    first = part == 0 ? 0 : 5;
    last = part == 0 ? 4 : MEETING_ROWS - 1;
    if (stream_length != last - first + 1) begin
      fail($sformatf("the meetings of part %0d need %0d chunks", part, last - first + 1));
      finish_run();
    end
    claim_bus();
    u_checker.hold_last_position = 0;
    if (MEETINGS[first][5] != NO_MEETING) begin
      u_driver.headers_allowed = 1;
    end
    write_at(REG_CYCLE_LIMIT, IDLE_LIMIT);
    for (int row = first; row <= last; row++) begin
      if (MEETINGS[row][0] == MEET_HELD_OPEN) begin
        slow_while_open();
      end else if (MEETINGS[row][0] != NO_MEETING) begin
        meet_crossing(MEETINGS[row][0], MEETINGS[row][1]);
      end
      meet_completion(MEETINGS[row][2], MEETINGS[row][3], MEETINGS[row][4], MEETINGS[row][5]);
      if (row == last || MEETINGS[row + 1][5] == NO_MEETING) begin
        u_driver.headers_allowed = MAX_STREAM;
      end
    end
    free_bus();
    wait_done();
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
    repeat (1500) @(posedge clk);

    // The open chunk goes above a limit below its count while the credits are held
    claim_bus();
    if (monitor_done >= u_driver.headers_accepted) begin
      fail("no chunk is open while the swap credits are held");
    end
    write_at(REG_ERRORS, SLOW_CLEAR);
    write_at(REG_CYCLE_LIMIT, 32'd1);
    judged_read(REG_ERRORS, JUDGE_SLOW, "chunk open while the swap credits are held: ");
    write_at(REG_CYCLE_LIMIT, LIMIT_RESET);
    free_bus();
    repeat (1500) @(posedge clk);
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

    // Last word held past a saturated count
    saturate_held_chunk();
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
  // The chunk that a core reset cuts is never counted.
  function automatic void cut_chunk();
    int q;
    q = monitor_done;
    if (q < u_driver.headers_accepted && chunk_start(q) < cycle) begin
      $display("core reset cuts chunk %0d after %0d cycles", stream[q], cycle - chunk_start(q));
    end else begin
      fail("no chunk is open when the core reset starts");
    end
  endfunction

  // The first header moves in the first cycle after the reset, so the first
  // count starts at its header. A read whose setup phase ends at the given
  // pclk edge after rst_n rose is refused before the fifth.
  task automatic after_core_reset(input int setup_edge);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          released;
    longint      start_ps;

    released = cycle;
    claim_bus();
    start_ps = pclk_first_ps + ((now_ps() - pclk_first_ps) / pclk_period_ps + setup_edge - 2) * pclk_period_ps;
    while (now_ps() < start_ps) begin
      @(posedge pclk);
    end
    u_apb.access(0, REG_CYCLE_LIMIT, '0, value, error, aborted);
    if (aborted || error != (setup_edge < CORE_GAP)) begin
      fail($sformatf("read with its setup phase ending at pclk edge %0d after the core reset: pslverr %0d",
                     setup_edge, error));
    end
    free_bus();
    expect_limit("after the core reset: ");
    check_monitor();
    if (u_driver.headers_accepted < 1) begin
      fail("no chunk header moved after the core reset");
    end else begin
      $display("first header after the core reset at cycle %0d, rst_n high from cycle %0d",
               u_driver.header_cycle[0], released);
    end
  endtask

  task automatic run_core_reset();
    int waited;

    // Every chunk goes above a low limit, which the reset restores
    write_register(REG_CYCLE_LIMIT, 32'd100);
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
    cut_chunk();
    core_reset_pulse(RESET_CYCLES);
    after_core_reset(CORE_GAP - 1);
    write_register(REG_CYCLE_LIMIT, 32'd100);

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
    cut_chunk();
    core_reset_pulse(RESET_CYCLES);
    after_core_reset(CORE_GAP);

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
    int          open_position;
    int          waited;

    while (u_driver.headers_accepted < 1) begin
      @(posedge clk);
    end
    write_register(REG_CYCLE_LIMIT, 32'd30000);
    repeat (1500) @(posedge clk);

    // APB reset while a write of CONTROL waits for the core
    claim_bus();
    while (!access_allowed(now_ps())) begin
      @(posedge pclk);
    end
    open_position = monitor_done;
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
    // The reset falls 1 ns after the setup phase ends, so the core drops the
    // access at least one edge before the write would take effect.
    if (value !== 32'h1) begin
      fail($sformatf("CONTROL reads %h after an APB reset aborted its write, where 00000001 is expected", value));
      write_register(REG_CONTROL, 32'h1);
    end
    if (swap_link !== 1'b1) begin
      fail("the APB reset took the swap link down");
    end
    expect_limit("after the APB reset: ");
    check_monitor();

    // A write of CYCLE_LIMIT that an APB reset drops at its own edge still
    // takes effect, and one dropped an edge earlier does not.
    limit_write_meets_apb_reset(0);
    limit_write_meets_apb_reset(-1);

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
    check_monitor();
    if (monitor_done > open_position) begin
      $display("chunk %0d open across the APB reset: %0d cycles", stream[open_position], update_count[open_position]);
    end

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

    // Write in the first pclk cycle after the core reset. Its setup phase
    // ends at the second pclk edge, before the fifth, so it is refused.
    end_core_reset();
    u_apb.access(1, REG_CONTROL, 32'h0, value, error, aborted);
    read_register(REG_CONTROL, value);
    if (aborted || !error || value !== 32'h1) begin
      fail($sformatf("write right after the core reset: pslverr %0d, CONTROL then reads %h", error, value));
    end
    $display("write right after the core reset ended with pslverr %0d", error);
    write_register(REG_CONTROL, 32'h1);
    expect_limit("after the core reset: ");
    check_monitor();
    free_bus();

    wait_done();
  endtask

  // The write takes effect at W, and presetn falls so that the core drops
  // the access at W + offset. At W or later the write still takes effect.
  task automatic limit_write_meets_apb_reset(input int offset);
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    int          write_cycle;
    longint      start_ps;
    longint      fall_ps;

    value = LIMIT_RESET + 1000 - offset;
    start_ps = access_start(now_ps());
    write_cycle = access_cycle(start_ps);
    fall_ps = clk_first_ps + (write_cycle + offset - 3) * clk_period_ps + clk_period_ps / 2;
    fork
      begin
        while (now_ps() < start_ps) begin
          @(posedge pclk);
        end
        u_apb.access(1, REG_CYCLE_LIMIT, value, unused, error, aborted);
      end
      begin
        #(real'(fall_ps - now_ps()) / 1000.0);
        presetn = 1'b0;
      end
    join
    if (offset >= 0) begin
      note_write(REG_CYCLE_LIMIT, value, write_cycle);
    end
    if (!aborted) begin
      fail("the write of CYCLE_LIMIT ended before the APB reset");
    end
    repeat (5) @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    expect_limit($sformatf("after an APB reset that drops a write of CYCLE_LIMIT %s it takes effect: ",
                           offset_words(offset)));
  endtask

  // --------------------------------------------------------------------------
  // Register traffic while chunks run
  // --------------------------------------------------------------------------
  task automatic run_apb_traffic();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          held_headers;
    int          lone;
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
    check_monitor();
    expect_limit("");
    apb_access(0, REG_UNMAPPED, '0, value, error, aborted);
    if (!error) begin
      fail("read of 030 ended without pslverr");
    end
    apb_access(0, 12'hFFC, '0, value, error, aborted);
    if (!error) begin
      fail("read of FFC ended without pslverr");
    end
    apb_access(0, 12'h006, '0, value, error, aborted);
    if (!error) begin
      fail("read of 006 ended without pslverr");
    end
    apb_access(1, 12'h800, 32'h1, value, error, aborted);
    if (!error) begin
      fail("write of 800 ended without pslverr");
    end
    apb_access(1, REG_ID, 32'h0, value, error, aborted);
    if (error) begin
      fail("write of 000 ended with pslverr");
    end
    expect_register(REG_ID, ID_VALUE);
    apb_access(1, REG_CHUNKS, 32'hFFFF, value, error, aborted);
    if (error) begin
      fail("write of 010 ended with pslverr");
    end
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h1);

    // Every write data bit set and clear, bits 31:16 dropped
    write_register(REG_CYCLE_LIMIT, 32'hFFFF_FFFF);
    expect_limit("after a write of FFFFFFFF: ");
    write_register(REG_CYCLE_LIMIT, 32'h0000_0000);
    expect_limit("after a write of 00000000: ");
    write_register(REG_CYCLE_LIMIT, 32'hFFFF_C350);
    expect_limit("after a write of FFFFC350: ");
    write_register(REG_CYCLE_LIMIT, 32'hABCD_0000 | LIMIT_RESET);
    expect_limit("");
    apb_access(1, REG_CYCLES_LAST, 32'h0000_FFFF, value, error, aborted);
    if (error) begin
      fail("write of 024 ended with pslverr");
    end
    check_monitor();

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

    // A limit below the running count sets slow, and neither the chunk nor
    // a lower limit sets it again after a clear
    lone = held_headers;
    claim_bus();
    write_at(REG_CYCLE_LIMIT, 32'd1);
    judged_read(REG_ERRORS, JUDGE_SLOW, "after a write of CYCLE_LIMIT below the running count: ");
    write_at(REG_ERRORS, SLOW_CLEAR);
    judged_read(REG_ERRORS, JUDGE_SLOW, "after a clear with the chunk still above CYCLE_LIMIT: ");
    write_at(REG_CYCLE_LIMIT, 32'd0);
    judged_read(REG_ERRORS, JUDGE_SLOW, "after the limit is lowered again below the same chunk: ");
    if (monitor_done != lone || !monitor_crossed[lone]) begin
      fail($sformatf("bench: chunk %0d was not open above the limit while slow was read", stream[lone]));
    end
    write_at(REG_CYCLE_LIMIT, LIMIT_RESET);
    free_bus();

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
    expect_errors(2'b11);
    write_register(REG_ERRORS, 32'h0);
    expect_errors(2'b11);
    write_register(REG_ERRORS, 32'h1);
    expect_errors(2'b10);
    write_register(REG_ERRORS, 32'h2);
    expect_errors(2'b00);

    // The chunk after the pause starts at its header
    if (lone < 1 || lone >= monitor_done || u_driver.header_cycle[lone] <= u_checker.completion_cycle[lone - 1]) begin
      fail("bench: the chunk after the pause did not run alone");
    end else begin
      $display("lone chunk %0d: %0d cycles from header to last word", stream[lone], update_count[lone]);
    end

    // Any write clears CYCLES_MAX
    write_register(REG_CYCLES_MAX, 32'hFFFF_FFFF);
    check_monitor();
  endtask

  // --------------------------------------------------------------------------
  // Link and first beat after a core reset
  // --------------------------------------------------------------------------
  localparam int LINK_WAIT = 16;

  task automatic arm_link_probe();
    if (swap_link !== 1'b0) begin
      fail("swap_link is not low before the probe is armed");
    end
    link_probe = 1;
  endtask

  // Returns at the first edge at which swap_link is sampled high.
  task automatic wait_link_up(output int link_cycle, output int probe_edges);
    probe_edges = 0;
    forever begin
      @(posedge clk);
      if (swap_link === 1'b1 || probe_edges >= LINK_WAIT) begin
        break;
      end
      if (chunk_valid !== 1'b1 && u_driver.headers_accepted == 0) begin
        fail("bench: no chunk header is waiting while swap_link is low");
      end
      probe_edges++;
    end
    link_cycle = cycle;
    link_probe = 0;
    if (swap_link !== 1'b1) begin
      fail($sformatf("swap_link is still low %0d edges after the core reset", probe_edges));
    end
  endtask

  task automatic check_link_up();
    int released;
    int link_cycle;
    int probe_edges;
    int waited;

    // Called just after rst_n rises, when cycle already numbers the first
    // edge of the released core.
    released = cycle;
    wait_link_up(link_cycle, probe_edges);
    waited = 0;
    while (u_driver.headers_accepted < 1 && waited < LINK_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (u_driver.headers_accepted < 1) begin
      fail("no chunk header moved after the core reset");
    end else if (u_driver.header_cycle[0] != link_cycle) begin
      fail($sformatf("the first header moved at edge %0d after the core reset and swap_link was first high at edge %0d",
                     u_driver.header_cycle[0] - released + 1, link_cycle - released + 1));
    end
    $display("after the core reset: swap-in word and credit at %0d edges, swap_link high from edge %0d, first header at edge %0d",
             probe_edges, link_cycle - released + 1, u_driver.header_cycle[0] - released + 1);
    expect_errors(2'b00);
  endtask

  task automatic core_reset_with_probe();
    claim_bus();
    @(posedge clk);
    #(DRIVE_DELAY);
    start_core_reset();
    repeat (RESET_CYCLES) @(posedge clk);
    arm_link_probe();
    end_core_reset();
    free_bus();
  endtask

  // Power-up reset, then a core reset while a state is swapped out
  task automatic run_reset_link();
    int waited;

    check_link_up();

    waited = 0;
    while (!(u_partner.rx_in_state && u_partner.rx_count >= 1000) && waited < 8 * chunk_bound) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 8 * chunk_bound) begin
      fail("no swap-out to interrupt");
    end
    $display("core reset during a swap-out, word %0d of head %h, %0d chunks complete", u_partner.rx_count,
             u_partner.head_number[u_partner.rx_slot], u_checker.completions);
    core_reset_with_probe();
    check_link_up();

    wait_done();
  endtask

  // --------------------------------------------------------------------------
  // Headers held while three chunks are open
  // --------------------------------------------------------------------------
  // Chunk q's output stops with 4 - q words left. Its two successors fill the
  // slots and the header of chunk q + 3 must then wait for chunk q's last
  // word. The hold lasts two and a half chunk bounds, so that both
  // successors are through phase C well before it ends.
  localparam int OPEN_STREAM = 7;
  localparam int OPEN_TRIALS = 4;

  // The first chunks of one head end without last, so the head never
  // leaves and device memory must keep its initial state.
  task automatic open_stream();
    if (chunk_total < OPEN_STREAM || !chunk_zero[0]) begin
      fail($sformatf("case %s cannot start %0d chunks from zero state", case_name, OPEN_STREAM));
      finish_run();
    end
    for (int c = 0; c < OPEN_STREAM; c++) begin
      if (chunk_head[c] != chunk_head[0] || chunk_last[c]) begin
        fail($sformatf("chunk %0d of case %s is not one of head %h without last", c, case_name, chunk_head[0]));
      end
    end
    stream_length = OPEN_STREAM;
    publish_stream();
    u_partner.expect_unchanged({"tests/cases/", case_name}, head_total);
  endtask

  task automatic run_open_chunks();
    int left;
    int held;
    int hold;
    int waited;

    hold = 5 * chunk_bound / 2;
    for (int q = 0; q < OPEN_TRIALS; q++) begin
      left = OPEN_TRIALS - q;
      u_checker.hold_word = OUT_WORDS - left;
      u_checker.hold_position = q;
      waited = 0;
      while (!(u_checker.position == q && u_checker.word == OUT_WORDS - left) && waited < 4 * chunk_bound) begin
        @(posedge clk);
        waited++;
      end
      if (u_checker.position != q) begin
        fail($sformatf("bench: the output of chunk %0d never reached word %0d", q, OUT_WORDS - left));
      end

      // Output held
      held = cycle;
      wait_cycle(held + hold);
      if (u_driver.headers_accepted > q + 3) begin
        fail($sformatf("the header of chunk %0d moved at cycle %0d with %0d words of chunk %0d to send",
                       q + 3, u_driver.header_cycle[q + 3], left, q));
      end else if (!(u_driver.position == q + 3 && u_driver.beat == 0 && chunk_valid === 1'b1)) begin
        fail($sformatf("bench: the header of chunk %0d is not waiting after %0d cycles", q + 3, hold));
      end
      u_checker.hold_position = -1;

      // Output released
      waited = 0;
      while (!(u_checker.completions > q && u_driver.headers_accepted > q + 3) && waited < 4 * chunk_bound) begin
        @(posedge clk);
        waited++;
      end
      if (u_checker.completions <= q || u_driver.headers_accepted <= q + 3) begin
        fail($sformatf("chunk %0d did not complete or the header of chunk %0d did not move", q, q + 3));
      end else begin
        if (u_driver.header_cycle[q + 3] <= u_checker.completion_cycle[q]) begin
          fail($sformatf("the header of chunk %0d moved at cycle %0d, chunk %0d completed at cycle %0d",
                         q + 3, u_driver.header_cycle[q + 3], q, u_checker.completion_cycle[q]));
        end
        $display("chunk %0d held at word %0d from cycle %0d: completed at %0d, header of chunk %0d at %0d",
                 q, OUT_WORDS - left, held, u_checker.completion_cycle[q], q + 3, u_driver.header_cycle[q + 3]);
      end
    end

    wait_done();
    $display("at most %0d chunks open at once", u_monitor.open_most);
  endtask

  // The head never leaves, so its set stays active, valid and dirty, and
  // busy is not judged.
  task automatic open_final_checks();
    logic [31:0] status;
    logic [31:0] tag [0:1];
    int          active;

    void'(u_partner.compare_final());

    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, control_expected);
    expect_errors(errors_expected[1:0]);
    check_monitor();
    expect_limit("");
    expect_register(REG_CHUNKS, u_checker.completions);
    expect_register(REG_SWAPS_OUT, 32'h0);
    expect_register(REG_SWAPS_IN, 32'h0);
    read_register(REG_STATUS, status);
    read_register(REG_TAG0, tag[0]);
    read_register(REG_TAG1, tag[1]);

    active = status[2] ? 1 : 0;
    if (status[1] !== 1'b1 || status[3 + active] !== 1'b1 || status[5 + active] !== 1'b1
        || tag[active] !== {16'h0, chunk_head[0]}) begin
      fail($sformatf("STATUS %h, TAG0 %h, TAG1 %h: the active set should hold head %h, dirty",
                     status, tag[0], tag[1], chunk_head[0]));
    end
  endtask

endmodule
