// ============================================================================
// gdr_fp32_mul.sv : pipelined FP32 multiplier with flush to zero
// ============================================================================
module gdr_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // ----------------------------------------------------------------------------
  // Stage 1: unpack and partial products
  // ----------------------------------------------------------------------------
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        zero_a;
  logic        zero_b;
  logic        infinite_a;
  logic        infinite_b;
  logic        not_a_number_a;
  logic        not_a_number_b;

  logic        sign_1;
  logic        zero_1;
  logic        infinite_1;
  logic        not_a_number_1;
  logic [9:0]  exponent_1;
  logic [23:0] low_low_1;
  logic [23:0] low_high_1;
  logic [23:0] high_low_1;
  logic [23:0] high_high_1;

  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};

  // Operand classes
  assign zero_a         = a[30:23] == 8'd0;
  assign zero_b         = b[30:23] == 8'd0;
  assign infinite_a     = a[30:23] == 8'hff;
  assign infinite_b     = b[30:23] == 8'hff;
  assign not_a_number_a = infinite_a & (a[22:0] != 23'd0);
  assign not_a_number_b = infinite_b & (b[22:0] != 23'd0);

  always_ff @(posedge clk) begin
    sign_1         <= a[31] ^ b[31];
    zero_1         <= zero_a | zero_b;
    infinite_1     <= infinite_a | infinite_b;
    not_a_number_1 <= not_a_number_a | not_a_number_b | ((zero_a | zero_b) & (infinite_a | infinite_b));
    exponent_1     <= {2'd0, a[30:23]} + {2'd0, b[30:23]};
    low_low_1      <= significand_a[11:0]  * significand_b[11:0];
    low_high_1     <= significand_a[11:0]  * significand_b[23:12];
    high_low_1     <= significand_a[23:12] * significand_b[11:0];
    high_high_1    <= significand_a[23:12] * significand_b[23:12];
  end

  // ----------------------------------------------------------------------------
  // Stage 2: product sum
  // ----------------------------------------------------------------------------
  logic        sign_2;
  logic        zero_2;
  logic        infinite_2;
  logic        not_a_number_2;
  logic [9:0]  exponent_2;
  logic [47:0] significand_2;

  always_ff @(posedge clk) begin
    sign_2         <= sign_1;
    zero_2         <= zero_1;
    infinite_2     <= infinite_1;
    not_a_number_2 <= not_a_number_1;
    exponent_2     <= exponent_1;
    significand_2  <= {high_high_1, low_low_1}
                      + {12'd0, low_high_1, 12'd0}
                      + {12'd0, high_low_1, 12'd0};
  end

  // ----------------------------------------------------------------------------
  // Stage 3: normalize, round and pack
  // ----------------------------------------------------------------------------
  logic        normalize;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_adjust;
  logic [9:0]  exponent_final;
  logic        underflow;
  logic        overflow;

  assign normalize = significand_2[47];
  assign kept      = normalize ? significand_2[47:24] : significand_2[46:23];
  assign guard     = normalize ? significand_2[23] : significand_2[22];
  assign sticky    = (significand_2[21:0] != 22'd0) | (normalize & significand_2[22]);
  assign round_up  = guard & (sticky | kept[0]);
  assign rounded   = {1'b0, kept} + {24'd0, round_up};

  // Exponent and range
  assign exponent_adjust = {8'd0, normalize} + {9'd0, rounded[24]};
  assign exponent_final  = exponent_2 + exponent_adjust - 10'd127;
  assign underflow       = zero_2 | ((exponent_2 + exponent_adjust) < 10'd128);
  assign overflow        = infinite_2 | ((exponent_2 + exponent_adjust) >= 10'd382);

  always_ff @(posedge clk) begin
    if (not_a_number_2) begin
      product <= 32'h7fc00000;
    end else if (infinite_2) begin
      product <= {sign_2, 8'hff, 23'd0};
    end else if (underflow) begin
      product <= {sign_2, 31'd0};
    end else if (overflow) begin
      product <= {sign_2, 8'hff, 23'd0};
    end else begin
      product <= {sign_2, exponent_final[7:0], rounded[22:0]};
    end
  end

endmodule
