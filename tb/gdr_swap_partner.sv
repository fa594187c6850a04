// ============================================================================
// gdr_swap_partner.sv : device memory behind the state swap port
// ============================================================================
module gdr_swap_partner (
  input  logic         clk,
  input  logic [31:0]  cycle,
  input  logic         swap_link,
  input  logic         swap_out_valid,
  input  logic [255:0] swap_out_data,
  output logic         swap_out_credit,
  output logic         swap_in_valid,
  output logic [255:0] swap_in_data,
  input  logic         swap_in_credit
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int MAX_HEADS    = 32;
  localparam int STATE_WORDS  = 2048;
  localparam int WINDOW       = 32;
  localparam int IN_ENTRIES   = 8;
  localparam int RING         = 64;
  localparam int QUEUE        = 8;

  localparam logic [7:0] KIND_STATE   = 8'h01;
  localparam logic [7:0] KIND_REQUEST = 8'h02;

  // --------------------------------------------------------------------------
  // Device memory
  // --------------------------------------------------------------------------
  logic [255:0] memory         [0:MAX_HEADS*STATE_WORDS-1];
  logic [255:0] final_memory   [0:MAX_HEADS*STATE_WORDS-1];
  logic [255:0] spare          [0:STATE_WORDS-1];
  logic [15:0]  head_number    [0:MAX_HEADS-1];
  int           head_count;

  // --------------------------------------------------------------------------
  // Knobs set by the testbench
  // --------------------------------------------------------------------------
  int credit_delay;
  int credit_gap;
  int credit_skip_percent;
  bit credit_hold;
  int send_gap_percent;
  bit send_hold;
  bit inject_overrun;
  bit inject_wrong_head;
  bit powered;

  // --------------------------------------------------------------------------
  // Results read by the testbench
  // --------------------------------------------------------------------------
  int errors;
  int commits_epoch   [0:MAX_HEADS-1];
  int commits_total;
  int states_credited;
  int states_sent;
  int requests_seen;
  int overruns_sent;
  int wrong_heads_sent;
  int last_activity;

  // --------------------------------------------------------------------------
  // Receive side
  // --------------------------------------------------------------------------
  bit           rx_in_state;
  int           rx_slot;
  int           rx_count;
  int           out_outstanding;
  int           ring_ready   [0:RING-1];
  bit           ring_end     [0:RING-1];
  int           ring_read;
  int           ring_write;
  int           ring_count;
  int           credit_spacing;

  // --------------------------------------------------------------------------
  // Send side
  // --------------------------------------------------------------------------
  int           queue_slot   [0:QUEUE-1];
  int           queue_read;
  int           queue_count;
  bit           tx_active;
  int           tx_slot;
  int           tx_index;
  int           credits_held;
  logic         send_valid;
  logic [255:0] send_data;
  logic         extra_valid;
  logic [255:0] extra_data;
  logic [31:0]  random_state;

  assign swap_in_valid = send_valid | extra_valid;
  assign swap_in_data  = extra_valid ? extra_data : send_data;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    errors = 0;
    head_count = 0;
    credit_delay = 4;
    credit_gap = 0;
    credit_skip_percent = 0;
    credit_hold = 0;
    send_gap_percent = 0;
    send_hold = 0;
    inject_overrun = 0;
    inject_wrong_head = 0;
    commits_total = 0;
    states_credited = 0;
    states_sent = 0;
    requests_seen = 0;
    overruns_sent = 0;
    wrong_heads_sent = 0;
    last_activity = 0;
    for (int h = 0; h < MAX_HEADS; h++) begin
      commits_epoch[h] = 0;
    end
    clear_link_state();
    swap_out_credit = 1'b0;
    send_valid = 1'b0;
    send_data = '0;
    extra_valid = 1'b0;
    extra_data = '0;
  end

  function automatic void fail(input string message);
    if (errors < 20) begin
      $display("ERROR swap partner, cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int slot_of(input logic [15:0] head);
    for (int h = 0; h < head_count; h++) begin
      if (head_number[h] === head) begin
        return h;
      end
    end
    return -1;
  endfunction

  // Counts held by the partner are dropped whenever the link is down.
  function automatic void clear_link_state();
    rx_in_state = 0;
    rx_slot = 0;
    rx_count = 0;
    out_outstanding = 0;
    ring_read = 0;
    ring_write = 0;
    ring_count = 0;
    credit_spacing = 0;
    queue_read = 0;
    queue_count = 0;
    tx_active = 0;
    tx_slot = 0;
    tx_index = 0;
    credits_held = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Loading and checking
  // --------------------------------------------------------------------------
  task automatic load(input string folder, input int heads);
    logic [15:0] numbers [0:MAX_HEADS-1];
    if (heads < 1 || heads > MAX_HEADS) begin
      fail($sformatf("case has %0d heads, the partner holds 1 to %0d", heads, MAX_HEADS));
      return;
    end
    for (int h = 0; h < MAX_HEADS; h++) begin
      numbers[h] = 'x;
    end
    for (int w = 0; w < heads * STATE_WORDS; w++) begin
      memory[w] = 'x;
      final_memory[w] = 'x;
    end
    $readmemh({folder, "/heads.hex"}, numbers);
    $readmemh({folder, "/mem_init.hex"}, memory, 0, heads * STATE_WORDS - 1);
    $readmemh({folder, "/mem_final.hex"}, final_memory, 0, heads * STATE_WORDS - 1);
    head_count = heads;
    for (int h = 0; h < heads; h++) begin
      head_number[h] = numbers[h];
      if ($isunknown(numbers[h])) begin
        fail($sformatf("heads.hex has no head %0d", h));
      end
    end
    if ($isunknown(memory[heads * STATE_WORDS - 1]) || $isunknown(final_memory[heads * STATE_WORDS - 1])) begin
      fail("mem_init.hex or mem_final.hex is short");
    end
  endtask

  function automatic int compare_final();
    int differing;
    int shown;
    differing = 0;
    shown = 0;
    for (int h = 0; h < head_count; h++) begin
      for (int w = 0; w < STATE_WORDS; w++) begin
        if (memory[h * STATE_WORDS + w] !== final_memory[h * STATE_WORDS + w]) begin
          differing++;
          if (shown < 4) begin
            fail($sformatf("device memory of head %h word %0d: expected %h, got %h", head_number[h], w,
                           final_memory[h * STATE_WORDS + w], memory[h * STATE_WORDS + w]));
            shown++;
          end
        end
      end
    end
    if (differing > 0) begin
      fail($sformatf("%0d device memory words differ from mem_final.hex", differing));
    end
    return differing;
  endfunction

  // A run that ends with no chunk marked last leaves device memory as
  // it was loaded.
  task automatic expect_unchanged(input string folder, input int heads);
    $readmemh({folder, "/mem_init.hex"}, final_memory, 0, heads * STATE_WORDS - 1);
  endtask

  function automatic void new_epoch();
    for (int h = 0; h < MAX_HEADS; h++) begin
      commits_epoch[h] = 0;
    end
  endfunction

  function automatic bit idle();
    return !rx_in_state && ring_count == 0 && !tx_active && queue_count == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Port activity
  // --------------------------------------------------------------------------
  // The partner leaves its own reset with the first core reset of the run,
  // since the engine's ports hold no defined value before that reset.
  always @(posedge clk) begin
    if (powered) begin
      receive_side();
      send_side();
    end else begin
      swap_out_credit <= 1'b0;
      send_valid <= 1'b0;
      send_data <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Swap-out words and credits
  // --------------------------------------------------------------------------
  task automatic receive_side();
    logic [7:0]  kind;
    logic [15:0] head;
    int          slot;
    int          visible;

    if (swap_link !== 1'b1) begin
      assert (swap_out_valid !== 1'b1) else fail("swap-out word while swap_link is low");
      rx_in_state = 0;
      rx_count = 0;
      out_outstanding = 0;
      ring_read = 0;
      ring_write = 0;
      ring_count = 0;
      credit_spacing = 0;
      states_credited = 0;
      swap_out_credit <= 1'b0;
    end else begin

      // The credit driven at this edge reaches the engine one edge later, so it
      // cannot have opened the window for the word arriving now.
      visible = out_outstanding - (swap_out_credit === 1'b1 ? 1 : 0);
      if (swap_out_valid === 1'b1) begin
        last_activity = cycle;
        assert (visible < WINDOW) else fail($sformatf("swap-out word with %0d words uncredited", visible));
        assert (!$isunknown(swap_out_data)) else fail("unknown bits in a swap-out word");
        if (ring_count < RING) begin
          ring_ready[ring_write] = cycle + credit_delay;
          ring_end[ring_write] = 0;
          ring_write = (ring_write + 1) % RING;
          ring_count++;
        end
        out_outstanding++;

        if (!rx_in_state) begin
          kind = swap_out_data[255:248];
          head = swap_out_data[15:0];
          slot = slot_of(head);
          assert (swap_out_data[247:16] === '0) else fail($sformatf("swap header %h has reserved bits set", swap_out_data));
          if (kind === KIND_STATE) begin
            assert (slot >= 0) else fail($sformatf("STATE for unknown head %h", head));
            assert (!(tx_active && tx_slot == slot)) else fail($sformatf("swap-out of head %h during its swap-in", head));
            rx_in_state = 1;
            rx_slot = slot < 0 ? 0 : slot;
            rx_count = 0;
          end else if (kind === KIND_REQUEST) begin
            assert (slot >= 0) else fail($sformatf("REQUEST for unknown head %h", head));
            assert (queue_count < QUEUE) else fail("too many REQUESTs waiting");
            requests_seen++;
            if (slot >= 0 && queue_count < QUEUE) begin
              queue_slot[(queue_read + queue_count) % QUEUE] = slot;
              queue_count++;
            end
          end else begin
            fail($sformatf("swap-out header of unknown kind: %h", swap_out_data));
          end
        end else begin
          spare[rx_count] = swap_out_data;
          rx_count++;
          if (rx_count == STATE_WORDS) begin
            for (int w = 0; w < STATE_WORDS; w++) begin
              memory[rx_slot * STATE_WORDS + w] = spare[w];
            end
            commits_epoch[rx_slot]++;
            commits_total++;
            rx_in_state = 0;
            ring_end[(ring_write + RING - 1) % RING] = 1;
          end
        end
      end

      // Commit acknowledgements, with a cycle skipped now and then when the
      // knob asks for it, so that the engine's swap-out commands fall at any
      // cycle of its beats
      if (credit_spacing > 0) begin
        credit_spacing--;
      end
      if (ring_count > 0 && !credit_hold && credit_spacing == 0 && ring_ready[ring_read] <= cycle
          && !(credit_skip_percent > 0 && (next_random() % 100) < credit_skip_percent)) begin
        if (ring_end[ring_read]) begin
          states_credited++;
        end
        ring_read = (ring_read + 1) % RING;
        ring_count--;
        out_outstanding--;
        credit_spacing = credit_gap;
        swap_out_credit <= 1'b1;
      end else begin
        swap_out_credit <= 1'b0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Swap-in words
  // --------------------------------------------------------------------------
  task automatic send_side();
    logic [255:0] word;
    bit           stalled;

    if (swap_link !== 1'b1) begin
      assert (swap_in_credit !== 1'b1) else fail("swap_in_credit while swap_link is low");
      queue_read = 0;
      queue_count = 0;
      tx_active = 0;
      tx_index = 0;
      credits_held = 0;
      states_sent = 0;
      send_valid <= 1'b0;
      send_data <= '0;
    end else begin
      if (swap_in_credit === 1'b1) begin
        credits_held++;
        last_activity = cycle;
      end
      assert (credits_held <= IN_ENTRIES) else fail($sformatf("engine granted %0d swap-in credits", credits_held));

      if (!tx_active && queue_count > 0) begin
        tx_active = 1;
        tx_slot = queue_slot[queue_read];
        tx_index = -1;
        queue_read = (queue_read + 1) % QUEUE;
        queue_count--;
      end

      stalled = send_hold || (send_gap_percent > 0 && (next_random() % 100) < send_gap_percent);
      if (tx_active && credits_held > 0 && !stalled) begin
        if (tx_index < 0) begin
          word = '0;
          word[255:248] = KIND_STATE;
          word[15:0] = head_number[tx_slot];
          if (inject_wrong_head) begin
            word[15:0] = head_number[tx_slot] ^ 16'h8000;
            inject_wrong_head = 0;
            wrong_heads_sent++;
          end
        end else begin
          word = memory[tx_slot * STATE_WORDS + tx_index];
        end
        send_valid <= 1'b1;
        send_data <= word;
        credits_held--;
        tx_index++;
        last_activity = cycle;
        if (tx_index == STATE_WORDS) begin
          tx_active = 0;
          states_sent++;
        end
      end else begin
        send_valid <= 1'b0;
        send_data <= '0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Word without credit
  // --------------------------------------------------------------------------
  // The partner holds no credit and the engine drives no credit pulse in this
  // cycle, so a word sampled at the next edge has no credit under any count.
  // It is driven from the falling edge for one cycle and must be dropped.
  always @(negedge clk) begin
    extra_valid <= 1'b0;
    if (inject_overrun && swap_link === 1'b1 && tx_active && tx_index >= 0 && credits_held == 0
        && swap_in_credit !== 1'b1 && send_valid !== 1'b1) begin
      extra_valid <= 1'b1;
      extra_data <= memory[tx_slot * STATE_WORDS + tx_index];
      inject_overrun = 0;
      overruns_sent++;
    end
  end

endmodule
