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
  output logic         read_slot,
  output logic         k_read,
  output logic [7:0]   k_read_addr,
  output logic         q_read,
  output logic [7:0]   q_read_addr,
  output logic         gram_read,
  output logic [5:0]   gram_read_addr,
  input  logic [255:0] gram_rdata,

  // Row scaler
  output logic         kd_select,
  output logic         kd_odd,
  output logic [3:0]   token,
  output logic         upper_half,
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

  // A split row scaler takes one more stage before the launch register, and
  // the Q and Gram reads move with it.
  localparam int    LAUNCH_STAGE = (BEAT_CYCLES == 1) ? 4 : 5;
  localparam int    Q_STAGE      = LAUNCH_STAGE - 3;
  localparam int    GRAM_STAGE   = LAUNCH_STAGE - 2;
  localparam plan_t PAIR_FIRST   = (BEAT_CYCLES == 1) ? PLAN_GAP : PLAN_STEP;
  localparam logic  GATHER_HALF  = BEAT_CYCLES != 1;

  plan_t       state;
  logic [11:0] count;
  logic [5:0]  pair;
  logic        gap;
  logic [4:0]  quiet;
  logic        beat_open;
  logic        compute_plan;
  beat_t       plan;
  beat_t       stage [1:LAUNCH_STAGE];
  beat_t       launch;
  beat_t       scaler_beat;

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
  logic [1:0]  set_slot_free;
  logic        chunk_sent;
  logic [1:0]  chunks_open;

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
  logic [255:0] bcast_data_n;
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
    .slot_free       (set_slot_free),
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
  // word in LOAD and the step in a key pair. Paced rows leave idle beats
  // between them, and paced steps free beats, the first two of which carry
  // the pair's KD_COL beats.
  assign chunk_start  = (state == PLAN_IDLE) & chunk_ready;
  assign chunk_end    = (state == PLAN_STEP) & beat_open & (count[4:0] == 5'd31) & (pair == 6'd63);
  assign cstep_write  = (state == PLAN_STEP) & beat_open;
  assign compute_plan = beat_open & ((state == PLAN_A) | (state == PLAN_T) | (state == PLAN_MQ) | (state == PLAN_STEP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PLAN_IDLE;
      count <= 12'd0;
      pair  <= 6'd0;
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
          if (beat_open) begin
            count <= count + 12'd1;
            if (count == 12'd4095) begin
              state <= PLAN_T;
            end
          end
        end
        PLAN_T: begin
          if (beat_open) begin
            count <= count + 12'd1;
            if (count[7:0] == 8'd255) begin
              state <= PLAN_MQ;
              count <= 12'd0;
            end
          end
        end
        PLAN_MQ: begin
          if (beat_open) begin
            count <= count + 12'd1;
            if (count[7:0] == 8'd255) begin
              state <= PAIR_FIRST;
              count <= 12'd0;
              pair  <= 6'd0;
            end
          end
        end
        PLAN_GAP: begin
          if (!(v_valid & ~gap)) begin
            state <= PLAN_KD;
          end
        end
        PLAN_KD: begin
          if (!(v_valid & ~gap)) begin
            state <= PLAN_STEP;
            count <= 12'd0;
          end
        end
        PLAN_STEP: begin
          if (beat_open) begin
            count <= count + 12'd1;
            if (count[4:0] == 5'd31) begin
              if (pair == 6'd63) begin
                state <= PLAN_IDLE;
              end else begin
                state <= PAIR_FIRST;
                pair  <= pair + 6'd1;
              end
            end
          end
        end
        default: begin
          state <= PLAN_IDLE;
        end
      endcase
    end
  end

  // Compute pacing
  if (BEAT_CYCLES == 1) begin : g_every_cycle
    assign beat_open = 1'b1;

    // At full width a V beat may stand before each KD_COL of a pair.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gap <= 1'b0;
      end else begin
        gap <= ((state == PLAN_GAP) | (state == PLAN_KD)) & v_valid & ~gap;
      end
    end
  end else begin : g_paced
    // Written for two cycles a beat: a compute beat is planned only when the
    // cycle before planned none.
    logic rested;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rested <= 1'b1;
      end else begin
        rested <= ~compute_plan;
      end
    end

    assign beat_open = rested;
    assign gap       = 1'b0;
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
  // Mq rows (pair 0) or during 16 C steps of the pair before. Paced pairs
  // gather in their last 16 steps, because the odd KD_COL then follows the
  // first step and still reads the gather registers.
  assign gather_now   = beat_open
                      & (((state == PLAN_MQ) & (count[7:4] == 4'd0))
                       | ((state == PLAN_STEP) & (count[4] == GATHER_HALF) & (pair != 6'd63)));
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
        if (beat_open) begin
          plan.dop     = DOP_A_ROW;
          plan.chunk   = 1'b1;
          plan.darg    = count;
          plan.qk_read = 1'b1;
          plan.qk_addr = {count[3:0], count[7:4]};
          plan.token   = count[3:0];
        end
      end
      PLAN_T: begin
        if (beat_open) begin
          plan.dop       = DOP_T_ROW;
          plan.chunk     = 1'b1;
          plan.darg      = {4'd0, count[7:0]};
          plan.gram_read = 1'b1;
          plan.gram_addr = {2'b01, count[3:0]};
        end
      end
      PLAN_MQ: begin
        if (beat_open) begin
          plan.dop       = DOP_MQ_ROW;
          plan.chunk     = 1'b1;
          plan.darg      = {4'd0, count[7:0]};
          plan.gram_read = 1'b1;
          plan.gram_addr = {2'b00, count[3:0]};
        end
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
        if (beat_open) begin
          plan.cstep = 1'b1;
          plan.chunk = 1'b1;
        end else if (count[4:1] == 4'd0) begin
          plan.dop       = DOP_KD_COL;
          plan.chunk     = 1'b1;
          plan.darg      = {5'd0, pair, count[0]};
          plan.kd_select = 1'b1;
          plan.kd_odd    = count[0];
        end else begin
          plan.free = 1'b1;
        end
      end
      default: begin
        plan.free = 1'b1;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Beat pipeline
  // --------------------------------------------------------------------------
  // K is read from stage 1 flops and Q and the Gram SRAM from the stages that
  // put their words in front of the scaler and the launch register in time.
  // Every read belongs to the running chunk, so its slot selects them all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 1; index <= LAUNCH_STAGE; index++) begin
        stage[index] <= '0;
      end
    end else begin
      stage[1] <= plan;
      for (int index = 2; index <= LAUNCH_STAGE; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign launch = stage[LAUNCH_STAGE];

  assign read_slot      = run_slot;
  assign k_read         = stage[1].qk_read;
  assign k_read_addr    = stage[1].qk_addr;
  assign q_read         = stage[Q_STAGE].dop == DOP_A_ROW;
  assign q_read_addr    = stage[Q_STAGE].qk_addr;
  assign gram_read      = stage[GRAM_STAGE].gram_read;
  assign gram_read_addr = stage[GRAM_STAGE].gram_addr;

  // The upper half of a split row (Q lanes or tokens 8 to 15) is scaled a
  // cycle after the lower half.
  assign upper_half   = (BEAT_CYCLES != 1) & ((stage[3].dop == DOP_A_ROW) | stage[3].kd_select);
  assign scaler_beat  = upper_half ? stage[3] : stage[2];
  assign kd_select    = scaler_beat.kd_select;
  assign kd_odd       = scaler_beat.kd_odd;
  assign token        = scaler_beat.token;
  assign gather_shift = stage[2].gather_shift;
  assign gather_lane  = stage[2].gather_lane;
  assign scale_load   = launch.scale_load;
  assign scale_index  = launch.scale_index;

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

  // V columns take the beats the planner left free and swap-in words also
  // ride on C steps. DRAIN and SWAP_OUT ride in the side field of any beat.
  // The beats between paced rows stay idle, because phase C alone has room
  // for a whole swap-in.
  assign v_fill     = launch.free & v_valid;
  assign in_fill    = (launch.free | launch.cstep) & ~v_fill & in_valid;
  assign drain_fill = drains_pending & launch.drain_window & drain_room & (drain_gap == SIDE_GAP);
  assign out_fill   = ~drain_fill & out_wanted & (out_gap == SIDE_GAP);
  assign v_take     = v_fill;
  assign in_take    = in_fill;
  assign v_complete = v_fill & (v_column == 7'd127);

  always_comb begin
    dop         = launch.dop;
    darg        = launch.darg;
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
  assign cset   = launch.chunk ? launch.set : (in_fill ? ~in_set : ~out_set);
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
      bcast_valid <= (dop != DOP_NONE) | launch.cstep | (sop != SOP_NONE);
      bcast_ctrl  <= {sslice, sop, darg, launch.slot, launch.zero & launch.chunk, cset, launch.cstep, dop};
    end
  end

  // The payload flops hold the complement, so their inverted outputs drive
  // the trunk directly.
  always_ff @(posedge clk) begin
    bcast_data_n <= ~launch_data;
  end

  assign bcast_data = ~bcast_data_n;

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
      if ((state == PLAN_MQ) & beat_open & (count[7:0] == 8'd255)) begin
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
      chunk_done <= chunk_sent;
    end
  end

  assign status_busy = sets_busy | drains_pending | (words_owed != 8'd0);

  // --------------------------------------------------------------------------
  // Open chunks
  // --------------------------------------------------------------------------
  // A slot frees at the end of its chunk's phase C, which can come while the
  // last words of the chunk before still wait at the output. Headers are
  // therefore also held while three chunks lie between their header and
  // their last output word.
  assign chunk_sent = word_sent & (words_sent == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunks_open <= 2'd0;
    end else begin
      chunks_open <= chunks_open + {1'b0, header_valid} - {1'b0, chunk_sent};
    end
  end

  assign slot_free = set_slot_free & {2{chunks_open != 2'd3}};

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
  logic [1:0]  since_compute;
  logic [4:0]  since_t_row;
  logic        rows_open;
  logic [5:0]  pair_steps;
  logic        odd_loaded;
  logic        launched_a;
  logic        launched_t;
  logic        launched_mq;
  logic        launched_step;
  logic        launched_gamma;
  logic        launched_swap_out;
  logic        launched_compute;
  logic        launched_v;
  logic        launched_kd;

  assign launched_a        = bcast_valid & (bcast_ctrl[2:0] == DOP_A_ROW);
  assign launched_t        = bcast_valid & (bcast_ctrl[2:0] == DOP_T_ROW);
  assign launched_mq       = bcast_valid & (bcast_ctrl[2:0] == DOP_MQ_ROW);
  assign launched_step     = bcast_valid & bcast_ctrl[3];
  assign launched_gamma    = bcast_valid & (bcast_ctrl[2:0] == DOP_GAMMA_C);
  assign launched_swap_out = out_cmd_take;
  assign launched_compute  = launched_a | launched_t | launched_mq | launched_step;
  assign launched_v        = bcast_valid & (bcast_ctrl[2:0] == DOP_V_COL);
  assign launched_kd       = bcast_valid & (bcast_ctrl[2:0] == DOP_KD_COL);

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
      since_compute  <= 2'd3;
      since_t_row    <= 5'd31;
      rows_open      <= 1'b0;
      pair_steps     <= 6'd0;
      odd_loaded     <= 1'b0;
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

      since_compute <= launched_compute ? 2'd1 : since_compute + 2'(since_compute != 2'd3);
      since_t_row   <= launched_t ? 5'd1 : since_t_row + 5'(since_t_row != 5'd31);
      if (launched_a) begin
        rows_open <= 1'b1;
      end else if (launched_t & (bcast_ctrl[14:7] == 8'd255)) begin
        rows_open <= 1'b0;
      end
      if (launched_kd & ~bcast_ctrl[7]) begin
        pair_steps <= 6'd0;
        odd_loaded <= 1'b0;
      end else if (launched_step) begin
        pair_steps <= pair_steps + 6'd1;
      end
      if (launched_kd & bcast_ctrl[7]) begin
        odd_loaded <= 1'b1;
      end
    end
  end

  three_chunks_open : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    chunks_open == 2'd3 |-> !header_valid);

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
  compute_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    launched_compute |-> int'(since_compute) >= BEAT_CYCLES);
  v_col_outside_rows : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    launched_v |-> !rows_open && since_t_row > 5'd24);
  kd_even_after_pair : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    launched_kd && !bcast_ctrl[7] |-> pair_steps == 6'd0 || pair_steps == 6'd32);
  kd_odd_before_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    launched_step && pair_steps[0] |-> odd_loaded && pair_steps < 6'd32);

  // Scaler passes of a split row never overlap
  scaler_halves_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    upper_half |-> !(stage[2].dop == DOP_A_ROW || stage[2].kd_select));

endmodule
