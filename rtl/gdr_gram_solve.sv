// ============================================================================
// gdr_gram_solve.sv : operation schedule of the prep unit
// ============================================================================
module gdr_gram_solve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        launch,
  output logic [1:0]  next_phase,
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
  output logic        multiply_sum,
  output logic        multiply_factor,
  output logic        multiply_lane,
  output logic        multiply_held,
  output logic        multiply_one,
  output logic        multiply_by_scale,
  output logic        multiply_by_beta,
  output logic        multiply_by_lane,
  output logic        multiply_by_one,
  output logic        hold_product,
  output logic        add_final,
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
  logic [1:0] phase;
  logic       issue;

  assign next_phase = launch ? 2'd3 : phase + 2'd1;
  assign issue      = phase == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= next_phase;
    end
  end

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
  // upcoming is what the stages hold in the next cycle, from which the
  // datapath selects are registered a cycle ahead.
  operation_t stage [STAGES];
  operation_t upcoming [STAGES];

  always_comb begin
    for (int index = 0; index < STAGES; index++) begin
      upcoming[index] = stage[index];
    end
    if (issue) begin
      upcoming[0] = next;
      if (!ready) begin
        upcoming[0].kind = OP_NONE;
      end
      for (int index = 1; index < STAGES; index++) begin
        upcoming[index] = stage[index-1];
      end
    end
    if (launch) begin
      for (int index = 0; index < STAGES; index++) begin
        upcoming[index].kind = OP_NONE;
      end
    end
  end

  // Kinds and flags take the reset, positions do not.
  always_ff @(posedge clk) begin
    for (int index = 0; index < STAGES; index++) begin
      stage[index].row  <= upcoming[index].row;
      stage[index].lane <= upcoming[index].lane;
      stage[index].term <= upcoming[index].term;
    end
    if (!rst_n) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index].kind  <= OP_NONE;
        stage[index].first <= 1'b0;
        stage[index].land  <= 1'b0;
        stage[index].write <= 1'b0;
        stage[index].last  <= 1'b0;
      end
    end else begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index].kind  <= upcoming[index].kind;
        stage[index].first <= upcoming[index].first;
        stage[index].land  <= upcoming[index].land;
        stage[index].write <= upcoming[index].write;
        stage[index].last  <= upcoming[index].last;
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
  operation_t final_slot;
  operation_t prefix_slot;

  assign argument_slot = stage[0];
  assign prefix_slot   = stage[2];
  assign weight_slot   = stage[5];
  assign operand_slot  = stage[6];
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

  // ----------------------------------------------------------------------------
  // Datapath selects
  // ----------------------------------------------------------------------------
  // Read words arrive in phases 2, 0 and 1. The argument sum comes at offset
  // 2, the products at 24 and 29, the last sum at 33 and the landing at 37
  // (the prefix lands at 6).
  function automatic logic from_exp(input kind_t kind);
    return (kind == OP_MASK) || (kind == OP_WEIGHT) || (kind == OP_GAMMA) || (kind == OP_SCALE);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_lane         <= 4'd0;
      data_half         <= 1'b0;
      capture_prefix    <= 1'b0;
      capture_beta      <= 1'b0;
      argument_prefix   <= 1'b0;
      argument_chain    <= 1'b0;
      argument_row      <= 1'b0;
      multiply_sum      <= 1'b0;
      multiply_factor   <= 1'b0;
      multiply_lane     <= 1'b0;
      multiply_held     <= 1'b0;
      multiply_one      <= 1'b1;
      multiply_by_scale <= 1'b0;
      multiply_by_beta  <= 1'b0;
      multiply_by_lane  <= 1'b0;
      multiply_by_one   <= 1'b1;
      hold_product      <= 1'b0;
      add_final         <= 1'b0;
      final_accumulate  <= 1'b0;
      final_restart     <= 1'b0;
      land              <= 1'b0;
      land_half         <= 1'b0;
      land_beta         <= 1'b0;
      land_lane         <= 4'd0;
    end else begin
      data_lane         <= 4'd0;
      data_half         <= 1'b0;
      capture_prefix    <= 1'b0;
      capture_beta      <= 1'b0;
      multiply_sum      <= 1'b0;
      multiply_factor   <= 1'b0;
      multiply_lane     <= 1'b0;
      multiply_held     <= 1'b0;
      multiply_one      <= 1'b1;
      multiply_by_scale <= 1'b0;
      multiply_by_beta  <= 1'b0;
      multiply_by_lane  <= 1'b0;
      multiply_by_one   <= 1'b1;
      hold_product      <= 1'b0;
      add_final         <= 1'b0;
      land              <= 1'b0;
      land_half         <= 1'b0;
      land_beta         <= 1'b0;
      case (next_phase)
        2'd2: begin
          data_lane         <= {1'b0, upcoming[0].lane[2:0]};
          capture_prefix    <= upcoming[0].kind == OP_LOAD;
          argument_prefix   <= upcoming[0].kind == OP_PREFIX;
          argument_chain    <= !upcoming[0].first;
          argument_row      <= upcoming[0].kind != OP_GAMMA;
          multiply_sum      <= 1'b1;
          multiply_one      <= 1'b0;
          multiply_by_scale <= 1'b1;
          multiply_by_one   <= 1'b0;
          land              <= upcoming[1].kind == OP_PREFIX;
          land_lane         <= {1'b0, upcoming[1].lane[2:0]};
        end
        2'd0: begin
          data_lane        <= {1'b0, (upcoming[6].kind == OP_UPDATE) ? upcoming[6].term[2:0] : upcoming[6].lane[2:0]};
          capture_beta     <= upcoming[6].kind == OP_LOAD;
          multiply_factor  <= from_exp(upcoming[6].kind);
          multiply_lane    <= upcoming[6].kind == OP_UPDATE;
          multiply_one     <= !from_exp(upcoming[6].kind) && (upcoming[6].kind != OP_UPDATE);
          multiply_by_beta <= upcoming[6].kind == OP_WEIGHT;
          multiply_by_one  <= upcoming[6].kind != OP_WEIGHT;
          hold_product     <= 1'b1;
        end
        2'd1: begin
          data_half        <= (upcoming[7].kind == OP_MASK) || (upcoming[7].kind == OP_WEIGHT);
          data_lane        <= ((upcoming[7].kind == OP_MASK) || (upcoming[7].kind == OP_WEIGHT))
                              ? upcoming[7].lane : {1'b0, upcoming[7].lane[2:0]};
          multiply_held    <= 1'b1;
          multiply_one     <= 1'b0;
          multiply_by_lane <= (upcoming[7].kind != OP_GAMMA) && (upcoming[7].kind != OP_SCALE);
          multiply_by_one  <= (upcoming[7].kind == OP_GAMMA) || (upcoming[7].kind == OP_SCALE);
          add_final        <= 1'b1;
          final_accumulate <= upcoming[8].kind == OP_UPDATE;
          final_restart    <= upcoming[8].first;
          land_lane        <= upcoming[9].lane;
          case (upcoming[9].kind)
            OP_MASK, OP_ROUND: begin
              land      <= 1'b1;
              land_half <= 1'b1;
            end
            OP_WEIGHT, OP_GAMMA, OP_SCALE: begin
              land <= 1'b1;
            end
            OP_BETA: begin
              land      <= 1'b1;
              land_beta <= 1'b1;
            end
            OP_UPDATE: begin
              land <= upcoming[9].land;
            end
            default: begin
            end
          endcase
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
