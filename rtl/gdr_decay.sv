// ============================================================================
// gdr_decay.sv : log-decay prefix and decay factor stream
// ============================================================================
module gdr_decay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   load,
  input  logic [255:0] read_word,
  input  logic         begin_prefix,
  output logic         adding,
  output logic [31:0]  add_a,
  output logic [31:0]  add_b,
  input  logic [31:0]  sum,
  output logic         stream_valid,
  output logic [1:0]   stream_kind,
  output logic [3:0]   stream_row,
  output logic [3:0]   stream_column,
  output logic [31:0]  stream_value
);

  localparam logic [31:0] MINUS_128 = 32'hc3000000;
  localparam logic [31:0] MINUS_0   = 32'h80000000;

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_GAMMA = 2'd1;
  localparam logic [1:0] KIND_DECAY = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    PREFIX,
    START,
    GAP,
    GAMMA,
    DECAY,
    SPACE
  } state_t;

  // ----------------------------------------------------------------------------
  // Clamp at load
  // ----------------------------------------------------------------------------
  function automatic logic [31:0] clamp(input logic [31:0] value);
    if ((value[30:23] == 8'hff) && (value[22:0] != 23'd0)) begin
      return MINUS_128;
    end else if ((value[30:23] == 8'd0) || !value[31]) begin
      return 32'd0;
    end else if (value[30:0] > MINUS_128[30:0]) begin
      return MINUS_128;
    end else begin
      return value;
    end
  endfunction

  logic [31:0] prefix [16];

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  state_t     state;
  logic [3:0] row;
  logic [3:0] column;
  logic [1:0] count;
  logic       issue;
  logic [1:0] issue_kind;
  logic       prefix_issue;
  logic       prefix_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= IDLE;
      row    <= 4'd0;
      column <= 4'd0;
      count  <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_prefix) begin
            state  <= PREFIX;
            row    <= 4'd1;
            column <= 4'd0;
            count  <= 2'd0;
          end
        end

        // One add every four cycles, the adder latency plus its operand register.
        PREFIX: begin
          if (row == 4'd0) begin
            state <= START;
          end else begin
            count <= count + 2'd1;
            if (count == 2'd3) begin
              row <= row + 4'd1;
            end
          end
        end

        // Arguments leave three cycles apart, with four idle cycles before
        // each gamma, to match the multiplier slots and the boundary SRAM
        // accesses of the mask.
        START: begin
          state <= GAP;
          count <= 2'd0;
        end

        GAP: begin
          count <= count + 2'd1;
          if (count == 2'd3) begin
            state <= GAMMA;
          end
        end

        GAMMA: begin
          state  <= DECAY;
          column <= 4'd0;
        end

        DECAY: begin
          count <= 2'd0;
          if (column == row) begin
            if (row == 4'd15) begin
              state <= IDLE;
            end else begin
              state <= GAP;
              row   <= row + 4'd1;
            end
          end else begin
            state <= SPACE;
          end
        end

        SPACE: begin
          count <= count + 2'd1;
          if (count == 2'd1) begin
            state  <= DECAY;
            column <= column + 4'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The prefix loop wraps the row count from 15 to 0 to store its last sum.
  assign prefix_issue = (state == PREFIX) && (count == 2'd0) && (row != 4'd0);
  assign prefix_store = (state == PREFIX) && (count == 2'd0) && (row != 4'd1);
  assign issue        = (state == START) || (state == GAMMA) || (state == DECAY);

  always_comb begin
    case (state)
      GAMMA:   issue_kind = KIND_GAMMA;
      DECAY:   issue_kind = KIND_DECAY;
      default: issue_kind = KIND_START;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Prefix registers
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (load[0]) begin
        prefix[lane] <= clamp(read_word[32*lane +: 32]);
      end
      if (load[1]) begin
        prefix[8+lane] <= clamp(read_word[32*lane +: 32]);
      end
    end
    if (prefix_store) begin
      prefix[row - 4'd1] <= sum;
    end
  end

  // ----------------------------------------------------------------------------
  // Adder operands
  // ----------------------------------------------------------------------------
  // The adder is shared with the solve and registers its operands, so a sum
  // returns four cycles after its operands.
  logic [2:0] operand_tag;
  logic [2:0] sum_tags [3];
  logic [2:0] stream_tag;

  assign adding = state != IDLE;

  always_comb begin
    if (prefix_issue) begin
      add_a = (row == 4'd1) ? prefix[0] : sum;
      add_b = prefix[row];
    end else begin
      add_a = prefix[row];
      add_b = (state == DECAY) ? (prefix[column] ^ MINUS_0) : MINUS_0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_tag <= '0;
      sum_tags[0] <= '0;
      sum_tags[1] <= '0;
      sum_tags[2] <= '0;
    end else begin
      operand_tag <= {issue, issue_kind};
      sum_tags[0] <= operand_tag;
      sum_tags[1] <= sum_tags[0];
      sum_tags[2] <= sum_tags[1];
    end
  end

  // ----------------------------------------------------------------------------
  // Exponential
  // ----------------------------------------------------------------------------
  gdr_exp #(
    .TAG_BITS (3)
  ) u_exp (
    .clk      (clk),
    .rst_n    (rst_n),
    .argument (sum),
    .tag_in   (sum_tags[2]),
    .result   (stream_value),
    .tag_out  (stream_tag)
  );

  assign stream_valid = stream_tag[2];
  assign stream_kind  = stream_tag[1:0];

  // ----------------------------------------------------------------------------
  // Stream position
  // ----------------------------------------------------------------------------
  // Results come back in issue order, so counting them gives row and column.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_row    <= 4'd0;
      stream_column <= 4'd0;
    end else if (stream_valid) begin
      case (stream_kind)
        KIND_START: begin
          stream_row <= 4'd0;
        end
        KIND_GAMMA: begin
          stream_column <= 4'd0;
        end
        default: begin
          if (stream_column == stream_row) begin
            stream_row <= stream_row + 4'd1;
          end else begin
            stream_column <= stream_column + 4'd1;
          end
        end
      endcase
    end
  end

endmodule
