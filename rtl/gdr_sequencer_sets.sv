// ============================================================================
// gdr_sequencer_sets.sv : chunk slots, state sets and swap requests
// ============================================================================
module gdr_sequencer_sets (
  input  logic        clk,
  input  logic        rst_n,

  // Ingress
  input  logic        header_valid,
  input  logic        header_slot,
  input  logic [15:0] header_head,
  input  logic        header_zero,
  input  logic        header_last,
  input  logic        gram_loaded,
  input  logic        qk_loaded,
  input  logic        loaded_slot,
  input  logic        v_complete,
  input  logic        v_complete_slot,
  output logic [1:0]  slot_free,

  // Prep unit
  output logic        prep_start,
  output logic        prep_slot,
  input  logic        prep_busy,
  input  logic        prep_done,
  output logic        prep_owner,
  output logic        prep_owner_slot,

  // Planner
  output logic        chunk_ready,
  input  logic        chunk_start,
  input  logic        chunk_end,
  output logic        run_set,
  output logic        run_slot,
  output logic        run_zero,
  output logic        carry_done,
  input  logic        cstep_write,
  input  logic        swap_in_write,

  // Swap engine
  output logic        out_start,
  output logic [15:0] out_head,
  output logic        out_set,
  input  logic        out_read_done,
  input  logic        out_commit,
  output logic        in_start,
  output logic [15:0] in_head,
  output logic        in_set,
  input  logic        in_done,

  // Status
  output logic        active_set,
  output logic [1:0]  set_valid,
  output logic [1:0]  set_dirty,
  output logic [15:0] tag0,
  output logic [15:0] tag1,
  output logic        busy
);

  localparam logic [4:0] CARRY_FULL = 5'd31;
  localparam logic [4:0] CARRY_ROWS = 5'd23;
  localparam logic [4:0] CARRY_SWAP = 5'd28;

  // Slots
  logic [1:0]  occupied;
  logic [1:0]  undecided;
  logic [15:0] slot_head [2];
  logic [1:0]  slot_zero;
  logic [1:0]  slot_last;
  logic [1:0]  gram_waiting;
  logic [1:0]  prep_ready;
  logic [1:0]  qk_ready;
  logic [1:0]  v_ready;
  logic        decide_slot;
  logic        prep_next;
  logic        prep_running;

  // Decided and running chunk
  logic        decided;
  logic        decided_slot;
  logic        decided_set;
  logic        decided_zero;
  logic        decided_last;
  logic        decided_switch;
  logic        run_active;
  logic        run_last;

  // Sets
  logic        active;
  logic [15:0] tag [2];
  logic [1:0]  valid;
  logic [1:0]  dirty;
  logic [4:0]  carry [2];
  logic [1:0]  out_due;
  logic [15:0] out_due_head [2];
  logic        out_active;
  logic        out_reading;
  logic        in_due;
  logic        in_active;

  // Decision
  logic        candidate;
  logic        compared;
  logic        decide;
  logic [15:0] head;
  logic        other;
  logic        hit_active;
  logic        hit_other;
  logic        take_set;
  logic        set_clear;
  logic [1:0]  out_eligible;
  logic        out_pick;

  // --------------------------------------------------------------------------
  // Header decision
  // --------------------------------------------------------------------------
  // A header is decided only once the chunk before it has started, so the
  // dirty flag of the set it leaves is already up to date. The tag compares
  // are registered one cycle ahead, as tags and heads hold while a header waits.
  assign candidate = undecided[decide_slot] & ~decided;
  assign decide    = candidate & compared;
  assign head      = slot_head[decide_slot];
  assign other     = ~active;
  assign take_set  = hit_active ? active : other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared <= 1'b0;
    end else begin
      compared <= candidate & ~decide;
    end
  end

  always_ff @(posedge clk) begin
    hit_active <= valid[active] & (tag[active] == head);
    hit_other  <= valid[other] & (tag[other] == head);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_slot    <= 1'b0;
      decided        <= 1'b0;
      decided_slot   <= 1'b0;
      decided_set    <= 1'b0;
      decided_zero   <= 1'b0;
      decided_last   <= 1'b0;
      decided_switch <= 1'b0;
      active         <= 1'b0;
      valid          <= 2'b00;
      dirty          <= 2'b00;
      out_due        <= 2'b00;
      in_due         <= 1'b0;
      in_set         <= 1'b0;
      tag[0]         <= 16'd0;
      tag[1]         <= 16'd0;
    end else begin
      if (decide) begin
        decide_slot    <= ~decide_slot;
        decided        <= 1'b1;
        decided_slot   <= decide_slot;
        decided_set    <= take_set;
        decided_zero   <= slot_zero[decide_slot];
        decided_last   <= slot_last[decide_slot];
        decided_switch <= ~hit_active;
        active         <= take_set;

        // Same head on the active set
        if (hit_active & hit_other) begin
          valid[other] <= 1'b0;
        end

        // The active set is left behind
        if (!hit_active & dirty[active]) begin
          out_due[active]      <= 1'b1;
          out_due_head[active] <= tag[active];
        end

        // A new head takes the other set
        if (!hit_active & !hit_other) begin
          if (dirty[other]) begin
            out_due[other]      <= 1'b1;
            out_due_head[other] <= tag[other];
          end
          tag[other]   <= head;
          valid[other] <= 1'b1;
          if (!slot_zero[decide_slot]) begin
            in_due  <= 1'b1;
            in_set  <= other;
            in_head <= head;
          end
        end
      end

      if (chunk_start) begin
        decided            <= 1'b0;
        dirty[decided_set] <= 1'b1;
      end

      if (chunk_end & run_last) begin
        out_due[run_set]      <= 1'b1;
        out_due_head[run_set] <= tag[run_set];
      end

      if (out_start) begin
        out_due[out_pick] <= 1'b0;
        dirty[out_pick]   <= 1'b0;
      end

      if (in_start) begin
        in_due <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slots and prep
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied     <= 2'b00;
      undecided    <= 2'b00;
      gram_waiting <= 2'b00;
      prep_ready   <= 2'b00;
      qk_ready     <= 2'b00;
      v_ready      <= 2'b00;
      prep_next    <= 1'b0;
      prep_running <= 1'b0;
      prep_owner_slot <= 1'b0;
    end else begin
      if (header_valid) begin
        occupied[header_slot]  <= 1'b1;
        undecided[header_slot] <= 1'b1;
        slot_head[header_slot] <= header_head;
        slot_zero[header_slot] <= header_zero;
        slot_last[header_slot] <= header_last;
      end

      if (decide) begin
        undecided[decide_slot] <= 1'b0;
      end

      if (gram_loaded) begin
        gram_waiting[loaded_slot] <= 1'b1;
      end

      if (qk_loaded) begin
        qk_ready[loaded_slot] <= 1'b1;
      end

      if (v_complete) begin
        v_ready[v_complete_slot] <= 1'b1;
      end

      if (prep_start) begin
        gram_waiting[prep_next] <= 1'b0;
        prep_next               <= ~prep_next;
        prep_running            <= 1'b1;
        prep_owner_slot         <= prep_next;
      end

      if (prep_done) begin
        prep_running                <= 1'b0;
        prep_ready[prep_owner_slot] <= 1'b1;
      end

      if (chunk_end) begin
        occupied[run_slot]   <= 1'b0;
        prep_ready[run_slot] <= 1'b0;
        qk_ready[run_slot]   <= 1'b0;
        v_ready[run_slot]    <= 1'b0;
      end
    end
  end

  assign slot_free  = ~occupied;
  assign prep_start = gram_waiting[prep_next] & ~prep_running & ~prep_busy;
  assign prep_slot  = prep_next;
  assign prep_owner = prep_running | prep_busy;

  // --------------------------------------------------------------------------
  // Running chunk
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_set    <= 1'b0;
      run_slot   <= 1'b0;
      run_zero   <= 1'b0;
      run_last   <= 1'b0;
    end else if (chunk_start) begin
      run_active <= 1'b1;
      run_set    <= decided_set;
      run_slot   <= decided_slot;
      run_zero   <= decided_zero;
      run_last   <= decided_last;
    end else if (chunk_end) begin
      run_active <= 1'b0;
    end
  end

  // A chunk that stays on its set may overlap the commit of the set's
  // swap-out, but not its reads. A chunk that moves to a set waits for the
  // commit, so that device memory never serves a stale head.
  assign set_clear = ~out_due[decided_set]
                   & ~(out_active & (out_set == decided_set) & (decided_switch | out_reading))
                   & ~((in_due | in_active) & (in_set == decided_set));

  assign chunk_ready = decided & ~run_active & set_clear
                     & prep_ready[decided_slot] & qk_ready[decided_slot] & v_ready[decided_slot];

  // --------------------------------------------------------------------------
  // Carry timers
  // --------------------------------------------------------------------------
  // Each timer counts cycles since the last state write of its set. The
  // planner reads it one cycle before the first A row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry[0] <= CARRY_FULL;
      carry[1] <= CARRY_FULL;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if ((cstep_write & (run_set == 1'(set))) | (swap_in_write & (in_set == 1'(set)))) begin
          carry[set] <= 5'd1;
        end else if (carry[set] != CARRY_FULL) begin
          carry[set] <= carry[set] + 5'd1;
        end
      end
    end
  end

  assign carry_done = carry[run_set] >= CARRY_ROWS;

  // --------------------------------------------------------------------------
  // Swap-out and swap-in requests
  // --------------------------------------------------------------------------
  // A swap-out starts 28 cycles after the set's last C step, which puts its
  // first SWAP_OUT at least 24 cycles behind that step on the broadcast.
  // The slices keep one swap-out counter for both sets, so the reads of one
  // set and the swap-in of the other are kept apart. The swap-in goes first,
  // because a chunk waits for it.
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      out_eligible[set] = out_due[set] & ~(run_active & (run_set == 1'(set))) & (carry[set] >= CARRY_SWAP)
                        & ~((in_due | in_active) & (in_set != 1'(set)));
    end
  end

  assign out_pick  = ~out_eligible[0];
  assign out_start = (out_eligible != 2'b00) & ~out_active;
  assign out_head  = out_due_head[out_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active  <= 1'b0;
      out_reading <= 1'b0;
      out_set     <= 1'b0;
    end else begin
      if (out_start) begin
        out_active  <= 1'b1;
        out_reading <= 1'b1;
        out_set     <= out_pick;
      end
      if (out_read_done) begin
        out_reading <= 1'b0;
      end
      if (out_commit) begin
        out_active <= 1'b0;
      end
    end
  end

  assign in_start = in_due & ~in_active & ~out_due[in_set] & ~(out_active & (out_set == in_set)) & ~out_reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_active <= 1'b0;
    end else if (in_start) begin
      in_active <= 1'b1;
    end else if (in_done) begin
      in_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign active_set = active;
  assign set_valid  = valid;
  assign set_dirty  = dirty;
  assign tag0       = tag[0];
  assign tag1       = tag[1];
  assign busy       = (occupied != 2'b00) | (out_due != 2'b00) | out_active | in_due | in_active;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // SWAP_IN never writes a set whose swap-out is in progress, and a swap
  // never meets a chunk on its own set.
  swap_in_after_commit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_start |-> !(out_active && out_set == in_set) && !out_due[in_set]);
  swap_in_not_running : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_start |-> !(run_active && run_set == in_set));
  chunk_not_swapping : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    chunk_start |-> !(out_reading && out_set == decided_set));
  one_swap_out : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    out_start |-> !out_active);
  one_swap_in : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    decide && !hit_active && !hit_other && !slot_zero[decide_slot] |-> !in_due && !in_active);
  prep_one_at_a_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    prep_start |-> !prep_running);

endmodule
