// ============================================================================
// gdr_sequencer.sv : chunk schedule and broadcast launch
// ============================================================================
module gdr_sequencer
  import gdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Ingress
  output logic [1:0]   slot_free,
  input  logic         header_valid,
  input  logic         header_slot,
  input  logic [15:0]  header_head,
  input  logic         header_zero,
  input  logic         header_last,
  input  logic         gram_loaded,
  input  logic         qk_loaded,
  input  logic         loaded_slot,
  input  logic         v_valid,
  input  logic [255:0] v_data,
  input  logic [6:0]   v_column,
  input  logic         v_slot,
  output logic         v_take,

  // Prep unit
  output logic         prep_start,
  output logic         prep_slot,
  input  logic         prep_busy,
  input  logic         prep_done,
  output logic         prep_owner,
  output logic         prep_owner_slot,

  // Top SRAM reads
  output logic         qk_read,
  output logic         qk_read_slot,
  output logic [7:0]   qk_read_addr,
  output logic         qk_rdata_slot,
  output logic         gram_read,
  output logic         gram_read_slot,
  output logic [5:0]   gram_read_addr,
  output logic         gram_rdata_slot,
  input  logic [255:0] gram_rdata,

  // Row scaler
  output logic         kd_select,
  output logic         kd_odd,
  output logic [3:0]   token,
  output logic         gather_shift,
  output logic [1:0]   gather_lane,
  output logic         scale_load,
  output logic [1:0]   scale_index,
  output logic [255:0] gram_word,
  input  logic [255:0] scaled_row,
  input  logic [31:0]  gamma_c,

  // Egress
  output logic         drain_issue,
  input  logic         drain_ok,
  input  logic         word_sent,

  // Swap engine
  output logic         out_start,
  output logic [15:0]  out_head,
  input  logic         out_cmd_request,
  input  logic         out_cmd_group,
  output logic         out_cmd_take,
  input  logic         out_read_done,
  input  logic         out_commit,
  output logic         in_start,
  output logic [15:0]  in_head,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [10:0]  in_word,
  output logic         in_take,
  input  logic         in_done,

  // Launch register
  output logic         bcast_valid,
  output logic [23:0]  bcast_ctrl,
  output logic [255:0] bcast_data,

  // Status
  output logic         status_busy,
  output logic         status_active_set,
  output logic [1:0]   status_valid,
  output logic [1:0]   status_dirty,
  output logic [15:0]  tag0,
  output logic [15:0]  tag1,
  output logic         chunk_done
);

  typedef enum logic [3:0] {
    PLAN_IDLE,
    PLAN_LOAD,
    PLAN_GAMMA,
    PLAN_CARRY,
    PLAN_A,
    PLAN_T,
    PLAN_MQ,
    PLAN_GAP,
    PLAN_KD,
    PLAN_STEP
  } plan_t;

  // One planned beat as it moves towards the launch register
  typedef struct packed {
    logic [2:0]  dop;
    logic        cstep;
    logic [11:0] darg;
    logic        chunk;
    logic        set;
    logic        zero;
    logic        slot;
    logic        free;
    logic        drain_window;
    logic        qk_read;
    logic [7:0]  qk_addr;
    logic        gram_read;
    logic [5:0]  gram_addr;
    logic        kd_select;
    logic        kd_odd;
    logic [3:0]  token;
    logic        gather_shift;
    logic [1:0]  gather_lane;
    logic        scale_load;
    logic [1:0]  scale_index;
  } beat_t;

  localparam logic [4:0] DRAIN_QUIET = 5'd24;
  localparam logic [2:0] SIDE_GAP    = 3'd4;

  plan_t       state;
  logic [11:0] count;
  logic [5:0]  pair;
  logic        gap;
  logic [4:0]  quiet;
  beat_t       plan;
  beat_t       stage1;
  beat_t       stage2;
  beat_t       stage3;
  beat_t       stage4;

  logic        chunk_ready;
  logic        chunk_start;
  logic        chunk_end;
  logic        run_set;
  logic        run_slot;
  logic        run_zero;
  logic        carry_done;
  logic        cstep_write;
  logic        out_set;
  logic        in_set;
  logic        sets_busy;
  logic        v_complete;

  logic        drain_room;
  logic        out_wanted;
  logic        out_group;
  logic        drains_pending;
  logic [6:0]  drain_index;
  logic [2:0]  drain_gap;
  logic [2:0]  out_gap;
  logic [7:0]  words_owed;
  logic [6:0]  words_sent;

  logic        v_fill;
  logic        in_fill;
  logic        drain_fill;
  logic        out_fill;
  logic [2:0]  dop;
  logic [11:0] darg;
  logic        cset;
  logic [1:0]  sop;
  logic [2:0]  sslice;
  logic [255:0] launch_data;
  logic         gather_now;
  logic [5:0]   gather_pair;
  logic [3:0]   gather_token;

  // --------------------------------------------------------------------------
  // Slots and sets
  // --------------------------------------------------------------------------
  gdr_sequencer_sets u_sets (
    .clk             (clk),
    .rst_n           (rst_n),
    .header_valid    (header_valid),
    .header_slot     (header_slot),
    .header_head     (header_head),
    .header_zero     (header_zero),
    .header_last     (header_last),
    .gram_loaded     (gram_loaded),
    .qk_loaded       (qk_loaded),
    .loaded_slot     (loaded_slot),
    .v_complete      (v_complete),
    .v_complete_slot (v_slot),
    .slot_free       (slot_free),
    .prep_start      (prep_start),
    .prep_slot       (prep_slot),
    .prep_busy       (prep_busy),
    .prep_done       (prep_done),
    .prep_owner      (prep_owner),
    .prep_owner_slot (prep_owner_slot),
    .chunk_ready     (chunk_ready),
    .chunk_start     (chunk_start),
    .chunk_end       (chunk_end),
    .run_set         (run_set),
    .run_slot        (run_slot),
    .run_zero        (run_zero),
    .carry_done      (carry_done),
    .cstep_write     (cstep_write),
    .swap_in_write   (in_fill),
    .out_start       (out_start),
    .out_head        (out_head),
    .out_set         (out_set),
    .out_read_done   (out_read_done),
    .out_commit      (out_commit),
    .in_start        (in_start),
    .in_head         (in_head),
    .in_set          (in_set),
    .in_done         (in_done),
    .active_set      (status_active_set),
    .set_valid       (status_valid),
    .set_dirty       (status_dirty),
    .tag0            (tag0),
    .tag1            (tag1),
    .busy            (sets_busy)
  );

  // --------------------------------------------------------------------------
  // Planner
  // --------------------------------------------------------------------------
  // count holds {c, kb, i} in phase A, {c, i} in T and Mq rows, the scale
  // word in LOAD and the step in a key pair. A V beat may stand before each
  // KD_COL of a pair, because the ingress offers a column every second cycle.
  assign chunk_start = (state == PLAN_IDLE) & chunk_ready;
  assign chunk_end   = (state == PLAN_STEP) & (count[4:0] == 5'd31) & (pair == 6'd63);
  assign cstep_write = state == PLAN_STEP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PLAN_IDLE;
      count <= 12'd0;
      pair  <= 6'd0;
      gap   <= 1'b0;
    end else begin
      case (state)
        PLAN_IDLE: begin
          if (chunk_start) begin
            state <= PLAN_LOAD;
            count <= 12'd0;
          end
        end
        PLAN_LOAD: begin
          count <= count + 12'd1;
          if (count[1:0] == 2'd3) begin
            state <= PLAN_GAMMA;
          end
        end
        PLAN_GAMMA: begin
          state <= PLAN_CARRY;
        end
        PLAN_CARRY: begin
          if (carry_done & ~drains_pending) begin
            state <= PLAN_A;
            count <= 12'd0;
          end
        end
        PLAN_A: begin
          count <= count + 12'd1;
          if (count == 12'd4095) begin
            state <= PLAN_T;
          end
        end
        PLAN_T: begin
          count <= count + 12'd1;
          if (count[7:0] == 8'd255) begin
            state <= PLAN_MQ;
            count <= 12'd0;
          end
        end
        PLAN_MQ: begin
          count <= count + 12'd1;
          if (count[7:0] == 8'd255) begin
            state <= PLAN_GAP;
            pair  <= 6'd0;
            gap   <= 1'b0;
          end
        end
        PLAN_GAP: begin
          if (v_valid & ~gap) begin
            gap <= 1'b1;
          end else begin
            state <= PLAN_KD;
            gap   <= 1'b0;
          end
        end
        PLAN_KD: begin
          if (v_valid & ~gap) begin
            gap <= 1'b1;
          end else begin
            state <= PLAN_STEP;
            gap   <= 1'b0;
            count <= 12'd0;
          end
        end
        PLAN_STEP: begin
          count <= count + 12'd1;
          if (count[4:0] == 5'd31) begin
            if (pair == 6'd63) begin
              state <= PLAN_IDLE;
            end else begin
              state <= PLAN_GAP;
              pair  <= pair + 6'd1;
            end
          end
        end
        default: begin
          state <= PLAN_IDLE;
        end
      endcase
    end
  end

  // DRAIN stays out of the A and Mq rows and 24 cycles after each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 5'd0;
    end else if ((state == PLAN_A) | (state == PLAN_MQ)) begin
      quiet <= DRAIN_QUIET;
    end else if (quiet != 5'd0) begin
      quiet <= quiet - 5'd1;
    end
  end

  // The K column pair of the next key pair is gathered during the first 16
  // Mq rows (pair 0) or the first 16 C steps of the pair before.
  assign gather_now   = ((state == PLAN_MQ) & (count[7:4] == 4'd0))
                      | ((state == PLAN_STEP) & ~count[4] & (pair != 6'd63));
  assign gather_pair  = (state == PLAN_MQ) ? 6'd0 : pair + 6'd1;
  assign gather_token = count[3:0];

  always_comb begin
    plan              = '0;
    plan.set          = run_set;
    plan.zero         = run_zero;
    plan.slot         = run_slot;
    plan.drain_window = (state != PLAN_A) & (state != PLAN_MQ) & (quiet == 5'd0);
    plan.qk_addr      = {gather_token, gather_pair[5:2]};
    plan.qk_read      = gather_now;
    plan.gather_shift = gather_now;
    plan.gather_lane  = gather_pair[1:0];

    case (state)
      PLAN_LOAD: begin
        plan.free        = 1'b1;
        plan.gram_read   = 1'b1;
        plan.gram_addr   = 6'd36 + {4'd0, count[1:0]};
        plan.scale_load  = 1'b1;
        plan.scale_index = count[1:0];
      end
      PLAN_GAMMA: begin
        plan.dop   = DOP_GAMMA_C;
        plan.chunk = 1'b1;
      end
      PLAN_A: begin
        plan.dop     = DOP_A_ROW;
        plan.chunk   = 1'b1;
        plan.darg    = count;
        plan.qk_read = 1'b1;
        plan.qk_addr = {count[3:0], count[7:4]};
        plan.token   = count[3:0];
      end
      PLAN_T: begin
        plan.dop       = DOP_T_ROW;
        plan.chunk     = 1'b1;
        plan.darg      = {4'd0, count[7:0]};
        plan.gram_read = 1'b1;
        plan.gram_addr = {2'b01, count[3:0]};
      end
      PLAN_MQ: begin
        plan.dop       = DOP_MQ_ROW;
        plan.chunk     = 1'b1;
        plan.darg      = {4'd0, count[7:0]};
        plan.gram_read = 1'b1;
        plan.gram_addr = {2'b00, count[3:0]};
      end
      PLAN_GAP, PLAN_KD: begin
        if (v_valid & ~gap) begin
          plan.free = 1'b1;
        end else begin
          plan.dop       = DOP_KD_COL;
          plan.chunk     = 1'b1;
          plan.darg      = {5'd0, pair, state == PLAN_KD};
          plan.kd_select = 1'b1;
          plan.kd_odd    = state == PLAN_KD;
        end
      end
      PLAN_STEP: begin
        plan.cstep = 1'b1;
        plan.chunk = 1'b1;
      end
      default: begin
        plan.free = 1'b1;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Beat pipeline
  // --------------------------------------------------------------------------
  // Q and K are read from stage 1 flops, the Gram SRAM from stage 2 flops,
  // and every data source is ready in stage 4, in front of the launch register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
    end else begin
      stage1 <= plan;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
    end
  end

  assign qk_read        = stage1.qk_read;
  assign qk_read_slot   = stage1.slot;
  assign qk_read_addr   = stage1.qk_addr;
  assign qk_rdata_slot  = stage2.slot;
  assign gram_read      = stage2.gram_read;
  assign gram_read_slot = stage2.slot;
  assign gram_read_addr = stage2.gram_addr;
  assign gram_rdata_slot = stage3.slot;

  assign kd_select    = stage2.kd_select;
  assign kd_odd       = stage2.kd_odd;
  assign token        = stage2.token;
  assign gather_shift = stage2.gather_shift;
  assign gather_lane  = stage2.gather_lane;
  assign scale_load   = stage4.scale_load;
  assign scale_index  = stage4.scale_index;

  always_ff @(posedge clk) begin
    gram_word <= gram_rdata;
  end

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------
  // The egress and the swap engine sit at the south end, so their requests
  // are registered here. Side commands are four cycles apart, which covers
  // the extra cycle before a launch is seen in their counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_room <= 1'b0;
      out_wanted <= 1'b0;
      out_group  <= 1'b0;
    end else begin
      drain_room <= drain_ok;
      out_wanted <= out_cmd_request;
      out_group  <= out_cmd_group;
    end
  end

  // V columns and swap-in words take the beats the planner left free, and
  // DRAIN and SWAP_OUT ride in the side field of any beat.
  assign v_fill     = stage4.free & v_valid;
  assign in_fill    = (stage4.dop == DOP_NONE) & ~v_fill & in_valid;
  assign drain_fill = drains_pending & stage4.drain_window & drain_room & (drain_gap == SIDE_GAP);
  assign out_fill   = ~drain_fill & out_wanted & (out_gap == SIDE_GAP);
  assign v_take     = v_fill;
  assign in_take    = in_fill;
  assign v_complete = v_fill & (v_column == 7'd127);

  always_comb begin
    dop         = stage4.dop;
    darg        = stage4.darg;
    launch_data = scaled_row;
    if (v_fill) begin
      dop  = DOP_V_COL;
      darg = {v_column[6:4], 4'd0, v_slot, v_column[3:0]};
    end else if (in_fill) begin
      dop  = DOP_SWAP_IN;
      darg = {in_word[2], in_word[1:0], 1'b0, in_word[10:3]};
    end
    case (dop)
      DOP_T_ROW, DOP_MQ_ROW: launch_data = gram_word;
      DOP_GAMMA_C:           launch_data = {224'd0, gamma_c};
      DOP_V_COL:             launch_data = v_data;
      DOP_SWAP_IN:           launch_data = in_data;
      default:               launch_data = scaled_row;
    endcase
  end

  // A swap never meets a chunk on its own set, nor a swap of the other set
  assign cset   = stage4.chunk ? stage4.set : (in_fill ? ~in_set : ~out_set);
  assign sop    = drain_fill ? SOP_DRAIN : (out_fill ? SOP_SWAP_OUT : SOP_NONE);
  assign sslice = drain_fill ? drain_index[6:4] : {out_group, 2'b00};

  // --------------------------------------------------------------------------
  // Launch register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_ctrl  <= 24'd0;
    end else begin
      bcast_valid <= (dop != DOP_NONE) | stage4.cstep | (sop != SOP_NONE);
      bcast_ctrl  <= {sslice, sop, darg, stage4.slot, stage4.zero & stage4.chunk, cset, stage4.cstep, dop};
    end
  end

  always_ff @(posedge clk) begin
    bcast_data <= launch_data;
  end

  assign drain_issue  = bcast_valid & (bcast_ctrl[20:19] == SOP_DRAIN);
  assign out_cmd_take = bcast_valid & (bcast_ctrl[20:19] == SOP_SWAP_OUT);

  // --------------------------------------------------------------------------
  // Drains and output words
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drains_pending <= 1'b0;
      drain_index    <= 7'd0;
      drain_gap      <= SIDE_GAP;
      out_gap        <= SIDE_GAP;
      words_owed     <= 8'd0;
      words_sent     <= 7'd0;
      chunk_done     <= 1'b0;
    end else begin
      if ((state == PLAN_MQ) & (count[7:0] == 8'd255)) begin
        drains_pending <= 1'b1;
        drain_index    <= 7'd0;
      end else if (drain_fill) begin
        drain_index <= drain_index + 7'd1;
        if (drain_index == 7'd127) begin
          drains_pending <= 1'b0;
        end
      end

      if (drain_fill) begin
        drain_gap <= 3'd1;
      end else if (drain_gap != SIDE_GAP) begin
        drain_gap <= drain_gap + 3'd1;
      end

      if (out_fill) begin
        out_gap <= 3'd1;
      end else if (out_gap != SIDE_GAP) begin
        out_gap <= out_gap + 3'd1;
      end

      words_owed <= words_owed + {7'd0, drain_fill} - {7'd0, word_sent};

      if (word_sent) begin
        words_sent <= words_sent + 7'd1;
      end
      chunk_done <= word_sent & (words_sent == 7'd127);
    end
  end

  assign status_busy = sets_busy | drains_pending | (words_owed != 8'd0);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  logic [4:0]  since_a_row;
  logic [4:0]  since_mq_row;
  logic [4:0]  since_step [2];
  logic [2:0]  since_drain;
  logic [2:0]  since_swap_out;
  logic [10:0] chunk_steps;
  logic        gamma_fresh;
  logic        launched_a;
  logic        launched_mq;
  logic        launched_step;
  logic        launched_gamma;
  logic        launched_swap_out;

  assign launched_a        = bcast_valid & (bcast_ctrl[2:0] == DOP_A_ROW);
  assign launched_mq       = bcast_valid & (bcast_ctrl[2:0] == DOP_MQ_ROW);
  assign launched_step     = bcast_valid & bcast_ctrl[3];
  assign launched_gamma    = bcast_valid & (bcast_ctrl[2:0] == DOP_GAMMA_C);
  assign launched_swap_out = out_cmd_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_a_row    <= 5'd31;
      since_mq_row   <= 5'd31;
      since_step[0]  <= 5'd31;
      since_step[1]  <= 5'd31;
      since_drain    <= 3'd7;
      since_swap_out <= 3'd7;
      chunk_steps    <= 11'd0;
      gamma_fresh    <= 1'b0;
    end else begin
      since_a_row    <= launched_a ? 5'd1 : since_a_row + 5'(since_a_row != 5'd31);
      since_mq_row   <= launched_mq ? 5'd1 : since_mq_row + 5'(since_mq_row != 5'd31);
      since_drain    <= drain_issue ? 3'd1 : since_drain + 3'(since_drain != 3'd7);
      since_swap_out <= launched_swap_out ? 3'd1 : since_swap_out + 3'(since_swap_out != 3'd7);
      for (int set = 0; set < 2; set++) begin
        if (launched_step & (bcast_ctrl[4] == 1'(set))) begin
          since_step[set] <= 5'd1;
        end else if (since_step[set] != 5'd31) begin
          since_step[set] <= since_step[set] + 5'd1;
        end
      end
      if (launched_step) begin
        chunk_steps <= chunk_steps + 11'd1;
        gamma_fresh <= 1'b0;
      end
      if (launched_gamma) begin
        gamma_fresh <= 1'b1;
      end
    end
  end

  // Broadcast rules on the launch register
  v_col_no_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bcast_valid && bcast_ctrl[2:0] == DOP_V_COL |-> !bcast_ctrl[3]);
  drain_outside_rows : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    drain_issue |-> since_a_row > 5'd24 && since_mq_row > 5'd24);
  drain_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    drain_issue |-> since_drain >= 3'd4);
  swap_out_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    launched_swap_out |-> since_swap_out >= 3'd4);
  a_row_after_carry : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    launched_a |-> since_step[bcast_ctrl[4]] >= 5'd24);
  swap_out_after_carry : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    launched_swap_out |-> since_step[~bcast_ctrl[4]] >= 5'd24);
  gamma_between_chunks : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    launched_gamma |-> chunk_steps == 11'd0);
  gamma_before_steps : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    launched_step && chunk_steps == 11'd0 |-> gamma_fresh);
  swap_in_other_set : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_fill |-> cset == ~in_set);
  swap_out_other_set : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    out_fill |-> cset == ~out_set);

endmodule
