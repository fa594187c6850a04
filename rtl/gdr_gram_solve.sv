// ============================================================================
// gdr_gram_solve.sv : operation schedule of the prep unit
// ============================================================================
module gdr_gram_solve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        launch,
  output logic [1:0]  phase,
  output logic        request_read,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [3:0]  data_lane,
  output logic        data_half,
  output logic        capture_prefix,
  output logic        capture_beta,
  output logic        argument_prefix,
  output logic        argument_chain,
  output logic        argument_row,
  output logic        first_from_exp,
  output logic        first_from_weight,
  output logic        first_by_beta,
  output logic        second_by_operand,
  output logic        final_accumulate,
  output logic        final_restart,
  output logic        land,
  output logic        land_half,
  output logic        land_beta,
  output logic [3:0]  land_lane,
  output logic        finished
);

  localparam int STAGES = 10;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_PREFIX,
    OP_LOAD,
    OP_MASK,
    OP_WEIGHT,
    OP_GAMMA,
    OP_SCALE,
    OP_ROUND,
    OP_UPDATE,
    OP_BETA
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic       first;
    logic       land;
    logic       write;
    logic       last;
    logic [3:0] row;
    logic [3:0] lane;
    logic [3:0] term;
  } operation_t;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_PREFIX,
    STEP_LOAD,
    STEP_WEIGHT,
    STEP_ROUND,
    STEP_MASK,
    STEP_BETA,
    STEP_UPDATE,
    STEP_GAMMA,
    STEP_SCALE
  } step_t;

  // Working row j at word 40 + j (j < 8) or words 48 + 2(j - 8) and 49 + 2(j - 8).
  function automatic logic [5:0] slot_address(input logic [3:0] row, input logic high);
    if (row[3]) begin
      return {2'b11, row[2:0], high};
    end else begin
      return {3'b101, row[2:0]};
    end
  endfunction

  function automatic logic [5:0] write_address(input operation_t operation);
    case (operation.kind)
      OP_PREFIX: return {5'b10011, operation.lane[3]};
      OP_MASK:   return {2'b00, operation.row};
      OP_ROUND:  return {2'b01, operation.row};
      OP_GAMMA:  return {5'b10010, operation.lane[3]};
      OP_SCALE:  return {5'b10011, operation.lane[3]};
      default:   return slot_address(operation.row, operation.lane[3]);
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Slot phase
  // ----------------------------------------------------------------------------
  // Every operation owns a slot of four cycles. Each shared resource is used
  // at fixed offsets from the slot start whose residues differ, so any mix of
  // operations is free of conflicts.
  logic issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (launch) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign issue = phase == 2'd3;

  // ----------------------------------------------------------------------------
  // Operation sequence
  // ----------------------------------------------------------------------------
  // The prefixes wait in words 38 and 39 until c_i replaces them at the end.
  // Row i loads g_i and beta_i, then forms A row i, T row i - 1, Mq row i and
  // W row i, so that each T row is read well after its W row is written.
  step_t      step;
  logic [4:0] row;
  logic [3:0] count;
  logic [3:0] inner;
  logic [1:0] since_beta;

  operation_t next;
  logic       ready;
  logic [3:0] row_low;
  logic [3:0] last_column;
  logic       chain_end;

  assign row_low     = row[3:0];
  assign last_column = row_low - 4'd1;
  assign chain_end   = inner == last_column;

  always_comb begin
    next       = '0;
    next.kind  = OP_NONE;
    next.row   = row_low;
    next.lane  = count;
    next.term = inner;
    ready      = 1'b1;
    case (step)
      STEP_PREFIX: begin
        next.kind  = OP_PREFIX;
        next.first = count == 4'd0;
        next.write = count[2:0] == 3'd7;
      end
      STEP_LOAD: begin
        ready     = since_beta == 2'd3;
        next.kind = OP_LOAD;
        next.lane = row_low;
      end
      STEP_WEIGHT: begin
        next.kind  = OP_WEIGHT;
        next.write = (count == last_column) || (count == 4'd7);
      end
      STEP_ROUND: begin
        next.kind  = OP_ROUND;
        next.row   = last_column;
        next.write = count == last_column;
      end
      STEP_MASK: begin
        next.kind  = OP_MASK;
        next.write = count == row_low;
      end
      STEP_BETA: begin
        next.kind  = OP_BETA;
        next.lane  = row_low;
        next.write = (row_low == 4'd0) || (row_low == 4'd8);
      end
      STEP_UPDATE: begin
        next.kind  = OP_UPDATE;
        next.first = inner == count;
        next.land  = chain_end;
        next.write = chain_end && ((count == last_column) || (count == 4'd7));
      end
      STEP_GAMMA: begin
        next.kind  = OP_GAMMA;
        next.write = count[2:0] == 3'd7;
      end
      STEP_SCALE: begin
        next.kind  = OP_SCALE;
        next.write = count[2:0] == 3'd7;
        next.last  = count == 4'd15;
      end
      default: begin
      end
    endcase
  end

  // Row 16 stands for the T row of token 15, which follows the last solve.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step  <= STEP_IDLE;
      row   <= 5'd0;
      count <= 4'd0;
      inner <= 4'd0;
    end else if (launch) begin
      step  <= STEP_PREFIX;
      row   <= 5'd0;
      count <= 4'd0;
      inner <= 4'd0;
    end else if (issue && ready) begin
      case (step)
        STEP_PREFIX: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            step <= STEP_LOAD;
          end
        end

        STEP_LOAD: begin
          count <= 4'd0;
          step  <= (row_low == 4'd0) ? STEP_MASK : STEP_WEIGHT;
        end

        STEP_WEIGHT: begin
          count <= count + 4'd1;
          if (count == last_column) begin
            count <= 4'd0;
            step  <= STEP_ROUND;
          end
        end

        STEP_ROUND: begin
          count <= count + 4'd1;
          if (count == last_column) begin
            count <= 4'd0;
            step  <= row[4] ? STEP_GAMMA : STEP_MASK;
          end
        end

        STEP_MASK: begin
          count <= count + 4'd1;
          if (count == row_low) begin
            count <= 4'd0;
            inner <= 4'd0;
            step  <= row_low[3] ? STEP_UPDATE : STEP_BETA;
          end
        end

        // Rows from 8 place beta_i between the chains of the two words.
        STEP_BETA: begin
          count <= {row_low[3], 3'd0};
          inner <= {row_low[3], 3'd0};
          if ((row_low == 4'd0) || (row_low == 4'd8)) begin
            row  <= row + 5'd1;
            step <= STEP_LOAD;
          end else begin
            step <= STEP_UPDATE;
          end
        end

        STEP_UPDATE: begin
          inner <= inner + 4'd1;
          if (chain_end) begin
            count <= count + 4'd1;
            inner <= count + 4'd1;
            if (row_low[3] && (count == 4'd7)) begin
              step <= STEP_BETA;
            end else if (count == last_column) begin
              row   <= row + 5'd1;
              count <= 4'd0;
              step  <= (row_low == 4'd15) ? STEP_ROUND : STEP_LOAD;
            end
          end
        end

        STEP_GAMMA: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            step <= STEP_SCALE;
          end
        end

        STEP_SCALE: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            step <= STEP_IDLE;
          end
        end

        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Beta distance
  // ----------------------------------------------------------------------------
  // beta_i lands 37 cycles into its slot and the next load replaces the beta
  // register 24 cycles into its own, so a load waits four slots after a beta.
  // The order of the operations keeps every read of a word after its write,
  // which the check below confirms.
  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      since_beta <= 2'd3;
    end else if (issue) begin
      if (next.kind == OP_BETA) begin
        since_beta <= 2'd0;
      end else if (since_beta != 2'd3) begin
        since_beta <= since_beta + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Operations in flight
  // ----------------------------------------------------------------------------
  operation_t stage [STAGES];

  // Kinds and flags take the reset, positions do not.
  always_ff @(posedge clk) begin
    if (issue) begin
      stage[0].row   <= next.row;
      stage[0].lane  <= next.lane;
      stage[0].term <= next.term;
      for (int index = 1; index < STAGES; index++) begin
        stage[index].row   <= stage[index-1].row;
        stage[index].lane  <= stage[index-1].lane;
        stage[index].term <= stage[index-1].term;
      end
    end
    if (!rst_n || launch) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index].kind  <= OP_NONE;
        stage[index].first <= 1'b0;
        stage[index].land  <= 1'b0;
        stage[index].write <= 1'b0;
        stage[index].last  <= 1'b0;
      end
    end else if (issue) begin
      stage[0].kind  <= ready ? next.kind : OP_NONE;
      stage[0].first <= next.first;
      stage[0].land  <= ready && next.land;
      stage[0].write <= ready && next.write;
      stage[0].last  <= ready && next.last;
      for (int index = 1; index < STAGES; index++) begin
        stage[index].kind  <= stage[index-1].kind;
        stage[index].first <= stage[index-1].first;
        stage[index].land  <= stage[index-1].land;
        stage[index].write <= stage[index-1].write;
        stage[index].last  <= stage[index-1].last;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // SRAM requests
  // ----------------------------------------------------------------------------
  // Reads at offsets 0, 22 and 27 and writes at 37 (9 for the prefix) fall on
  // phases 0, 2, 3 and 1. A read lane is taken two cycles after its request.
  operation_t argument_slot;
  operation_t weight_slot;
  operation_t operand_slot;
  operation_t write_slot;
  operation_t prefix_slot;
  operation_t first_slot;
  operation_t second_slot;
  operation_t final_slot;
  operation_t early_slot;

  assign argument_slot = stage[0];
  assign early_slot    = stage[1];
  assign prefix_slot   = stage[2];
  assign weight_slot   = stage[5];
  assign operand_slot  = stage[6];
  assign first_slot    = stage[6];
  assign second_slot   = stage[7];
  assign final_slot    = stage[8];
  assign write_slot    = stage[9];

  always_comb begin
    request_read    = 1'b0;
    request_write   = 1'b0;
    request_address = {5'b10011, argument_slot.lane[3]};
    case (phase)
      2'd0: begin
        case (argument_slot.kind)
          OP_PREFIX: begin
            request_read    = 1'b1;
            request_address = {5'b10000, argument_slot.lane[3]};
          end
          OP_LOAD, OP_MASK, OP_WEIGHT, OP_GAMMA, OP_SCALE: begin
            request_read = 1'b1;
          end
          default: begin
          end
        endcase
      end
      2'd1: begin
        if ((prefix_slot.kind == OP_PREFIX) && prefix_slot.write) begin
          request_write   = 1'b1;
          request_address = write_address(prefix_slot);
        end
        if ((write_slot.kind != OP_NONE) && (write_slot.kind != OP_PREFIX) && write_slot.write) begin
          request_write   = 1'b1;
          request_address = write_address(write_slot);
        end
      end
      2'd2: begin
        case (weight_slot.kind)
          OP_UPDATE: begin
            request_read    = 1'b1;
            request_address = slot_address(weight_slot.row, weight_slot.term[3]);
          end
          OP_LOAD: begin
            request_read    = 1'b1;
            request_address = {5'b10001, weight_slot.lane[3]};
          end
          default: begin
          end
        endcase
      end
      default: begin
        case (operand_slot.kind)
          OP_MASK: begin
            request_read    = 1'b1;
            request_address = {2'b00, operand_slot.row};
          end
          OP_WEIGHT: begin
            request_read    = 1'b1;
            request_address = {2'b01, operand_slot.row};
          end
          OP_ROUND: begin
            request_read    = 1'b1;
            request_address = slot_address(operand_slot.row, operand_slot.lane[3]);
          end
          OP_UPDATE: begin
            request_read    = 1'b1;
            request_address = slot_address(operand_slot.term, operand_slot.lane[3]);
          end
          default: begin
          end
        endcase
      end
    endcase
  end

  // The words of the reads above arrive in phases 2, 0 and 1.
  always_comb begin
    data_half = 1'b0;
    case (phase)
      2'd2: data_lane = {1'b0, argument_slot.lane[2:0]};
      2'd0: data_lane = (first_slot.kind == OP_UPDATE) ? {1'b0, first_slot.term[2:0]}
                                                       : {1'b0, first_slot.lane[2:0]};
      2'd1: begin
        data_lane = second_slot.lane;
        data_half = (second_slot.kind == OP_MASK) || (second_slot.kind == OP_WEIGHT);
        if (!data_half) begin
          data_lane[3] = 1'b0;
        end
      end
      default: data_lane = 4'd0;
    endcase
  end

  assign capture_prefix = (phase == 2'd2) && (argument_slot.kind == OP_LOAD);
  assign capture_beta   = (phase == 2'd0) && (first_slot.kind == OP_LOAD);

  // ----------------------------------------------------------------------------
  // Datapath selects
  // ----------------------------------------------------------------------------
  // Argument sum at offset 2, products at 24 and 29, the last sum at 33 and
  // the landing at 37 (the prefix lands at 6).
  assign argument_prefix   = argument_slot.kind == OP_PREFIX;
  assign argument_chain    = !argument_slot.first;
  assign argument_row      = argument_slot.kind != OP_GAMMA;
  assign first_from_exp    = (first_slot.kind == OP_MASK) || (first_slot.kind == OP_WEIGHT)
                          || (first_slot.kind == OP_GAMMA) || (first_slot.kind == OP_SCALE);
  assign first_from_weight = first_slot.kind == OP_UPDATE;
  assign first_by_beta     = first_slot.kind == OP_WEIGHT;
  assign second_by_operand = (second_slot.kind != OP_GAMMA) && (second_slot.kind != OP_SCALE);
  assign final_accumulate  = final_slot.kind == OP_UPDATE;
  assign final_restart     = final_slot.first;

  always_comb begin
    land      = 1'b0;
    land_half = 1'b0;
    land_beta = 1'b0;
    land_lane = write_slot.lane;
    if (phase == 2'd2) begin
      land      = early_slot.kind == OP_PREFIX;
      land_lane = {1'b0, early_slot.lane[2:0]};
    end else if (phase == 2'd1) begin
      case (write_slot.kind)
        OP_MASK, OP_ROUND: begin
          land      = 1'b1;
          land_half = 1'b1;
        end
        OP_WEIGHT, OP_GAMMA, OP_SCALE, OP_BETA: begin
          land      = 1'b1;
          land_beta = write_slot.kind == OP_BETA;
        end
        OP_UPDATE: begin
          land = write_slot.land;
        end
        default: begin
        end
      endcase
    end
  end

  assign finished = (phase == 2'd1) && write_slot.last;

  // ----------------------------------------------------------------------------
  // Schedule checks
  // ----------------------------------------------------------------------------
  // A running sum may only continue the chain of the slot just ahead of it.
  chain_in_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((phase == 2'd1) && final_accumulate && !final_restart) |->
      (write_slot.kind == OP_UPDATE) && (write_slot.row == final_slot.row)
      && (write_slot.lane == final_slot.lane) && (write_slot.term + 4'd1 == final_slot.term));
  one_request : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(request_read && request_write));
  // A read must not pass a write of an older operation, which is pending
  // until phase 1 of stage 2 (prefix) or of stage 9. Younger operations may
  // overwrite the word later, as the mask does with its Q K^T row.
  function automatic logic write_pending(input logic [5:0] address, input int reader);
    int write_stage;
    write_pending = 1'b0;
    for (int index = reader + 1; index < STAGES; index++) begin
      write_stage = (stage[index].kind == OP_PREFIX) ? 2 : STAGES - 1;
      if (stage[index].write && (stage[index].kind != OP_NONE)
          && (write_address(stage[index]) == address)
          && ((index < write_stage) || ((index == write_stage) && (phase == 2'd0)))) begin
        write_pending = 1'b1;
      end
    end
  endfunction

  // The check reads the stages at the edge, so it is an immediate assertion.
  always @(posedge clk) begin
    if ((rst_n === 1'b1) && request_read) begin
      read_after_write : assert (!write_pending(request_address, (phase == 2'd0) ? 0 : ((phase == 2'd2) ? 5 : 6)));
    end
  end
  one_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !((phase == 2'd1) && (prefix_slot.kind == OP_PREFIX) && prefix_slot.write
      && (write_slot.kind != OP_PREFIX) && write_slot.write));

endmodule
