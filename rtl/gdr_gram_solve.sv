// ============================================================================
// gdr_gram_solve.sv : Gram mask and forward substitution
// ============================================================================
module gdr_gram_solve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_valid,
  input  logic [1:0]   stream_kind,
  input  logic [3:0]   stream_row,
  input  logic [3:0]   stream_column,
  input  logic [31:0]  stream_value,
  input  logic [255:0] read_word,
  output logic [31:0]  add_a,
  output logic [31:0]  add_b,
  input  logic [31:0]  sum,
  output logic         request_read,
  output logic         request_write,
  output logic [5:0]   request_address,
  output logic [255:0] request_data,
  output logic         finished
);

  localparam logic [31:0] SIGN = 32'h80000000;

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_GAMMA = 2'd1;
  localparam logic [1:0] KIND_DECAY = 2'd2;

  // Read destinations, acted on when the word reaches read_word
  localparam logic [1:0] TO_NONE     = 2'd0;
  localparam logic [1:0] TO_QUERY    = 2'd1;
  localparam logic [1:0] TO_BETA     = 2'd2;
  localparam logic [1:0] TO_STRENGTH = 2'd3;

  // Multiplier results
  localparam logic [1:0] MUL_NONE     = 2'd0;
  localparam logic [1:0] MUL_MASK     = 2'd1;
  localparam logic [1:0] MUL_STRENGTH = 2'd2;
  localparam logic [1:0] MUL_WORK     = 2'd3;

  typedef enum logic [3:0] {
    SOLVE_IDLE,
    SOLVE_BETA,
    SOLVE_FETCH,
    SOLVE_OPERATE,
    SOLVE_PAD,
    SOLVE_WAIT,
    SOLVE_WRITE_LOW,
    SOLVE_WRITE_HIGH,
    SOLVE_WRITE_T
  } solve_state_t;

  // Working row j at word 40 + j (j < 8) or words 48 + 2(j - 8) and 49 + 2(j - 8).
  function automatic logic [5:0] slot_address(input logic [3:0] row, input logic high);
    if (row[3]) begin
      return {2'b11, row[2:0], high};
    end else begin
      return {3'b101, row[2:0]};
    end
  endfunction

  // work holds the A row during the mask and the W row during the solve.
  // The K K^T row stays in read_word through its row of the mask.
  logic [15:0] query_row [16];
  logic [31:0] work [16];
  logic [31:0] scale [8];
  logic [31:0] beta;
  logic [31:0] strength;
  logic [31:0] decay_held;

  logic [31:0] product;

  // ----------------------------------------------------------------------------
  // Mask stream events
  // ----------------------------------------------------------------------------
  logic       decay_arrives;
  logic       boundary;
  logic       weight_issue;
  logic [1:0] strength_valid;
  logic [3:0] strength_lane [2];
  logic       write_scale_low;

  assign decay_arrives = stream_valid && (stream_kind == KIND_DECAY);
  assign boundary      = stream_valid && ((stream_kind == KIND_START) || ((stream_kind == KIND_DECAY) && (stream_column == stream_row)));

  // beta_i Gamma_ij goes in one cycle after Gamma_ij, and its product meets
  // K K^T two cycles after the next Gamma, straight from the multiplier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_issue    <= 1'b0;
      strength_valid  <= 2'b00;
      write_scale_low <= 1'b0;
    end else begin
      weight_issue      <= decay_arrives && (stream_column != stream_row);
      strength_valid[0] <= decay_arrives && (stream_column != 4'd0);
      strength_valid[1] <= strength_valid[0];
      write_scale_low   <= decay_arrives && (stream_row == 4'd15) && (stream_column == 4'd7);
    end
  end

  always_ff @(posedge clk) begin
    strength_lane[0] <= stream_column - 4'd1;
    strength_lane[1] <= strength_lane[0];
    if (decay_arrives) begin
      decay_held <= stream_value;
    end
    if (stream_valid && (stream_kind == KIND_GAMMA)) begin
      scale[stream_row[2:0]] <= stream_value;
    end
    if (decay_arrives && (stream_row == 4'd15)) begin
      scale[stream_column[2:0]] <= stream_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Row boundary sequence
  // ----------------------------------------------------------------------------
  logic [3:0] boundary_step;
  logic [4:0] next_row;
  logic [3:0] done_row;
  logic       mask_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_step <= 4'd0;
      next_row      <= 5'd0;
    end else if (boundary) begin
      boundary_step <= 4'd1;
      next_row      <= (stream_kind == KIND_START) ? 5'd0 : {1'b0, stream_row} + 5'd1;
    end else if (boundary_step == 4'd8) begin
      boundary_step <= 4'd0;
    end else if (boundary_step != 4'd0) begin
      boundary_step <= boundary_step + 4'd1;
    end
  end

  assign done_row      = next_row[3:0] - 4'd1;
  assign mask_finished = (boundary_step == 4'd8) && next_row[4];

  // ----------------------------------------------------------------------------
  // Solve sequence
  // ----------------------------------------------------------------------------
  solve_state_t solve_state;
  logic [3:0]   solve_row;
  logic [3:0]   sweep;
  logic [3:0]   lane;
  logic [3:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_state <= SOLVE_IDLE;
      solve_row   <= 4'd0;
      sweep       <= 4'd0;
      lane        <= 4'd0;
      count       <= 4'd0;
    end else begin
      case (solve_state)
        SOLVE_IDLE: begin
          if (mask_finished) begin
            solve_state <= SOLVE_BETA;
            solve_row   <= 4'd0;
          end
        end

        SOLVE_BETA: begin
          sweep <= 4'd0;
          count <= 4'd10;
          if (solve_row == 4'd0) begin
            solve_state <= SOLVE_WAIT;
          end else begin
            solve_state <= SOLVE_FETCH;
          end
        end

        SOLVE_FETCH: begin
          solve_state <= SOLVE_OPERATE;
          lane        <= 4'd0;
        end

        // Each W[i][m] waits five cycles between updates, so short sweeps pad.
        SOLVE_OPERATE: begin
          if (lane != sweep) begin
            lane <= lane + 4'd1;
          end else if (sweep == solve_row - 4'd1) begin
            solve_state <= SOLVE_WAIT;
            count       <= 4'd10;
          end else if (sweep < 4'd3) begin
            solve_state <= SOLVE_PAD;
            count       <= 4'd2 - sweep;
          end else begin
            solve_state <= SOLVE_FETCH;
            sweep       <= sweep + 4'd1;
          end
        end

        SOLVE_PAD: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            solve_state <= SOLVE_FETCH;
            sweep       <= sweep + 4'd1;
          end
        end

        SOLVE_WAIT: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            solve_state <= SOLVE_WRITE_LOW;
          end
        end

        SOLVE_WRITE_LOW: begin
          solve_state <= solve_row[3] ? SOLVE_WRITE_HIGH : SOLVE_WRITE_T;
        end

        SOLVE_WRITE_HIGH: begin
          solve_state <= SOLVE_WRITE_T;
        end

        SOLVE_WRITE_T: begin
          solve_row   <= solve_row + 4'd1;
          solve_state <= (solve_row == 4'd15) ? SOLVE_IDLE : SOLVE_BETA;
        end

        default: begin
          solve_state <= SOLVE_IDLE;
        end
      endcase
    end
  end

  assign finished = (solve_state == SOLVE_WRITE_T) && (solve_row == 4'd15);

  // ----------------------------------------------------------------------------
  // Request words
  // ----------------------------------------------------------------------------
  // A slot holds A[i][j] (j < i) after the mask and W[i][m] (m <= i) after
  // the solve. Lanes above i are never read back. query_row holds the Mq
  // row during the mask and the T row during the solve.
  logic [3:0]   row_limit;
  logic [255:0] row_word;
  logic [255:0] scale_word;
  logic [31:0]  slot_lane [16];
  logic [255:0] slot_word [2];

  assign row_limit = (solve_state == SOLVE_IDLE) ? done_row : solve_row;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      row_word[16*index +: 16] = (4'(index) <= row_limit) ? query_row[index] : 16'd0;
      if ((solve_state == SOLVE_IDLE) || (4'(index) < solve_row)) begin
        slot_lane[index] = work[index];
      end else begin
        slot_lane[index] = beta;
      end
      slot_word[index / 8][32*(index % 8) +: 32] = slot_lane[index];
    end
    for (int index = 0; index < 8; index++) begin
      scale_word[32*index +: 32] = scale[index];
    end
  end

  // ----------------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------------
  logic [1:0] destination;
  logic [2:0] destination_lane;

  always_comb begin
    request_read     = 1'b0;
    request_write    = 1'b0;
    request_address  = 6'd0;
    request_data     = scale_word;
    destination      = TO_NONE;
    destination_lane = next_row[2:0];

    // Mask, at fixed steps after each row boundary
    if (write_scale_low) begin
      request_write   = 1'b1;
      request_address = 6'd38;
    end
    case (boundary_step)
      4'd1: begin
        if (next_row[4]) begin
          request_write   = 1'b1;
          request_address = 6'd39;
        end
      end
      4'd2: begin
        if (!next_row[4]) begin
          request_read    = 1'b1;
          request_address = {2'b00, next_row[3:0]};
          destination     = TO_QUERY;
        end
      end
      4'd3: begin
        if (!next_row[4]) begin
          request_read    = 1'b1;
          request_address = {5'b10001, next_row[3]};
          destination     = TO_BETA;
        end
      end
      4'd4: begin
        if (!next_row[4]) begin
          request_read    = 1'b1;
          request_address = {2'b01, next_row[3:0]};
        end
      end
      4'd5: begin
        if (next_row != 5'd0) begin
          request_write   = 1'b1;
          request_address = {2'b00, done_row};
          request_data    = row_word;
        end
      end
      4'd6: begin
        if (next_row[2:0] == 3'd7) begin
          request_write   = 1'b1;
          request_address = {5'b10010, next_row[3]};
        end
      end
      4'd7: begin
        if (next_row > 5'd1) begin
          request_write   = 1'b1;
          request_address = slot_address(done_row, 1'b0);
          request_data    = slot_word[0];
        end
      end
      4'd8: begin
        if (next_row > 5'd9) begin
          request_write   = 1'b1;
          request_address = slot_address(done_row, 1'b1);
          request_data    = slot_word[1];
        end
      end
      default: begin
      end
    endcase

    // Solve
    case (solve_state)
      SOLVE_BETA: begin
        request_read     = 1'b1;
        request_address  = {5'b10001, solve_row[3]};
        destination      = TO_BETA;
        destination_lane = solve_row[2:0];
      end
      SOLVE_FETCH: begin
        request_read     = 1'b1;
        request_address  = slot_address(solve_row, sweep[3]);
        destination      = TO_STRENGTH;
        destination_lane = sweep[2:0];
      end
      SOLVE_OPERATE: begin
        request_read    = (lane == 4'd0) || (lane == 4'd8);
        request_address = slot_address(sweep, lane[3]);
      end
      SOLVE_WRITE_LOW: begin
        request_write   = 1'b1;
        request_address = slot_address(solve_row, 1'b0);
        request_data    = slot_word[0];
      end
      SOLVE_WRITE_HIGH: begin
        request_write   = 1'b1;
        request_address = slot_address(solve_row, 1'b1);
        request_data    = slot_word[1];
      end
      SOLVE_WRITE_T: begin
        request_write   = 1'b1;
        request_address = {2'b01, solve_row};
        request_data    = row_word;
      end
      default: begin
      end
    endcase
  end

  // ----------------------------------------------------------------------------
  // Read returns
  // ----------------------------------------------------------------------------
  // A read word reaches read_word three cycles after its request.
  logic [1:0] return_to [3];
  logic [2:0] return_lane [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_to[0] <= TO_NONE;
      return_to[1] <= TO_NONE;
      return_to[2] <= TO_NONE;
    end else begin
      return_to[0] <= destination;
      return_to[1] <= return_to[0];
      return_to[2] <= return_to[1];
    end
  end

  always_ff @(posedge clk) begin
    return_lane[0] <= destination_lane;
    return_lane[1] <= return_lane[0];
    return_lane[2] <= return_lane[1];
  end

  // ----------------------------------------------------------------------------
  // Operation delay
  // ----------------------------------------------------------------------------
  // A solve step runs three cycles after its request, when its working row
  // word has reached read_word.
  logic       operate [3];
  logic [3:0] operate_lane [3];
  logic [3:0] operate_sweep [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operate[0] <= 1'b0;
      operate[1] <= 1'b0;
      operate[2] <= 1'b0;
    end else begin
      operate[0] <= solve_state == SOLVE_OPERATE;
      operate[1] <= operate[0];
      operate[2] <= operate[1];
    end
  end

  always_ff @(posedge clk) begin
    operate_lane[0]  <= lane;
    operate_lane[1]  <= operate_lane[0];
    operate_lane[2]  <= operate_lane[1];
    operate_sweep[0] <= sweep;
    operate_sweep[1] <= operate_sweep[0];
    operate_sweep[2] <= operate_sweep[1];
  end

  // ----------------------------------------------------------------------------
  // Multiplier
  // ----------------------------------------------------------------------------
  logic [31:0] multiplicand;
  logic [31:0] multiplier;
  logic [1:0]  issue_kind;
  logic [3:0]  issue_lane;
  logic        issue_first;

  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [1:0]  mul_kind [4];
  logic [3:0]  mul_lane [4];
  logic        mul_first [4];

  always_comb begin
    multiplicand = stream_value;
    multiplier   = {query_row[stream_column], 16'd0};
    issue_kind   = MUL_NONE;
    issue_lane   = stream_column;
    issue_first  = 1'b0;
    if (decay_arrives) begin
      issue_kind = MUL_MASK;
    end else if (weight_issue) begin
      multiplicand = beta;
      multiplier   = decay_held;
    end else if (strength_valid[1]) begin
      multiplicand = product;
      multiplier   = {read_word[16*strength_lane[1] +: 16], 16'd0};
      issue_kind   = MUL_STRENGTH;
      issue_lane   = strength_lane[1];
    end else if (operate[2]) begin
      multiplicand = strength;
      multiplier   = read_word[32*operate_lane[2][2:0] +: 32];
      issue_kind   = MUL_WORK;
      issue_lane   = operate_lane[2];
      issue_first  = operate_lane[2] == operate_sweep[2];
    end
  end

  always_ff @(posedge clk) begin
    mul_a <= multiplicand;
    mul_b <= multiplier;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        mul_kind[stage] <= MUL_NONE;
      end
    end else begin
      mul_kind[0] <= issue_kind;
      for (int stage = 1; stage < 4; stage++) begin
        mul_kind[stage] <= mul_kind[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    mul_lane[0]  <= issue_lane;
    mul_first[0] <= issue_first;
    for (int stage = 1; stage < 4; stage++) begin
      mul_lane[stage]  <= mul_lane[stage-1];
      mul_first[stage] <= mul_first[stage-1];
    end
  end

  gdr_fp32_mul u_mul (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  // ----------------------------------------------------------------------------
  // Adder
  // ----------------------------------------------------------------------------
  // The adder and its operand registers sit in the prep unit, shared with
  // the decay unit, which is idle by the time the solve starts.
  logic       add_valid [4];
  logic [3:0] add_lane [4];

  assign add_a = mul_first[3] ? 32'd0 : work[mul_lane[3]];
  assign add_b = product ^ SIGN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        add_valid[stage] <= 1'b0;
      end
    end else begin
      add_valid[0] <= mul_kind[3] == MUL_WORK;
      for (int stage = 1; stage < 4; stage++) begin
        add_valid[stage] <= add_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    add_lane[0] <= mul_lane[3];
    for (int stage = 1; stage < 4; stage++) begin
      add_lane[stage] <= add_lane[stage-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Row registers
  // ----------------------------------------------------------------------------
  // Every W update also lands rounded in query_row, so each lane ends with
  // T[i][m] from the last update. beta_i goes in while the W row is written.
  logic [31:0] round_input;
  logic [15:0] rounded;
  logic [3:0]  round_lane;
  logic        round_write;

  always_comb begin
    if (add_valid[3]) begin
      round_input = sum;
      round_lane  = add_lane[3];
    end else if (solve_state == SOLVE_WRITE_LOW) begin
      round_input = beta;
      round_lane  = solve_row;
    end else begin
      round_input = product;
      round_lane  = mul_lane[3];
    end
  end

  assign round_write = add_valid[3] || (solve_state == SOLVE_WRITE_LOW) || (mul_kind[3] == MUL_MASK);

  gdr_bf16_round u_round (
    .value   (round_input),
    .rounded (rounded)
  );

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (return_to[2] == TO_QUERY) begin
        query_row[index] <= read_word[16*index +: 16];
      end else if (round_write && (round_lane == 4'(index))) begin
        query_row[index] <= rounded;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (add_valid[3] && (add_lane[3] == 4'(index))) begin
        work[index] <= sum;
      end else if ((mul_kind[3] == MUL_STRENGTH) && (mul_lane[3] == 4'(index))) begin
        work[index] <= product;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_to[2] == TO_BETA) begin
      beta <= read_word[32*return_lane[2] +: 32];
    end
    if (return_to[2] == TO_STRENGTH) begin
      strength <= read_word[32*return_lane[2] +: 32];
    end
  end

  // ----------------------------------------------------------------------------
  // Schedule checks
  // ----------------------------------------------------------------------------
  // The mask runs on fixed offsets from the decay stream. These checks catch
  // a latency change in any of its pipelines.
  // Row 0 follows the start marker after its reads, while the later steps
  // of that sequence have nothing to do.
  boundary_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    boundary |-> ((boundary_step == 4'd0) || ((next_row == 5'd0) && (boundary_step > 4'd4))) && !write_scale_low);
  scale_write_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_scale_low |-> (boundary_step == 4'd0));
  phases_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (solve_state != SOLVE_IDLE) |-> (boundary_step == 4'd0) && !stream_valid && !write_scale_low);
  one_multiply : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({decay_arrives, weight_issue, strength_valid[1], operate[2]}));
  one_rounding : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({add_valid[3], solve_state == SOLVE_WRITE_LOW, mul_kind[3] == MUL_MASK}));
  query_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (return_to[2] == TO_QUERY) |-> !round_write);

endmodule
