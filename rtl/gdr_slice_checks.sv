// ============================================================================
// gdr_slice_checks.sv : broadcast rules and slice hazard assertions
// ============================================================================
module gdr_slice_checks
  import gdr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           slice_id,
  input  logic                 valid,
  input  logic [CTRL_BITS-1:0] ctrl,
  input  logic [7:0]           swap_count,
  input  logic                 block_fetch,
  input  logic                 carry_hazard,
  input  logic                 tile_fetch,
  input  logic [5:0]           tile_word,
  input  logic                 value_late_valid,
  input  logic [5:0]           value_late_word,
  input  logic                 value_pending,
  input  logic                 column_from_dot,
  input  logic                 column_from_post,
  input  logic                 partial_clash,
  input  logic                 partial_beat_read
);

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------
  data_op_t    dop;
  side_op_t    sop;
  logic [11:0] darg;
  logic        cset;
  logic        c_step;
  logic        a_row;
  logic        t_row;
  logic        mq_row;
  logic        v_col;
  logic        swap_in;
  logic        drain_any;
  logic        drain;
  logic        swap_out;
  logic        compute;

  assign dop       = data_op_t'(ctrl[CTRL_DOP_LSB +: 3]);
  assign sop       = side_op_t'(ctrl[CTRL_SOP_LSB +: 2]);
  assign darg      = ctrl[CTRL_DARG_LSB +: 12];
  assign cset      = ctrl[CTRL_CSET];
  assign c_step    = valid & ctrl[CTRL_CSTEP];
  assign a_row     = valid & (dop == DOP_A_ROW);
  assign t_row     = valid & (dop == DOP_T_ROW);
  assign mq_row    = valid & (dop == DOP_MQ_ROW);
  assign v_col     = valid & (dop == DOP_V_COL);
  assign swap_in   = valid & (dop == DOP_SWAP_IN) & (darg[11] == slice_id[2]);
  assign drain_any = valid & (sop == SOP_DRAIN);
  assign drain     = drain_any & (ctrl[CTRL_SSLICE_LSB +: 3] == slice_id);
  assign swap_out  = valid & (sop == SOP_SWAP_OUT) & (ctrl[CTRL_SSLICE_LSB + 2] == slice_id[2]);
  assign compute   = a_row | t_row | mq_row | c_step;

  // ----------------------------------------------------------------------------
  // Bookkeeping
  // ----------------------------------------------------------------------------
  logic [4:0]  since_step [2];
  logic [1:0]  dirty;
  logic        swap_set;
  logic [11:0] next_a_row;
  logic [7:0]  next_t_row;
  logic [7:0]  next_mq_row;
  logic        a_open;
  logic        mq_open;
  logic        t_open;
  logic [4:0]  since_t_row;
  logic [4:0]  since_a_row;
  logic [4:0]  since_mq_row;
  logic [1:0]  since_drain;
  logic [1:0]  since_swap_out;
  logic        drain_seen;
  logic        swap_out_seen;
  logic [10:0] chunk_steps;
  logic        gamma_fresh;
  logic [5:0]  late_word;
  logic [1:0]  since_compute;

  // The counters read this value SLICE_LATENCY cycles after their beat.
  localparam logic [4:0] LANDED = 5'(SLICE_LATENCY - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_step     <= '{5'd31, 5'd31};
      dirty          <= 2'b00;
      next_a_row     <= 12'd0;
      next_t_row     <= 8'd0;
      next_mq_row    <= 8'd0;
      a_open         <= 1'b0;
      mq_open        <= 1'b0;
      t_open         <= 1'b0;
      since_t_row    <= 5'd31;
      since_a_row    <= 5'd31;
      since_mq_row   <= 5'd31;
      since_drain    <= 2'd3;
      since_swap_out <= 2'd3;
      since_compute  <= 2'd3;
      drain_seen     <= 1'b0;
      swap_out_seen  <= 1'b0;
      chunk_steps    <= 11'd0;
      gamma_fresh    <= 1'b0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (c_step && cset == 1'(set)) begin
          since_step[set] <= 5'd0;
          dirty[set]      <= 1'b1;
        end else if (since_step[set] != 5'd31) begin
          since_step[set] <= since_step[set] + 5'd1;
        end
      end
      if (swap_out && swap_count == 8'd255) begin
        dirty[!cset] <= 1'b0;
      end
      if (swap_out && swap_count == 8'd0) begin
        swap_set <= !cset;
      end

      if (a_row) begin
        next_a_row <= darg + 12'd1;
        a_open     <= darg != 12'hfff;
      end
      if (t_row) begin
        next_t_row <= darg[7:0] + 8'd1;
        t_open     <= darg[7:0] != 8'hff;
      end
      if (mq_row) begin
        next_mq_row <= darg[7:0] + 8'd1;
        mq_open     <= darg[7:0] != 8'hff;
      end
      since_a_row    <= a_row ? 5'd0 : since_a_row + 5'(since_a_row != 5'd31);
      since_mq_row   <= mq_row ? 5'd0 : since_mq_row + 5'(since_mq_row != 5'd31);
      since_t_row    <= t_row ? 5'd0 : since_t_row + 5'(since_t_row != 5'd31);
      since_drain    <= drain ? 2'd0 : since_drain + 2'(since_drain != 2'd3);
      since_swap_out <= swap_out ? 2'd0 : since_swap_out + 2'(since_swap_out != 2'd3);
      since_compute  <= compute ? 2'd0 : since_compute + 2'(since_compute != 2'd3);
      drain_seen     <= drain_seen | drain;
      swap_out_seen  <= swap_out_seen | swap_out;

      if (c_step) begin
        chunk_steps <= chunk_steps + 11'd1;
        if (chunk_steps == 11'd0) begin
          gamma_fresh <= 1'b0;
        end
      end
      if (valid && dop == DOP_GAMMA_C) begin
        gamma_fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (value_late_valid) begin
      late_word <= value_late_word;
    end
  end

  // ----------------------------------------------------------------------------
  // Rules of the broadcast
  // ----------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(v_col && c_step))
        else $error("slice %0d: V_COL beat with a C step", slice_id);
      assert (!c_step || dop == DOP_NONE || dop == DOP_KD_COL || dop == DOP_SWAP_IN)
        else $error("slice %0d: C step on a beat whose data operation uses the array or the value tile", slice_id);
      assert (!(swap_in && swap_count != 8'd0))
        else $error("slice %0d: SWAP_IN while the swap-out of its set is in progress", slice_id);
      assert (!(swap_in && dirty[!cset]))
        else $error("slice %0d: SWAP_IN before the swap-out read of its address", slice_id);
      assert (!(swap_out && swap_count != 8'd0 && swap_set != !cset))
        else $error("slice %0d: SWAP_OUT changed sets in the middle of a swap-out", slice_id);
      assert (!(drain_any && (a_open || since_a_row < LANDED || mq_open || since_mq_row < LANDED)))
        else $error("slice %0d: DRAIN within the A or Mq rows of a chunk or %0d cycles after them", slice_id, SLICE_LATENCY);
      assert (!(v_col && (a_open || since_a_row < LANDED || t_open || since_t_row < LANDED)))
        else $error("slice %0d: V_COL within the A or T rows of a chunk or %0d cycles after them", slice_id, SLICE_LATENCY);
      assert (!(drain && drain_seen && since_drain != 2'd3))
        else $error("slice %0d: DRAIN commands less than 4 cycles apart", slice_id);
      assert (!(swap_out && swap_out_seen && since_swap_out != 2'd3))
        else $error("slice %0d: SWAP_OUT commands less than 4 cycles apart", slice_id);
      assert (!(a_row && since_step[cset] < LANDED))
        else $error("slice %0d: A row less than %0d cycles after a C step on its set", slice_id, SLICE_LATENCY);
      assert (!(swap_out && since_step[!cset] < LANDED))
        else $error("slice %0d: swap-out less than %0d cycles after a C step on its set", slice_id, SLICE_LATENCY);
      assert (!(compute && int'(since_compute) < BEAT_CYCLES - 1))
        else $error("slice %0d: compute beats less than %0d cycles apart", slice_id, BEAT_CYCLES);
      assert (!(valid && dop == DOP_GAMMA_C && chunk_steps != 11'd0))
        else $error("slice %0d: GAMMA_C during the C steps of a chunk", slice_id);
      assert (!(c_step && chunk_steps == 11'd0 && !gamma_fresh))
        else $error("slice %0d: first C step of a chunk without a GAMMA_C before it", slice_id);
    end
  end

  // ----------------------------------------------------------------------------
  // Row order
  // ----------------------------------------------------------------------------
  // Columns are written when their last token is in, which needs the loop
  // order of the schedule.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(a_row && darg != next_a_row))
        else $error("slice %0d: A row out of order", slice_id);
      assert (!(t_row && darg[7:0] != next_t_row))
        else $error("slice %0d: T row out of order", slice_id);
      assert (!(mq_row && darg[7:0] != next_mq_row))
        else $error("slice %0d: Mq row out of order", slice_id);
    end
  end

  // ----------------------------------------------------------------------------
  // Hazards inside the slice
  // ----------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(block_fetch && carry_hazard))
        else $error("slice %0d: phase A read of a state word before its C write landed", slice_id);
      assert (!(tile_fetch && v_col && ctrl[CTRL_DARG_LSB + 9 +: 3] == slice_id))
        else $error("slice %0d: value tile read and V_COL write in one cycle", slice_id);
      assert (!(tile_fetch && ((value_late_valid && value_late_word == tile_word) || (value_pending && late_word == tile_word))))
        else $error("slice %0d: value tile read of a column whose write has not landed", slice_id);
      assert (!(column_from_dot && column_from_post))
        else $error("slice %0d: column gather written by two phases in one cycle", slice_id);
      assert (!partial_clash)
        else $error("slice %0d: P_Q and O column writes in one cycle", slice_id);
      assert (!(drain && partial_beat_read))
        else $error("slice %0d: DRAIN read meets a phase B2 read", slice_id);
    end
  end

endmodule
