// ============================================================================
// gdr_prep.sv : chunk preparation from the Gram SRAM
// ============================================================================
module gdr_prep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         slot,
  output logic         busy,
  output logic         done,
  output logic         gram_ce,
  output logic         gram_we,
  output logic [5:0]   gram_addr,
  output logic [255:0] gram_wdata,
  input  logic [255:0] gram_rdata
);

  localparam logic [31:0] LOG2_E  = 32'h3fb8aa3b;
  localparam logic [31:0] ONE     = 32'h3f800000;
  localparam logic [31:0] MINUS_0 = 32'h80000000;

  logic         gated_clk;
  logic         launch;
  logic [1:0]   next_phase;

  logic         request_read;
  logic         request_write;
  logic [5:0]   request_address;
  logic [3:0]   data_lane;
  logic         data_half;
  logic         capture_prefix;
  logic         capture_beta;

  logic         argument_prefix;
  logic         argument_chain;
  logic         argument_row;
  logic         multiply_sum;
  logic         multiply_factor;
  logic         multiply_lane;
  logic         multiply_held;
  logic         multiply_one;
  logic         multiply_by_scale;
  logic         multiply_by_beta;
  logic         multiply_by_lane;
  logic         multiply_by_one;
  logic         hold_product;
  logic         add_final;
  logic         final_accumulate;
  logic         final_restart;
  logic         land;
  logic         land_half;
  logic         land_beta;
  logic [3:0]   land_lane;
  logic         finished;

  // ----------------------------------------------------------------------------
  // Control on the ungated clock
  // ----------------------------------------------------------------------------
  // The top routes the port to the Gram SRAM of slot, so slot is not used here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      launch    <= 1'b0;
      done      <= 1'b0;
      gram_ce   <= 1'b0;
      gram_we   <= 1'b0;
      gram_addr <= 6'd0;
    end else begin
      launch  <= start;
      done    <= finished;
      gram_ce <= busy & (request_read | request_write);
      gram_we <= busy & request_write;
      if (busy & (request_read | request_write)) begin
        gram_addr <= request_address;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  gdr_clock_gate u_gate (
    .clk          (clk),
    .enable       (busy),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gated_clk    (gated_clk)
  );

  // ----------------------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------------------
  gdr_gram_solve u_schedule (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .launch            (launch),
    .next_phase        (next_phase),
    .request_read      (request_read),
    .request_write     (request_write),
    .request_address   (request_address),
    .data_lane         (data_lane),
    .data_half         (data_half),
    .capture_prefix    (capture_prefix),
    .capture_beta      (capture_beta),
    .argument_prefix   (argument_prefix),
    .argument_chain    (argument_chain),
    .argument_row      (argument_row),
    .multiply_sum      (multiply_sum),
    .multiply_factor   (multiply_factor),
    .multiply_lane     (multiply_lane),
    .multiply_held     (multiply_held),
    .multiply_one      (multiply_one),
    .multiply_by_scale (multiply_by_scale),
    .multiply_by_beta  (multiply_by_beta),
    .multiply_by_lane  (multiply_by_lane),
    .multiply_by_one   (multiply_by_one),
    .hold_product      (hold_product),
    .add_final         (add_final),
    .final_accumulate  (final_accumulate),
    .final_restart     (final_restart),
    .land              (land),
    .land_half         (land_half),
    .land_beta         (land_beta),
    .land_lane         (land_lane),
    .finished          (finished)
  );

  // ----------------------------------------------------------------------------
  // Read lanes
  // ----------------------------------------------------------------------------
  // A read word is on gram_rdata for the one cycle two cycles after its
  // request, and its lane goes straight to the adder or the multiplier.
  logic [2:0]  word_lane;
  logic [31:0] word;
  logic [31:0] lane_value;
  logic [31:0] beta;

  assign word_lane  = data_half ? data_lane[3:1] : data_lane[2:0];
  assign word       = gram_rdata[32*word_lane +: 32];
  assign lane_value = data_half ? {(data_lane[0] ? word[31:16] : word[15:0]), 16'd0} : word;

  always_ff @(posedge gated_clk) begin
    if (capture_beta) begin
      beta <= lane_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Decay factors
  // ----------------------------------------------------------------------------
  logic [31:0] argument_a;
  logic [31:0] argument_b;
  logic [31:0] factor;
  logic [31:0] sum;
  logic [31:0] product;

  gdr_decay u_decay (
    .clk              (gated_clk),
    .next_phase       (next_phase),
    .capture_prefix   (capture_prefix),
    .lane_value       (lane_value),
    .argument_prefix  (argument_prefix),
    .argument_chain   (argument_chain),
    .argument_row     (argument_row),
    .sum              (sum),
    .product          (product),
    .argument_a       (argument_a),
    .argument_b       (argument_b),
    .factor           (factor)
  );

  // ----------------------------------------------------------------------------
  // Shared multiplier
  // ----------------------------------------------------------------------------
  // Phase 2 scales an argument by log2(e), phase 0 takes the first product
  // of a slot and phase 1 the second, from the first one held a cycle. A slot
  // that needs fewer products multiplies by one instead. That changes only a
  // subnormal beta_i read back from W for its T entry, and bf16 flushes it
  // the same way.
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] held;

  // The selects of each operand are one-hot.
  always_ff @(posedge gated_clk) begin
    mul_a <= ({32{multiply_sum}} & sum)
           | ({32{multiply_factor}} & factor)
           | ({32{multiply_lane}} & lane_value)
           | ({32{multiply_held}} & held)
           | ({32{multiply_one}} & ONE);
    mul_b <= ({32{multiply_by_scale}} & LOG2_E)
           | ({32{multiply_by_beta}} & beta)
           | ({32{multiply_by_lane}} & lane_value)
           | ({32{multiply_by_one}} & ONE);
    if (hold_product) begin
      held <= product;
    end
  end

  gdr_fp32_mul u_mul (
    .clk     (gated_clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  // ----------------------------------------------------------------------------
  // Shared adder
  // ----------------------------------------------------------------------------
  // Phase 2 forms the exponential argument or the next prefix, phase 1 the
  // working sum. Other results pass the adder as -0 + p, which is p for
  // every product.
  logic [31:0] add_a;
  logic [31:0] add_b;

  always_ff @(posedge gated_clk) begin
    if (add_final) begin
      if (final_accumulate) begin
        add_a <= final_restart ? 32'd0 : sum;
        add_b <= product ^ MINUS_0;
      end else begin
        add_a <= MINUS_0;
        add_b <= product;
      end
    end else begin
      add_a <= argument_a;
      add_b <= argument_b;
    end
  end

  gdr_fp32_add u_add (
    .clk (gated_clk),
    .a   (add_a),
    .b   (add_b),
    .sum (sum)
  );

  // ----------------------------------------------------------------------------
  // Write word
  // ----------------------------------------------------------------------------
  // Results land in their lanes of gram_wdata, which clears as the SRAM
  // takes it, so lanes that no result reaches are written as +0.
  logic [15:0]  rounded;
  logic [31:0]  full_value;
  logic [255:0] landed;

  gdr_bf16_round u_round (
    .value   (sum),
    .rounded (rounded)
  );

  assign full_value = land_beta ? beta : sum;

  // Each lane is decoded and written at a constant offset. A part-select
  // written at a variable offset is read into a shift by a negative
  // amount, and netlist simulation drops every lane but lane 0.
  always_comb begin
    landed = (gram_ce & gram_we) ? 256'd0 : gram_wdata;
    if (land) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (land_half && land_lane == 4'(lane)) begin
          landed[16*lane +: 16] = rounded;
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (!land_half && land_lane[2:0] == 3'(lane)) begin
          landed[32*lane +: 32] = full_value;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    gram_wdata <= landed;
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  start_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> !busy);
  // Only the first prefix of a word may land as the word before it is written.
  land_apart_from_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (land && gram_ce && gram_we) |-> (land_lane == 4'd0));

endmodule
