// ============================================================================
// gdr_engine.sv : gated delta-rule state engine, top level
// ============================================================================
module gdr_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [255:0] chunk_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,

  output logic         swap_out_valid,
  output logic [255:0] swap_out_data,
  input  logic         swap_out_credit,
  input  logic         swap_in_valid,
  input  logic [255:0] swap_in_data,
  output logic         swap_in_credit,
  output logic         swap_link,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int BCAST_WIDTH = 282;
  localparam int PAIR_RETURN_WIDTH = 194;
  localparam int RETURN_WIDTH = 322;
  localparam logic [BCAST_WIDTH-1:0] BCAST_INVERT = {1'b0, {(BCAST_WIDTH-1){1'b1}}};

  logic         core_rst_n;
  logic         control_enable;

  // Ingress
  logic [1:0]   slot_free;
  logic         header_valid;
  logic         header_slot;
  logic [15:0]  header_head;
  logic         header_zero;
  logic         header_last;
  logic         gram_loaded;
  logic         qk_loaded;
  logic         loaded_slot;
  logic         v_valid;
  logic [255:0] v_data;
  logic [6:0]   v_column;
  logic         v_slot;
  logic         v_take;
  logic         qk_we;
  logic         qk_is_key;
  logic         qk_slot;
  logic [7:0]   qk_addr;
  logic [127:0] qk_wdata;
  logic         ingress_gram_we;
  logic         ingress_gram_slot;
  logic [5:0]   ingress_gram_addr;
  logic [255:0] ingress_gram_wdata;

  // Prep
  logic         prep_start;
  logic         prep_slot;
  logic         prep_busy;
  logic         prep_done;
  logic         prep_owner;
  logic         prep_owner_slot;
  logic         prep_gram_ce;
  logic         prep_gram_we;
  logic [5:0]   prep_gram_addr;
  logic [255:0] prep_gram_wdata;
  logic [255:0] prep_gram_rdata;

  // Sequencer reads
  logic         read_slot;
  logic         k_read;
  logic [7:0]   k_read_addr;
  logic         q_read;
  logic [7:0]   q_read_addr;
  logic         gram_read;
  logic [5:0]   gram_read_addr;
  logic [255:0] gram_rdata;

  // Top SRAMs
  logic [1:0]   q_ce;
  logic [1:0]   q_we;
  logic [7:0]   q_addr [2];
  logic [127:0] q_rdata [2];
  logic [1:0]   k_ce;
  logic [1:0]   k_we;
  logic [7:0]   k_addr [2];
  logic [127:0] k_rdata [2];
  logic [1:0]   gram_ce;
  logic [1:0]   gram_we;
  logic [5:0]   gram_addr [2];
  logic [255:0] gram_wdata [2];
  logic [255:0] gram_sram_rdata [2];

  // Row scaler
  logic         kd_select;
  logic         kd_odd;
  logic [3:0]   token;
  logic         upper_half;
  logic         gather_shift;
  logic [1:0]   gather_lane;
  logic         scale_load;
  logic [1:0]   scale_index;
  logic [255:0] gram_word;
  logic [255:0] scaled_row;
  logic [31:0]  gamma_c;

  // Egress
  logic         drain_issue;
  logic         drain_ok;
  logic         word_sent;

  // Swap engine
  logic         out_start;
  logic [15:0]  out_head;
  logic         out_cmd_request;
  logic         out_cmd_group;
  logic         out_cmd_take;
  logic         out_read_done;
  logic         out_commit;
  logic         in_start;
  logic [15:0]  in_head;
  logic         in_valid;
  logic [255:0] in_data;
  logic [10:0]  in_word;
  logic         in_take;
  logic         in_done;
  logic         error_head;
  logic         error_overrun;

  // Status
  logic         status_busy;
  logic         status_active_set;
  logic [1:0]   status_valid;
  logic [1:0]   status_dirty;
  logic [15:0]  tag0;
  logic [15:0]  tag1;
  logic         chunk_done;

  // Broadcast and return
  logic         bcast_valid;
  logic [23:0]  bcast_ctrl;
  logic [255:0] bcast_data;
  logic         slice_reset_launch;
  logic [BCAST_WIDTH-1:0] trunk_in;
  logic [BCAST_WIDTH-1:0] trunk_out_n;
  logic [BCAST_WIDTH-1:0] pair_out [4];
  logic [PAIR_RETURN_WIDTH-1:0] pair_return_in [4];
  logic [PAIR_RETURN_WIDTH-1:0] pair_return_out [4];
  logic [RETURN_WIDTH-1:0] trunk_return_in;
  logic [RETURN_WIDTH-1:0] trunk_return_out;
  logic         piece_valid;
  logic [63:0]  piece_data;
  logic         state_valid;
  logic [255:0] state_word;

  // Slices
  logic [7:0]   slice_result_valid;
  logic [63:0]  slice_result_data [8];
  logic [7:0]   slice_swap_valid;
  logic [63:0]  slice_swap_data [8];
  logic [3:0]   slice_scan [9];

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  gdr_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Chunk input
  // --------------------------------------------------------------------------
  gdr_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (control_enable),
    .chunk_valid    (chunk_valid),
    .chunk_ready    (chunk_ready),
    .chunk_data     (chunk_data),
    .slot_free      (slot_free),
    .header_valid   (header_valid),
    .header_slot    (header_slot),
    .header_head    (header_head),
    .header_zero    (header_zero),
    .header_last    (header_last),
    .gram_loaded    (gram_loaded),
    .qk_loaded      (qk_loaded),
    .loaded_slot    (loaded_slot),
    .v_valid        (v_valid),
    .v_data         (v_data),
    .v_column       (v_column),
    .v_slot         (v_slot),
    .v_take         (v_take),
    .chunk_received (),
    .qk_we          (qk_we),
    .qk_is_key      (qk_is_key),
    .qk_slot        (qk_slot),
    .qk_addr        (qk_addr),
    .qk_wdata       (qk_wdata),
    .gram_we        (ingress_gram_we),
    .gram_slot      (ingress_gram_slot),
    .gram_addr      (ingress_gram_addr),
    .gram_wdata     (ingress_gram_wdata)
  );

  // --------------------------------------------------------------------------
  // Decay and solve
  // --------------------------------------------------------------------------
  gdr_prep u_prep (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (prep_start),
    .slot       (prep_slot),
    .busy       (prep_busy),
    .done       (prep_done),
    .gram_ce    (prep_gram_ce),
    .gram_we    (prep_gram_we),
    .gram_addr  (prep_gram_addr),
    .gram_wdata (prep_gram_wdata),
    .gram_rdata (prep_gram_rdata)
  );

  // --------------------------------------------------------------------------
  // Top SRAMs
  // --------------------------------------------------------------------------
  // The ingress fills one slot while the running chunk reads the other and
  // the prep unit owns the Gram SRAM of the next chunk, so no SRAM ever sees
  // two of them in one cycle.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      q_we[slot]   = qk_we & ~qk_is_key & (qk_slot == 1'(slot));
      q_ce[slot]   = q_we[slot] | (q_read & (read_slot == 1'(slot)));
      q_addr[slot] = q_we[slot] ? qk_addr : q_read_addr;

      k_we[slot]   = qk_we & qk_is_key & (qk_slot == 1'(slot));
      k_ce[slot]   = k_we[slot] | (k_read & (read_slot == 1'(slot)));
      k_addr[slot] = k_we[slot] ? qk_addr : k_read_addr;

      if (prep_owner & (prep_owner_slot == 1'(slot))) begin
        gram_ce[slot]    = prep_gram_ce;
        gram_we[slot]    = prep_gram_we;
        gram_addr[slot]  = prep_gram_addr;
        gram_wdata[slot] = prep_gram_wdata;
      end else if (ingress_gram_we & (ingress_gram_slot == 1'(slot))) begin
        gram_ce[slot]    = 1'b1;
        gram_we[slot]    = 1'b1;
        gram_addr[slot]  = ingress_gram_addr;
        gram_wdata[slot] = ingress_gram_wdata;
      end else begin
        gram_ce[slot]    = gram_read & (read_slot == 1'(slot));
        gram_we[slot]    = 1'b0;
        gram_addr[slot]  = gram_read_addr;
        gram_wdata[slot] = ingress_gram_wdata;
      end
    end
  end

  gdr_sram_256x128 u_q_sram0 (
    .clk          (clk),
    .reset_active (!core_rst_n),
    .scan_en      (scan_en),
    .ce           (q_ce[0]),
    .we           (q_we[0]),
    .addr         (q_addr[0]),
    .wdata        (qk_wdata),
    .rdata        (q_rdata[0])
  );

  gdr_sram_256x128 u_q_sram1 (
    .clk          (clk),
    .reset_active (!core_rst_n),
    .scan_en      (scan_en),
    .ce           (q_ce[1]),
    .we           (q_we[1]),
    .addr         (q_addr[1]),
    .wdata        (qk_wdata),
    .rdata        (q_rdata[1])
  );

  gdr_sram_256x128 u_k_sram0 (
    .clk          (clk),
    .reset_active (!core_rst_n),
    .scan_en      (scan_en),
    .ce           (k_ce[0]),
    .we           (k_we[0]),
    .addr         (k_addr[0]),
    .wdata        (qk_wdata),
    .rdata        (k_rdata[0])
  );

  gdr_sram_256x128 u_k_sram1 (
    .clk          (clk),
    .reset_active (!core_rst_n),
    .scan_en      (scan_en),
    .ce           (k_ce[1]),
    .we           (k_we[1]),
    .addr         (k_addr[1]),
    .wdata        (qk_wdata),
    .rdata        (k_rdata[1])
  );

  gdr_sram_64x256 u_gram_sram0 (
    .clk          (clk),
    .reset_active (!core_rst_n),
    .scan_en      (scan_en),
    .ce           (gram_ce[0]),
    .we           (gram_we[0]),
    .addr         (gram_addr[0]),
    .wdata        (gram_wdata[0]),
    .rdata        (gram_sram_rdata[0])
  );

  gdr_sram_64x256 u_gram_sram1 (
    .clk          (clk),
    .reset_active (!core_rst_n),
    .scan_en      (scan_en),
    .ce           (gram_ce[1]),
    .we           (gram_we[1]),
    .addr         (gram_addr[1]),
    .wdata        (gram_wdata[1]),
    .rdata        (gram_sram_rdata[1])
  );

  assign gram_rdata      = gram_sram_rdata[read_slot];
  assign prep_gram_rdata = gram_sram_rdata[prep_owner_slot];

  // --------------------------------------------------------------------------
  // Sequencer and row scaler
  // --------------------------------------------------------------------------
  gdr_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .slot_free         (slot_free),
    .header_valid      (header_valid),
    .header_slot       (header_slot),
    .header_head       (header_head),
    .header_zero       (header_zero),
    .header_last       (header_last),
    .gram_loaded       (gram_loaded),
    .qk_loaded         (qk_loaded),
    .loaded_slot       (loaded_slot),
    .v_valid           (v_valid),
    .v_data            (v_data),
    .v_column          (v_column),
    .v_slot            (v_slot),
    .v_take            (v_take),
    .prep_start        (prep_start),
    .prep_slot         (prep_slot),
    .prep_busy         (prep_busy),
    .prep_done         (prep_done),
    .prep_owner        (prep_owner),
    .prep_owner_slot   (prep_owner_slot),
    .read_slot         (read_slot),
    .k_read            (k_read),
    .k_read_addr       (k_read_addr),
    .q_read            (q_read),
    .q_read_addr       (q_read_addr),
    .gram_read         (gram_read),
    .gram_read_addr    (gram_read_addr),
    .gram_rdata        (gram_rdata),
    .kd_select         (kd_select),
    .kd_odd            (kd_odd),
    .token             (token),
    .upper_half        (upper_half),
    .gather_shift      (gather_shift),
    .gather_lane       (gather_lane),
    .scale_load        (scale_load),
    .scale_index       (scale_index),
    .gram_word         (gram_word),
    .scaled_row        (scaled_row),
    .gamma_c           (gamma_c),
    .drain_issue       (drain_issue),
    .drain_ok          (drain_ok),
    .word_sent         (word_sent),
    .out_start         (out_start),
    .out_head          (out_head),
    .out_cmd_request   (out_cmd_request),
    .out_cmd_group     (out_cmd_group),
    .out_cmd_take      (out_cmd_take),
    .out_read_done     (out_read_done),
    .out_commit        (out_commit),
    .in_start          (in_start),
    .in_head           (in_head),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_word           (in_word),
    .in_take           (in_take),
    .in_done           (in_done),
    .bcast_valid       (bcast_valid),
    .bcast_ctrl        (bcast_ctrl),
    .bcast_data        (bcast_data),
    .status_busy       (status_busy),
    .status_active_set (status_active_set),
    .status_valid      (status_valid),
    .status_dirty      (status_dirty),
    .tag0              (tag0),
    .tag1              (tag1),
    .chunk_done        (chunk_done)
  );

  gdr_row_scaler u_row_scaler (
    .clk          (clk),
    .q_rdata      (q_rdata[read_slot]),
    .k_rdata      (k_rdata[read_slot]),
    .kd_select    (kd_select),
    .kd_odd       (kd_odd),
    .token        (token),
    .upper_half   (upper_half),
    .gather_shift (gather_shift),
    .gather_lane  (gather_lane),
    .scale_load   (scale_load),
    .scale_index  (scale_index),
    .gram_word    (gram_word),
    .row          (scaled_row),
    .gamma_c      (gamma_c)
  );

  // --------------------------------------------------------------------------
  // Broadcast stations
  // --------------------------------------------------------------------------
  // Launch register, trunk station, pair station and the slice's port
  // register: three cycles to every slice. The slice reset rides along.
  // The trunk carries the beat inverted, and the pair stations invert it
  // back for the slices. The slice reset is never inverted, so stations
  // that start at zero, as in simulation, hold the slices in reset.
  always_ff @(posedge clk) begin
    slice_reset_launch <= core_rst_n;
  end

  assign trunk_in = {slice_reset_launch, bcast_valid, bcast_ctrl, bcast_data};

  gdr_spine_station #(
    .WIDTH  (BCAST_WIDTH),
    .INVERT (BCAST_INVERT)
  ) u_trunk_station (
    .clk (clk),
    .d   (trunk_in),
    .q   (trunk_out_n)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    gdr_spine_station #(
      .WIDTH  (BCAST_WIDTH),
      .INVERT (BCAST_INVERT)
    ) u_pair_station (
      .clk (clk),
      .d   (trunk_out_n),
      .q   (pair_out[pair])
    );

    // Idle slices may leave stale data on their buses, so each piece is
    // masked with its valid before the buses are merged.
    assign pair_return_in[pair] = {
      slice_result_valid[2*pair] | slice_result_valid[2*pair+1],
      (slice_result_data[2*pair]   & {64{slice_result_valid[2*pair]}})
    | (slice_result_data[2*pair+1] & {64{slice_result_valid[2*pair+1]}}),
      slice_swap_valid[2*pair] | slice_swap_valid[2*pair+1],
      slice_swap_data[2*pair+1] & {64{slice_swap_valid[2*pair+1]}},
      slice_swap_data[2*pair]   & {64{slice_swap_valid[2*pair]}}
    };

    gdr_spine_station #(
      .WIDTH (PAIR_RETURN_WIDTH)
    ) u_pair_return (
      .clk (clk),
      .d   (pair_return_in[pair]),
      .q   (pair_return_out[pair])
    );
  end

  // --------------------------------------------------------------------------
  // Return stations
  // --------------------------------------------------------------------------
  // Lane j of a state word comes from slice j or slice 4 + j, which sit in
  // pairs j/2 and 2 + j/2.
  assign trunk_return_in = {
    pair_return_out[0][193] | pair_return_out[1][193] | pair_return_out[2][193] | pair_return_out[3][193],
    pair_return_out[0][192:129] | pair_return_out[1][192:129] | pair_return_out[2][192:129] | pair_return_out[3][192:129],
    pair_return_out[0][128] | pair_return_out[1][128] | pair_return_out[2][128] | pair_return_out[3][128],
    pair_return_out[1][127:0] | pair_return_out[3][127:0],
    pair_return_out[0][127:0] | pair_return_out[2][127:0]
  };

  gdr_spine_station #(
    .WIDTH (RETURN_WIDTH)
  ) u_trunk_return (
    .clk (clk),
    .d   (trunk_return_in),
    .q   (trunk_return_out)
  );

  // The egress assembly register and the swap port register stand at the
  // south end as the third return register.
  assign piece_valid = trunk_return_out[321];
  assign piece_data  = trunk_return_out[320:257];
  assign state_valid = trunk_return_out[256];
  assign state_word  = trunk_return_out[255:0];

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  assign slice_scan[0] = scan_in[3:0];

  gdr_slice u_slice0 (
    .clk          (clk),
    .rst_n        (pair_out[0][281]),
    .slice_id     (3'd0),
    .bcast_valid  (pair_out[0][280]),
    .bcast_ctrl   (pair_out[0][279:256]),
    .bcast_data   (pair_out[0][255:0]),
    .result_valid (slice_result_valid[0]),
    .result_data  (slice_result_data[0]),
    .swap_valid   (slice_swap_valid[0]),
    .swap_data    (slice_swap_data[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan[0]),
    .scan_out     (slice_scan[1])
  );

  gdr_slice u_slice1 (
    .clk          (clk),
    .rst_n        (pair_out[0][281]),
    .slice_id     (3'd1),
    .bcast_valid  (pair_out[0][280]),
    .bcast_ctrl   (pair_out[0][279:256]),
    .bcast_data   (pair_out[0][255:0]),
    .result_valid (slice_result_valid[1]),
    .result_data  (slice_result_data[1]),
    .swap_valid   (slice_swap_valid[1]),
    .swap_data    (slice_swap_data[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan[1]),
    .scan_out     (slice_scan[2])
  );

  gdr_slice u_slice2 (
    .clk          (clk),
    .rst_n        (pair_out[1][281]),
    .slice_id     (3'd2),
    .bcast_valid  (pair_out[1][280]),
    .bcast_ctrl   (pair_out[1][279:256]),
    .bcast_data   (pair_out[1][255:0]),
    .result_valid (slice_result_valid[2]),
    .result_data  (slice_result_data[2]),
    .swap_valid   (slice_swap_valid[2]),
    .swap_data    (slice_swap_data[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan[2]),
    .scan_out     (slice_scan[3])
  );

  gdr_slice u_slice3 (
    .clk          (clk),
    .rst_n        (pair_out[1][281]),
    .slice_id     (3'd3),
    .bcast_valid  (pair_out[1][280]),
    .bcast_ctrl   (pair_out[1][279:256]),
    .bcast_data   (pair_out[1][255:0]),
    .result_valid (slice_result_valid[3]),
    .result_data  (slice_result_data[3]),
    .swap_valid   (slice_swap_valid[3]),
    .swap_data    (slice_swap_data[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan[3]),
    .scan_out     (slice_scan[4])
  );

  gdr_slice u_slice4 (
    .clk          (clk),
    .rst_n        (pair_out[2][281]),
    .slice_id     (3'd4),
    .bcast_valid  (pair_out[2][280]),
    .bcast_ctrl   (pair_out[2][279:256]),
    .bcast_data   (pair_out[2][255:0]),
    .result_valid (slice_result_valid[4]),
    .result_data  (slice_result_data[4]),
    .swap_valid   (slice_swap_valid[4]),
    .swap_data    (slice_swap_data[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan[4]),
    .scan_out     (slice_scan[5])
  );

  gdr_slice u_slice5 (
    .clk          (clk),
    .rst_n        (pair_out[2][281]),
    .slice_id     (3'd5),
    .bcast_valid  (pair_out[2][280]),
    .bcast_ctrl   (pair_out[2][279:256]),
    .bcast_data   (pair_out[2][255:0]),
    .result_valid (slice_result_valid[5]),
    .result_data  (slice_result_data[5]),
    .swap_valid   (slice_swap_valid[5]),
    .swap_data    (slice_swap_data[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan[5]),
    .scan_out     (slice_scan[6])
  );

  gdr_slice u_slice6 (
    .clk          (clk),
    .rst_n        (pair_out[3][281]),
    .slice_id     (3'd6),
    .bcast_valid  (pair_out[3][280]),
    .bcast_ctrl   (pair_out[3][279:256]),
    .bcast_data   (pair_out[3][255:0]),
    .result_valid (slice_result_valid[6]),
    .result_data  (slice_result_data[6]),
    .swap_valid   (slice_swap_valid[6]),
    .swap_data    (slice_swap_data[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan[6]),
    .scan_out     (slice_scan[7])
  );

  gdr_slice u_slice7 (
    .clk          (clk),
    .rst_n        (pair_out[3][281]),
    .slice_id     (3'd7),
    .bcast_valid  (pair_out[3][280]),
    .bcast_ctrl   (pair_out[3][279:256]),
    .bcast_data   (pair_out[3][255:0]),
    .result_valid (slice_result_valid[7]),
    .result_data  (slice_result_data[7]),
    .swap_valid   (slice_swap_valid[7]),
    .swap_data    (slice_swap_data[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan[7]),
    .scan_out     (slice_scan[8])
  );

  assign scan_out = {2'b00, slice_scan[8]};

  // --------------------------------------------------------------------------
  // Output and swap port
  // --------------------------------------------------------------------------
  gdr_egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .piece_valid (piece_valid),
    .piece_data  (piece_data),
    .drain_issue (drain_issue),
    .drain_ok    (drain_ok),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .word_sent   (word_sent)
  );

  gdr_swap_engine u_swap_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .swap_link       (swap_link),
    .swap_out_valid  (swap_out_valid),
    .swap_out_data   (swap_out_data),
    .swap_out_credit (swap_out_credit),
    .swap_in_valid   (swap_in_valid),
    .swap_in_data    (swap_in_data),
    .swap_in_credit  (swap_in_credit),
    .out_start       (out_start),
    .out_head        (out_head),
    .out_cmd_request (out_cmd_request),
    .out_cmd_group   (out_cmd_group),
    .out_cmd_take    (out_cmd_take),
    .out_read_done   (out_read_done),
    .out_commit      (out_commit),
    .state_valid     (state_valid),
    .state_word      (state_word),
    .in_start        (in_start),
    .in_head         (in_head),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_word         (in_word),
    .in_take         (in_take),
    .in_done         (in_done),
    .error_head      (error_head),
    .error_overrun   (error_overrun)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  gdr_apb u_apb (
    .pclk              (pclk),
    .presetn           (presetn),
    .test_mode         (test_mode),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .rst_n_pin         (rst_n),
    .core_rst_n        (core_rst_n),
    .control_enable    (control_enable),
    .status_busy       (status_busy),
    .status_link       (swap_link),
    .status_active_set (status_active_set),
    .status_valid      (status_valid),
    .status_dirty      (status_dirty),
    .error_head        (error_head),
    .error_overrun     (error_overrun),
    .chunk_done        (chunk_done),
    .header_taken      (header_valid),
    .swap_out_done     (out_commit),
    .swap_in_done      (in_done),
    .tag0              (tag0),
    .tag1              (tag1)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < 2; slot++) begin : g_sram_check
    q_single_user : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      !(q_we[slot] && q_read && read_slot == slot));
    k_single_user : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      !(k_we[slot] && k_read && read_slot == slot));
    gram_single_user : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      $onehot0({prep_owner && prep_owner_slot == slot,
                ingress_gram_we && ingress_gram_slot == slot,
                gram_read && read_slot == slot}));
  end

  one_result_source : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    $onehot0(slice_result_valid));

endmodule
