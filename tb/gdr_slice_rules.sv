// ============================================================================
// gdr_slice_rules.sv : broadcast rule checks on the slice testbench
// ============================================================================
module gdr_slice_rules #(
  parameter int BEAT_CYCLES = 2,
  parameter int LANDING     = 24,
  parameter int MIN_RESET   = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bcast_valid,
  input  logic [23:0] bcast_ctrl,
  output int          violations,
  output string       first_violation
);

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic [2:0]  dop;
  logic        cstep;
  logic        cset;
  logic [11:0] darg;
  logic [1:0]  sop;
  logic [2:0]  sslice;
  logic        a_row;
  logic        t_row;
  logic        mq_row;
  logic        kd_col;
  logic        gamma_c;
  logic        v_col;
  logic        swap_in;
  logic        c_step;
  logic        drain;
  logic        swap_out;
  logic        compute;

  assign dop      = bcast_ctrl[2:0];
  assign cstep    = bcast_ctrl[3];
  assign cset     = bcast_ctrl[4];
  assign darg     = bcast_ctrl[18:7];
  assign sop      = bcast_ctrl[20:19];
  assign sslice   = bcast_ctrl[23:21];
  assign a_row    = bcast_valid && dop == 3'd1;
  assign t_row    = bcast_valid && dop == 3'd2;
  assign mq_row   = bcast_valid && dop == 3'd3;
  assign kd_col   = bcast_valid && dop == 3'd4;
  assign gamma_c  = bcast_valid && dop == 3'd5;
  assign v_col    = bcast_valid && dop == 3'd6;
  assign swap_in  = bcast_valid && dop == 3'd7;
  assign c_step   = bcast_valid && cstep;
  assign drain    = bcast_valid && sop == 2'd1;
  assign swap_out = bcast_valid && sop == 2'd2;
  assign compute  = a_row || t_row || mq_row || c_step;

  // --------------------------------------------------------------------------
  // History
  // --------------------------------------------------------------------------
  localparam longint LONG_AGO = -64'sd1000;

  localparam int IDLE    = 0;
  localparam int PHASE_A = 1;
  localparam int PHASE_T = 2;
  localparam int PHASE_M = 3;
  localparam int PHASE_C = 4;

  longint cycle;
  longint last_compute;
  longint last_a;
  longint last_t;
  longint last_mq;
  longint last_drain;
  longint last_swap_out;
  longint last_step [2];
  longint reset_start;

  int          phase;
  logic        a_window;
  logic        mq_window;
  logic        v_window;
  logic [11:0] next_a;
  logic [7:0]  next_t;
  logic [7:0]  next_mq;
  logic        chunk_set;
  int          chunk_steps;
  int          pair_steps;
  logic [6:0]  even_key;
  logic        odd_loaded;
  logic        gamma_seen;
  int          swap_count [2];
  logic        swap_set;
  logic        cut_outputs;
  logic        in_reset;

  // The testbench ends with BENCH FAIL on the first violation, so the
  // message goes out as plain text.
  task automatic violation(input string text);
    violations++;
    if (violations == 1) begin
      first_violation = $sformatf("cycle %0d: %s", cycle, text);
    end
    $display("rule violation at cycle %0d: %s", cycle, text);
  endtask

  task automatic clear_history();
    last_compute  = LONG_AGO;
    last_a        = LONG_AGO;
    last_t        = LONG_AGO;
    last_mq       = LONG_AGO;
    last_drain    = LONG_AGO;
    last_swap_out = LONG_AGO;
    last_step[0]  = LONG_AGO;
    last_step[1]  = LONG_AGO;
    phase         = IDLE;
    a_window      = 1'b0;
    mq_window     = 1'b0;
    v_window      = 1'b0;
    next_a        = '0;
    next_t        = '0;
    next_mq       = '0;
    chunk_steps   = 0;
    pair_steps    = 0;
    odd_loaded    = 1'b0;
    gamma_seen    = 1'b0;
    swap_count[0] = 0;
    swap_count[1] = 0;
  endtask

  initial begin
    violations  = 0;
    cycle       = 0;
    in_reset    = 1'b1;
    cut_outputs = 1'b0;
    reset_start = 0;
    clear_history();
  end

  // --------------------------------------------------------------------------
  // Checks, one beat a cycle
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      if (bcast_valid) begin
        violation("bcast_valid high while rst_n is low");
      end
      if (!in_reset) begin
        // Columns whose Mq rows had not landed may or may not be written.
        if (cycle - last_mq < LANDING) begin
          cut_outputs = 1'b1;
        end
        reset_start = cycle;
      end
      in_reset = 1'b1;
      clear_history();
    end else begin
      if (in_reset && cycle - reset_start < MIN_RESET) begin
        violation("reset shorter than 16 cycles");
      end
      in_reset = 1'b0;

      // spacing
      if (compute && cycle - last_compute < BEAT_CYCLES) begin
        violation("compute beats closer than 16 / DOT_WIDTH cycles");
      end
      if (drain && cycle - last_drain < 4) begin
        violation("DRAIN commands less than 4 cycles apart");
      end
      if (swap_out && cycle - last_swap_out < 4) begin
        violation("SWAP_OUT commands less than 4 cycles apart");
      end

      // V_COL
      if (v_col && cstep) begin
        violation("V_COL beat with a C step");
      end
      if (v_col && (v_window || cycle - last_t < LANDING)) begin
        violation("V_COL between the first A row of a chunk and 24 cycles after its last T row");
      end

      // DRAIN windows and outputs cut by a reset
      if (drain && (a_window || cycle - last_a < LANDING || mq_window || cycle - last_mq < LANDING)) begin
        violation("DRAIN within the A or Mq rows of a chunk or 24 cycles after them");
      end
      if (drain && cut_outputs) begin
        violation("DRAIN after a reset that cut the Mq rows, before they ran again");
      end

      // carry to the next chunk and to the swap-out
      if (a_row && cycle - last_step[cset] < LANDING) begin
        violation("A row less than 24 cycles after a C step on its set");
      end
      if (swap_out && cycle - last_step[!cset] < LANDING) begin
        violation("swap-out less than 24 cycles after a C step on its set");
      end

      // swap transfers
      if (swap_in && (swap_count[0] != 0 || swap_count[1] != 0)) begin
        violation("SWAP_IN while a swap-out is in progress");
      end
      if (swap_out && (swap_count[0] != 0 || swap_count[1] != 0) && swap_set != !cset) begin
        violation("SWAP_OUT changed sets in the middle of a swap-out");
      end

      // row order and phase order of a chunk
      if (a_row && darg != next_a) begin
        violation($sformatf("A row %03x where %03x comes next", darg, next_a));
      end
      if (t_row && darg[7:0] != next_t) begin
        violation($sformatf("T row %02x where %02x comes next", darg[7:0], next_t));
      end
      if (mq_row && darg[7:0] != next_mq) begin
        violation($sformatf("Mq row %02x where %02x comes next", darg[7:0], next_mq));
      end
      if (a_row && !(phase == PHASE_A || (phase == IDLE && darg == 12'd0))) begin
        violation("A row outside the A rows of a chunk");
      end
      if (t_row && !(phase == PHASE_T || (phase == PHASE_A && next_a == 12'd0 && darg[7:0] == 8'd0))) begin
        violation("T row before the A rows of its chunk are done");
      end
      if (mq_row && !(phase == PHASE_M || (phase == PHASE_T && next_t == 8'd0 && darg[7:0] == 8'd0))) begin
        violation("Mq row before the T rows of its chunk are done");
      end
      if (c_step && !(phase == PHASE_C || (phase == PHASE_M && next_mq == 8'd0))) begin
        violation("C step before the Mq rows of its chunk are done");
      end
      if (bcast_valid && phase != IDLE && cset != chunk_set) begin
        violation("cset changed inside a chunk");
      end

      // phase C steps and keys
      if (gamma_c && chunk_steps != 0) begin
        violation("GAMMA_C during the C steps of a chunk");
      end
      if (c_step && chunk_steps == 0 && !gamma_seen) begin
        violation("first C step of a chunk without a GAMMA_C before it");
      end
      if (kd_col && !darg[0] && pair_steps != 0 && pair_steps != 32) begin
        violation("even KD_COL before the last C step of the pair");
      end
      if (kd_col && darg[0] && darg[6:0] != even_key + 7'd1) begin
        violation("odd KD_COL of another pair");
      end
      if (c_step && !(kd_col && !darg[0]) && pair_steps >= 32) begin
        violation("C step past the end of its pair");
      end
      if (c_step && pair_steps % 2 == 1 && !odd_loaded) begin
        violation("odd C step before the odd KD_COL of its pair");
      end

      // history
      if (compute) last_compute = cycle;
      if (drain) last_drain = cycle;
      if (swap_out) last_swap_out = cycle;
      if (t_row) last_t = cycle;
      if (a_row) begin
        last_a = cycle;
        if (darg == 12'd0) begin
          phase      = PHASE_A;
          chunk_set  = cset;
          a_window   = 1'b1;
          v_window   = 1'b1;
        end
        next_a = darg + 12'd1;
        if (darg == 12'hfff) a_window = 1'b0;
      end
      if (t_row) begin
        if (darg[7:0] == 8'd0) phase = PHASE_T;
        next_t = darg[7:0] + 8'd1;
        if (darg[7:0] == 8'hff) v_window = 1'b0;
      end
      if (mq_row) begin
        last_mq = cycle;
        if (darg[7:0] == 8'd0) begin
          phase     = PHASE_M;
          mq_window = 1'b1;
        end
        next_mq = darg[7:0] + 8'd1;
        if (darg[7:0] == 8'hff) begin
          mq_window   = 1'b0;
          cut_outputs = 1'b0;
        end
      end
      if (gamma_c) gamma_seen = 1'b1;
      if (kd_col && !darg[0]) begin
        even_key   = darg[6:0];
        pair_steps = 0;
        odd_loaded = 1'b0;
      end
      if (kd_col && darg[0]) odd_loaded = 1'b1;
      if (c_step) begin
        phase        = PHASE_C;
        last_step[cset] = cycle;
        pair_steps++;
        chunk_steps++;
        if (chunk_steps == 2048) begin
          chunk_steps = 0;
          gamma_seen  = 1'b0;
          phase       = IDLE;
        end
      end
      if (swap_out) begin
        if (swap_count[sslice[2]] == 0) swap_set = !cset;
        swap_count[sslice[2]] = (swap_count[sslice[2]] + 1) % 256;
      end
    end
  end

endmodule
