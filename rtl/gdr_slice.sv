// ============================================================================
// gdr_slice.sv : hardened value-column slice of the engine
// ============================================================================
module gdr_slice
  import gdr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            slice_id,
  input  logic                  bcast_valid,
  input  logic [CTRL_BITS-1:0]  bcast_ctrl,
  input  logic [BEAT_BITS-1:0]  bcast_data,
  output logic                  result_valid,
  output logic [PIECE_BITS-1:0] result_data,
  output logic                  swap_valid,
  output logic [PIECE_BITS-1:0] swap_data,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // ----------------------------------------------------------------------------
  // Pipeline stages
  // ----------------------------------------------------------------------------
  // Stage n is the nth cycle after the beat is in the port registers. A beat
  // of two cycles reaches its halves one cycle later, when the sums of its
  // second cycle are in.
  localparam int TREE_LEVELS        = $clog2(TOKENS);
  localparam int OPERAND_STAGE      = 4;
  localparam int HALF_STAGE         = OPERAND_STAGE + BF16_PRODUCT_LATENCY + (TREE_LEVELS - 1) * FP32_ADD_LATENCY + BEAT_CYCLES - 1;
  localparam int DOT_STAGE          = HALF_STAGE + FP32_ADD_LATENCY;
  localparam int POST_STAGE         = DOT_STAGE + FP32_ADD_LATENCY;
  localparam int WORD_READ_STAGE    = DOT_STAGE - FP32_MUL_LATENCY - 4;
  localparam int PARTIAL_READ_STAGE = DOT_STAGE - 4;
  localparam int ACTIVE_CYCLES      = POST_STAGE + 4;

  localparam logic [1:0] OP_A  = 2'd0;
  localparam logic [1:0] OP_T  = 2'd1;
  localparam logic [1:0] OP_MQ = 2'd2;
  localparam logic [1:0] OP_C  = 2'd3;

  typedef struct packed {
    logic [1:0] op;
    logic [3:0] token;
    logic [3:0] column;
    logic       first;       // key block 0
    logic       last;        // key block 15
    logic       slot;
    logic       set;
    logic       zero;
    logic       odd;         // key k + 1 of the pair
    logic [5:0] pair;        // k / 2
    logic       fetch;       // state or partial word read
    logic       tile_fetch;  // value tile read
  } beat_t;

  assign scan_out = 4'd0;

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------
  // No reset here: the top drives bcast_valid low for as long as rst_n is
  // low, and both arrive in the same cycle.
  logic                 rst_q;
  logic [2:0]           slice_q;
  logic                 valid_q;
  logic [CTRL_BITS-1:0] ctrl_q;
  logic [BEAT_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    rst_q   <= rst_n;
    slice_q <= slice_id;
    valid_q <= bcast_valid;
    ctrl_q  <= bcast_ctrl;
    data_q  <= bcast_data;
  end

  // ----------------------------------------------------------------------------
  // Broadcast decode
  // ----------------------------------------------------------------------------
  data_op_t    dop;
  side_op_t    sop;
  logic [2:0]  sslice;
  logic [11:0] darg;
  logic        cset;
  logic        zero;
  logic        slot;

  assign dop    = data_op_t'(ctrl_q[CTRL_DOP_LSB +: 3]);
  assign sop    = side_op_t'(ctrl_q[CTRL_SOP_LSB +: 2]);
  assign sslice = ctrl_q[CTRL_SSLICE_LSB +: 3];
  assign darg   = ctrl_q[CTRL_DARG_LSB +: 12];
  assign cset   = ctrl_q[CTRL_CSET];
  assign zero   = ctrl_q[CTRL_ZERO];
  assign slot   = ctrl_q[CTRL_SLOT];

  logic a_row;
  logic t_row;
  logic mq_row;
  logic kd_col;
  logic gamma_c;
  logic v_col;
  logic swap_in;
  logic c_step;
  logic drain;
  logic swap_out;
  logic compute;

  assign a_row    = valid_q & (dop == DOP_A_ROW);
  assign t_row    = valid_q & (dop == DOP_T_ROW);
  assign mq_row   = valid_q & (dop == DOP_MQ_ROW);
  assign kd_col   = valid_q & (dop == DOP_KD_COL);
  assign gamma_c  = valid_q & (dop == DOP_GAMMA_C);
  assign v_col    = valid_q & (dop == DOP_V_COL) & (darg[11:9] == slice_q);
  assign swap_in  = valid_q & (dop == DOP_SWAP_IN) & (darg[11] == slice_q[2]);
  assign c_step   = valid_q & ctrl_q[CTRL_CSTEP];
  assign drain    = valid_q & (sop == SOP_DRAIN) & (sslice == slice_q);
  assign swap_out = valid_q & (sop == SOP_SWAP_OUT) & (sslice[2] == slice_q[2]);
  assign compute  = a_row | t_row | mq_row | c_step;

  // ----------------------------------------------------------------------------
  // Phase C step count
  // ----------------------------------------------------------------------------
  // A KD_COL with even k restarts the count, also for a step in its own beat.
  logic       restart;
  logic [4:0] step_count;
  logic [4:0] step;
  logic [5:0] pair_q;
  logic [5:0] pair;

  assign restart = kd_col & !darg[0];
  assign step    = restart ? 5'd0 : step_count;
  assign pair    = restart ? darg[6:1] : pair_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      step_count <= 5'd0;
      pair_q     <= 6'd0;
    end else begin
      if (c_step) begin
        step_count <= step + 5'd1;
      end else if (restart) begin
        step_count <= 5'd0;
      end
      if (restart) begin
        pair_q <= darg[6:1];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Operand holds
  // ----------------------------------------------------------------------------
  // Each SRAM word read as an operand stays in its capture register until the
  // next read, so that rows of one column or key block read it only once and
  // leave the tile free for the column writes.
  logic       block_tag_valid;
  logic       block_tag_set;
  logic [7:0] block_tag_address;
  logic [7:0] block_address;
  logic       block_fetch;

  assign block_address = {darg[7:4], darg[11:8]};
  assign block_fetch   = a_row & !zero & !(block_tag_valid & (block_tag_set == cset) & (block_tag_address == block_address));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      block_tag_valid <= 1'b0;
    end else if (block_fetch) begin
      block_tag_valid <= 1'b1;
    end else if (c_step | swap_in) begin
      block_tag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_fetch) begin
      block_tag_set     <= cset;
      block_tag_address <= block_address;
    end
  end

  logic       tile_tag_valid;
  logic [5:0] tile_tag_word;
  logic [5:0] tile_word;
  logic       tile_need;
  logic       tile_fetch;
  logic [5:0] v_col_word;
  logic       value_late_valid;
  logic [5:0] value_late_word;

  always_comb begin
    if (a_row) begin
      tile_word = {1'b0, slot, darg[11:8]};
    end else if (t_row) begin
      tile_word = {1'b0, slot, darg[7:4]};
    end else if (mq_row) begin
      tile_word = {2'b10, darg[7:4]};
    end else begin
      tile_word = {2'b10, step[4:1]};
    end
  end

  assign tile_need  = (a_row & (darg[7:4] == 4'd0)) | t_row | mq_row | c_step;
  assign tile_fetch = tile_need & !(tile_tag_valid & (tile_tag_word == tile_word));
  assign v_col_word = {1'b0, darg[4], darg[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tile_tag_valid <= 1'b0;
    end else if (tile_fetch) begin
      tile_tag_valid <= 1'b1;
    end else if ((v_col & (v_col_word == tile_tag_word)) | (value_late_valid & (value_late_word == tile_tag_word))) begin
      tile_tag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_fetch) begin
      tile_tag_word <= tile_word;
    end
  end

  logic       partial_tag_valid;
  logic [5:0] partial_tag_word;
  logic [5:0] partial_word;
  logic       partial_fetch;
  logic       partial_late_valid;
  logic [5:0] partial_late_word;

  assign partial_word  = {1'b0, darg[7:4], darg[3]};
  assign partial_fetch = mq_row & !(partial_tag_valid & (partial_tag_word == partial_word));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      partial_tag_valid <= 1'b0;
    end else if (partial_fetch) begin
      partial_tag_valid <= 1'b1;
    end else if (drain | (partial_late_valid & (partial_late_word == partial_tag_word))) begin
      partial_tag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_fetch) begin
      partial_tag_word <= partial_word;
    end
  end

  // ----------------------------------------------------------------------------
  // Compute clock
  // ----------------------------------------------------------------------------
  logic [4:0] active_count;
  logic       compute_enable;
  logic       compute_clk;

  assign compute_enable = compute | (active_count != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      active_count <= 5'd0;
    end else if (compute) begin
      active_count <= 5'(ACTIVE_CYCLES);
    end else if (active_count != 5'd0) begin
      active_count <= active_count - 5'd1;
    end
  end

  gdr_clock_gate u_compute_gate (
    .clk          (clk),
    .enable       (compute_enable),
    .reset_active (!rst_q),
    .scan_en      (scan_en),
    .gated_clk    (compute_clk)
  );

  // ----------------------------------------------------------------------------
  // Beat pipeline
  // ----------------------------------------------------------------------------
  beat_t beat;
  beat_t stage [1:POST_STAGE];
  logic  live  [1:POST_STAGE];

  always_comb begin
    beat.op         = c_step ? OP_C : t_row ? OP_T : mq_row ? OP_MQ : OP_A;
    beat.token      = darg[3:0];
    beat.column     = a_row ? darg[11:8] : c_step ? step[4:1] : darg[7:4];
    beat.first      = darg[7:4] == 4'd0;
    beat.last       = darg[7:4] == 4'd15;
    beat.slot       = slot;
    beat.set        = cset;
    beat.zero       = zero;
    beat.odd        = step[0];
    beat.pair       = pair;
    beat.fetch      = c_step ? !step[0] & !zero : mq_row ? partial_fetch : block_fetch;
    beat.tile_fetch = tile_fetch;
  end

  always_ff @(posedge compute_clk) begin
    if (!rst_q) begin
      for (int n = 1; n <= POST_STAGE; n++) begin
        live[n] <= 1'b0;
      end
    end else begin
      live[1] <= compute;
      for (int n = 2; n <= POST_STAGE; n++) begin
        live[n] <= live[n-1];
      end
    end
  end

  always_ff @(posedge compute_clk) begin
    stage[1] <= beat;
    for (int n = 2; n <= POST_STAGE; n++) begin
      stage[n] <= stage[n-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Operand columns
  // ----------------------------------------------------------------------------
  logic [BEAT_BITS-1:0] key_even;
  logic [BEAT_BITS-1:0] key_odd;
  logic [31:0]          gamma_next;
  logic [31:0]          gamma_step;

  gdr_slice_hold #(
    .WIDTH (BEAT_BITS)
  ) u_key_even (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (kd_col & !darg[0]),
    .d       (data_q),
    .q       (key_even)
  );

  gdr_slice_hold #(
    .WIDTH (BEAT_BITS)
  ) u_key_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (kd_col & darg[0]),
    .d       (data_q),
    .q       (key_odd)
  );

  gdr_slice_hold #(
    .WIDTH (32)
  ) u_gamma_next (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (gamma_c),
    .d       (data_q[31:0]),
    .q       (gamma_next)
  );

  // Every step takes a copy of gamma_C, because the next chunk's GAMMA_C may
  // follow the last step while that step is still in the pipeline.
  gdr_slice_hold #(
    .WIDTH (32)
  ) u_gamma_step (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (c_step),
    .d       (gamma_next),
    .q       (gamma_step)
  );

  // ----------------------------------------------------------------------------
  // Row operand delay
  // ----------------------------------------------------------------------------
  logic [BEAT_BITS-1:0] key_column;
  logic [BEAT_BITS-1:0] row_delay [OPERAND_STAGE-1];

  always_comb begin
    if (step[0]) begin
      key_column = (kd_col & darg[0]) ? data_q : key_odd;
    end else begin
      key_column = restart ? data_q : key_even;
    end
  end

  always_ff @(posedge compute_clk) begin
    row_delay[0] <= c_step ? key_column : data_q;
    for (int n = 1; n < OPERAND_STAGE - 1; n++) begin
      row_delay[n] <= row_delay[n-1];
    end
  end

  // ----------------------------------------------------------------------------
  // State and tile banks
  // ----------------------------------------------------------------------------
  logic [3:0]   drain_count;
  logic [7:0]   swap_count;
  logic [1:0]   drain_stage;
  logic [1:0]   swap_stage;
  logic [255:0] block_data;
  logic [63:0]  word_data;
  logic [255:0] swap_word;
  logic         word_write_valid;
  logic [31:0]  post_sum;
  logic [31:0]  low_hold;

  assign word_write_valid = live[POST_STAGE] & (stage[POST_STAGE].op == OP_C) & stage[POST_STAGE].odd;

  gdr_state_bank u_state_bank (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .block_read_valid   (block_fetch),
    .block_read_set     (cset),
    .block_read_address (block_address),
    .block_data         (block_data),
    .word_read_valid    (live[WORD_READ_STAGE] & (stage[WORD_READ_STAGE].op == OP_C) & stage[WORD_READ_STAGE].fetch),
    .word_read_set      (stage[WORD_READ_STAGE].set),
    .word_read_sram     (stage[WORD_READ_STAGE].pair[1:0]),
    .word_read_address  ({stage[WORD_READ_STAGE].pair[5:2], stage[WORD_READ_STAGE].column}),
    .word_data          (word_data),
    .word_write_valid   (word_write_valid),
    .word_write_set     (stage[POST_STAGE].set),
    .word_write_sram    (stage[POST_STAGE].pair[1:0]),
    .word_write_address ({stage[POST_STAGE].pair[5:2], stage[POST_STAGE].column}),
    .word_write_data    ({post_sum, low_hold}),
    .swap_read_valid    (swap_out),
    .swap_read_set      (!cset),
    .swap_read_address  (swap_count),
    .swap_data          (swap_word),
    .swap_write_valid   (swap_in),
    .swap_write_set     (!cset),
    .swap_write_sram    (darg[10:9]),
    .swap_write_address (darg[7:0]),
    .swap_write_data    (data_q[64*slice_q[1:0] +: 64])
  );

  logic [255:0] value_rdata;
  logic [255:0] partial_rdata;
  logic [255:0] value_late_data;
  logic [255:0] partial_late_data;
  logic         value_pending;
  logic         partial_read_valid;
  logic [5:0]   partial_read_word;

  beat_t partial_read_beat;

  assign partial_read_beat  = stage[PARTIAL_READ_STAGE];
  assign partial_read_valid = drain | (live[PARTIAL_READ_STAGE] & (partial_read_beat.op == OP_MQ) & partial_read_beat.fetch);
  assign partial_read_word  = drain ? {2'b10, drain_count} : {1'b0, partial_read_beat.column, partial_read_beat.token[3]};

  gdr_tile_bank u_tile_bank (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .value_access_valid (tile_fetch | v_col),
    .value_access_write (v_col),
    .value_access_word  (v_col ? v_col_word : tile_word),
    .value_access_data  (data_q),
    .value_late_valid   (value_late_valid),
    .value_late_word    (value_late_word),
    .value_late_data    (value_late_data),
    .value_rdata        (value_rdata),
    .value_pending      (value_pending),
    .partial_read_valid (partial_read_valid),
    .partial_read_word  (partial_read_word),
    .partial_late_valid (partial_late_valid),
    .partial_late_word  (partial_late_word),
    .partial_late_data  (partial_late_data),
    .partial_rdata      (partial_rdata)
  );

  // ----------------------------------------------------------------------------
  // Read captures
  // ----------------------------------------------------------------------------
  logic [255:0] state_block;
  logic [255:0] tile_read;
  logic [63:0]  state_word;
  logic [255:0] partial_read;

  gdr_slice_hold #(
    .WIDTH (256)
  ) u_state_block (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (live[2] & (stage[2].op == OP_A) & stage[2].fetch),
    .d       (block_data),
    .q       (state_block)
  );

  gdr_slice_hold #(
    .WIDTH (256)
  ) u_tile_read (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (live[2] & stage[2].tile_fetch),
    .d       (value_rdata),
    .q       (tile_read)
  );

  gdr_slice_hold #(
    .WIDTH (64)
  ) u_state_word (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (live[WORD_READ_STAGE+2] & (stage[WORD_READ_STAGE+2].op == OP_C) & stage[WORD_READ_STAGE+2].fetch),
    .d       (word_data),
    .q       (state_word)
  );

  // DRAIN and phase B2 share the partial capture, because the DRAIN rules
  // keep them apart.
  gdr_slice_hold #(
    .WIDTH (256)
  ) u_partial_read (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (drain_stage[1] | (live[PARTIAL_READ_STAGE+2] & (stage[PARTIAL_READ_STAGE+2].op == OP_MQ) & stage[PARTIAL_READ_STAGE+2].fetch)),
    .d       (partial_rdata),
    .q       (partial_read)
  );

  // ----------------------------------------------------------------------------
  // Array operands
  // ----------------------------------------------------------------------------
  logic [127:0]            block_rounded;
  logic [16*DOT_WIDTH-1:0] x;
  logic [16*DOT_WIDTH-1:0] y;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_block_round
    gdr_bf16_round u_round (
      .value   (state_block[32*lane +: 32]),
      .rounded (block_rounded[16*lane +: 16])
    );
  end

  // In phase A the held key block feeds both halves of the array.
  if (BEAT_CYCLES == 1) begin : gen_whole_operands
    always_ff @(posedge compute_clk) begin
      x <= row_delay[OPERAND_STAGE-2];
      if (stage[OPERAND_STAGE-1].op != OP_A) begin
        y <= tile_read;
      end else if (stage[OPERAND_STAGE-1].zero) begin
        y <= '0;
      end else begin
        y <= {block_rounded, block_rounded};
      end
    end
  end else begin : gen_split_operands
    // Lanes 0-3 and 8-11 go in first, lanes 4-7 and 12-15 a cycle later. The
    // tile and key block captures still hold the beat's words then, because
    // the next compute beat loads them two cycles later at the earliest.
    logic         first;
    beat_t        operand_beat;
    logic [127:0] row_second;

    assign first        = live[OPERAND_STAGE-1];
    assign operand_beat = first ? stage[OPERAND_STAGE-1] : stage[OPERAND_STAGE];

    always_ff @(posedge compute_clk) begin
      row_second <= {row_delay[OPERAND_STAGE-2][255:192], row_delay[OPERAND_STAGE-2][127:64]};
      if (first) begin
        x <= {row_delay[OPERAND_STAGE-2][191:128], row_delay[OPERAND_STAGE-2][63:0]};
      end else begin
        x <= row_second;
      end
      if (operand_beat.op != OP_A) begin
        if (first) begin
          y <= {tile_read[191:128], tile_read[63:0]};
        end else begin
          y <= {tile_read[255:192], tile_read[127:64]};
        end
      end else if (operand_beat.zero) begin
        y <= '0;
      end else if (first) begin
        y <= {block_rounded[63:0], block_rounded[63:0]};
      end else begin
        y <= {block_rounded[127:64], block_rounded[127:64]};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Dot-product array and accumulators
  // ----------------------------------------------------------------------------
  beat_t        accumulator_beat;
  beat_t        half_beat;
  beat_t        dot_beat;
  beat_t        post_beat;
  logic [31:0]  accumulator;
  logic [31:0]  difference_value;
  logic [31:0]  partial_value;
  logic [511:0] partial_column;
  logic [31:0]  half0;
  logic [31:0]  half1;
  logic [31:0]  level_sum;

  assign accumulator_beat = stage[HALF_STAGE-1];
  assign half_beat        = stage[HALF_STAGE];
  assign dot_beat         = stage[DOT_STAGE];
  assign post_beat        = stage[POST_STAGE];

  always_ff @(posedge compute_clk) begin
    if (accumulator_beat.first) begin
      accumulator <= {tile_read[16*accumulator_beat.token +: 16], 16'd0};
    end else begin
      accumulator <= difference_value;
    end
  end

  gdr_dot_array u_dot_array (
    .clk         (compute_clk),
    .x           (x),
    .y           (y),
    .accumulate  (half_beat.op == OP_A),
    .accumulator (accumulator),
    .half0       (half0),
    .half1       (half1),
    .sum         (level_sum)
  );

  gdr_accumulator_file u_accumulator_file (
    .clk                    (clk),
    .scan_en                (scan_en),
    .difference_write       (live[DOT_STAGE] & (dot_beat.op == OP_A)),
    .difference_write_token (dot_beat.token),
    .difference_write_value (level_sum),
    .difference_read_token  (accumulator_beat.token),
    .difference_read_value  (difference_value),
    .partial_write          (live[POST_STAGE] & (post_beat.op == OP_A)),
    .partial_write_token    (post_beat.token),
    .partial_write_value    (post_sum),
    .partial_read_token     (stage[DOT_STAGE-1].token),
    .partial_read_value     (partial_value),
    .partial_column         (partial_column)
  );

  // ----------------------------------------------------------------------------
  // Carried state and post adder
  // ----------------------------------------------------------------------------
  beat_t       multiply_beat;
  logic [31:0] state_value;
  logic [31:0] product;
  logic [31:0] half1_delay [FP32_ADD_LATENCY];
  logic [31:0] addend;
  logic [31:0] post_a;
  logic [31:0] post_b;

  assign multiply_beat = stage[WORD_READ_STAGE+3];

  always_ff @(posedge compute_clk) begin
    if (multiply_beat.zero) begin
      state_value <= 32'd0;
    end else if (multiply_beat.odd) begin
      state_value <= state_word[63:32];
    end else begin
      state_value <= state_word[31:0];
    end
  end

  gdr_fp32_mul u_gamma_mul (
    .clk     (compute_clk),
    .a       (gamma_step),
    .b       (state_value),
    .product (product)
  );

  // Phase A adds half1 three cycles late, so that it shares the post adder
  // slot of phases B2 and C.
  always_ff @(posedge compute_clk) begin
    half1_delay[0] <= half1;
    for (int n = 1; n < FP32_ADD_LATENCY; n++) begin
      half1_delay[n] <= half1_delay[n-1];
    end
  end

  always_ff @(posedge compute_clk) begin
    if (stage[DOT_STAGE-1].op == OP_MQ) begin
      addend <= partial_read[32*stage[DOT_STAGE-1].token[2:0] +: 32];
    end else if (stage[DOT_STAGE-1].first) begin
      addend <= 32'd0;
    end else begin
      addend <= partial_value;
    end
  end

  assign post_a = (dot_beat.op == OP_C) ? product : addend;
  assign post_b = (dot_beat.op == OP_A) ? half1_delay[FP32_ADD_LATENCY-1] : level_sum;

  gdr_fp32_add u_post_add (
    .clk (compute_clk),
    .a   (post_a),
    .b   (post_b),
    .sum (post_sum)
  );

  gdr_slice_hold #(
    .WIDTH (32)
  ) u_low_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (live[POST_STAGE] & (post_beat.op == OP_C) & !post_beat.odd),
    .d       (post_sum),
    .q       (low_hold)
  );

  // ----------------------------------------------------------------------------
  // Column gather and late writes
  // ----------------------------------------------------------------------------
  logic [15:0]  dot_rounded;
  logic [15:0]  post_rounded;
  logic [239:0] gather;
  logic         dot_column;
  logic         post_column;
  logic         partial_end;
  logic         partial_second;
  logic [3:0]   partial_second_column;

  gdr_bf16_round u_dot_round (
    .value   (level_sum),
    .rounded (dot_rounded)
  );

  gdr_bf16_round u_post_round (
    .value   (post_sum),
    .rounded (post_rounded)
  );

  assign dot_column  = live[DOT_STAGE] & (((dot_beat.op == OP_A) & dot_beat.last) | (dot_beat.op == OP_T));
  assign post_column = live[POST_STAGE] & (post_beat.op == OP_MQ);
  assign partial_end = live[POST_STAGE] & (post_beat.op == OP_A) & post_beat.last & (post_beat.token == 4'd15);

  for (genvar token = 0; token < TOKENS - 1; token++) begin : gen_gather
    logic from_dot;
    logic from_post;

    assign from_dot  = dot_column & (dot_beat.token == 4'(token));
    assign from_post = post_column & (post_beat.token == 4'(token));

    gdr_slice_hold #(
      .WIDTH (16)
    ) u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (from_dot | from_post),
      .d       (from_dot ? dot_rounded : post_rounded),
      .q       (gather[16*token +: 16])
    );
  end

  // D goes over the V column that it was formed from, V_new to words 32 to 47.
  assign value_late_valid = dot_column & (dot_beat.token == 4'd15);
  assign value_late_word  = (dot_beat.op == OP_A) ? {1'b0, dot_beat.slot, dot_beat.column} : {2'b10, dot_beat.column};
  assign value_late_data  = {dot_rounded, gather};

  // P_Q leaves in two words after the column's last A row, O as one word.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      partial_second <= 1'b0;
    end else begin
      partial_second <= partial_end;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_end) begin
      partial_second_column <= post_beat.column;
    end
  end

  always_comb begin
    partial_late_valid = partial_end | partial_second | (post_column & (post_beat.token == 4'd15));
    if (partial_second) begin
      partial_late_word = {1'b0, partial_second_column, 1'b1};
      partial_late_data = partial_column[511:256];
    end else if (partial_end) begin
      partial_late_word = {1'b0, post_beat.column, 1'b0};
      partial_late_data = partial_column[255:0];
    end else begin
      partial_late_word = {2'b10, post_beat.column};
      partial_late_data = {post_rounded, gather};
    end
  end

  // ----------------------------------------------------------------------------
  // Drain and swap-out
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drain_count <= 4'd0;
      swap_count  <= 8'd0;
      drain_stage <= 2'd0;
      swap_stage  <= 2'd0;
    end else begin
      drain_count <= drain_count + 4'(drain);
      swap_count  <= swap_count + 8'(swap_out);
      drain_stage <= {drain_stage[0], drain};
      swap_stage  <= {swap_stage[0], swap_out};
    end
  end

  gdr_slice_serializer u_result_serializer (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .load        (drain_stage[1]),
    .first_piece (partial_rdata[63:0]),
    .held_pieces (partial_read[255:64]),
    .valid       (result_valid),
    .data        (result_data)
  );

  logic [191:0] swap_hold;

  gdr_slice_hold #(
    .WIDTH (192)
  ) u_swap_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (swap_stage[1]),
    .d       (swap_word[255:64]),
    .q       (swap_hold)
  );

  gdr_slice_serializer u_swap_serializer (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .load        (swap_stage[1]),
    .first_piece (swap_word[63:0]),
    .held_pieces (swap_hold),
    .valid       (swap_valid),
    .data        (swap_data)
  );

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  logic carry_hazard;

  always_comb begin
    carry_hazard = 1'b0;
    for (int n = 1; n <= POST_STAGE; n++) begin
      if (live[n] && stage[n].op == OP_C && stage[n].set == cset && {stage[n].pair[5:2], stage[n].column} == block_address) begin
        carry_hazard = 1'b1;
      end
    end
  end

  gdr_slice_checks u_checks (
    .clk               (clk),
    .rst_n             (rst_q),
    .slice_id          (slice_q),
    .valid             (valid_q),
    .ctrl              (ctrl_q),
    .swap_count        (swap_count),
    .block_fetch       (block_fetch),
    .carry_hazard      (carry_hazard),
    .tile_fetch        (tile_fetch),
    .tile_word         (tile_word),
    .value_late_valid  (value_late_valid),
    .value_late_word   (value_late_word),
    .value_pending     (value_pending),
    .column_from_dot   (dot_column),
    .column_from_post  (post_column),
    .partial_clash     ((partial_end | partial_second) & post_column & (post_beat.token == 4'd15)),
    .partial_beat_read (live[PARTIAL_READ_STAGE] & (partial_read_beat.op == OP_MQ) & partial_read_beat.fetch)
  );

endmodule
