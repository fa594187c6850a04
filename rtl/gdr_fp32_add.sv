// ============================================================================
// gdr_fp32_add.sv : pipelined FP32 adder with flush to zero
// ============================================================================
module gdr_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // ----------------------------------------------------------------------------
  // Stage 1: flush, order by magnitude, exponent difference
  // ----------------------------------------------------------------------------
  logic        zero_a;
  logic        zero_b;
  logic        infinite_a;
  logic        infinite_b;
  logic        not_a_number_a;
  logic        not_a_number_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        a_larger;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  difference;

  logic        infinite_1;
  logic        not_a_number_1;
  logic        special_sign_1;
  logic        sign_1;
  logic        subtract_1;
  logic        zero_sign_1;
  logic [7:0]  exponent_1;
  logic [4:0]  difference_1;
  logic [23:0] larger_1;
  logic [23:0] smaller_1;

  assign zero_a         = a[30:23] == 8'd0;
  assign zero_b         = b[30:23] == 8'd0;
  assign infinite_a     = (a[30:23] == 8'hff) & (a[22:0] == 23'd0);
  assign infinite_b     = (b[30:23] == 8'hff) & (b[22:0] == 23'd0);
  assign not_a_number_a = (a[30:23] == 8'hff) & (a[22:0] != 23'd0);
  assign not_a_number_b = (b[30:23] == 8'hff) & (b[22:0] != 23'd0);
  assign magnitude_a    = zero_a ? 31'd0 : a[30:0];
  assign magnitude_b    = zero_b ? 31'd0 : b[30:0];
  assign significand_a  = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b  = zero_b ? 24'd0 : {1'b1, b[22:0]};
  assign a_larger       = magnitude_a >= magnitude_b;
  assign difference_ab  = a[30:23] - b[30:23];
  assign difference_ba  = b[30:23] - a[30:23];
  assign difference     = a_larger ? difference_ab : difference_ba;

  always_ff @(posedge clk) begin
    infinite_1     <= infinite_a | infinite_b;
    not_a_number_1 <= not_a_number_a | not_a_number_b | (infinite_a & infinite_b & (a[31] ^ b[31]));
    special_sign_1 <= infinite_a ? a[31] : b[31];
    sign_1         <= a_larger ? a[31] : b[31];
    subtract_1     <= a[31] ^ b[31];
    zero_sign_1    <= a[31] & b[31];
    exponent_1     <= a_larger ? a[30:23] : b[30:23];
    difference_1   <= (difference > 8'd31) ? 5'd31 : difference[4:0];
    larger_1       <= a_larger ? significand_a : significand_b;
    smaller_1      <= a_larger ? significand_b : significand_a;
  end

  // ----------------------------------------------------------------------------
  // Stage 2: align and add
  // ----------------------------------------------------------------------------
  // Three bits below the significand (guard, round, sticky) keep every
  // rounding exact, because a left shift of two or more only follows an
  // exponent difference of at most one. The sticky bit is set when a one
  // bit of the smaller significand lies more than two places below the
  // aligned field, which the count of its trailing zeros tells.
  logic [4:0]  trailing_zeros;
  logic [25:0] aligned;
  logic        aligned_sticky;

  logic        infinite_2;
  logic        not_a_number_2;
  logic        special_sign_2;
  logic        sign_2;
  logic        zero_sign_2;
  logic [7:0]  exponent_2;
  logic [27:0] total_2;

  always_comb begin
    trailing_zeros = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (smaller_1[bit_index]) begin
        trailing_zeros = 5'(bit_index);
      end
    end
  end

  assign aligned        = {smaller_1, 2'd0} >> difference_1;
  assign aligned_sticky = smaller_1[23] && ({1'b0, trailing_zeros} + 6'd3 <= {1'b0, difference_1});

  always_ff @(posedge clk) begin
    infinite_2     <= infinite_1;
    not_a_number_2 <= not_a_number_1;
    special_sign_2 <= special_sign_1;
    sign_2         <= sign_1;
    zero_sign_2    <= zero_sign_1;
    exponent_2     <= exponent_1;
    if (subtract_1) begin
      total_2 <= {1'b0, larger_1, 3'd0} - {1'b0, aligned, aligned_sticky};
    end else begin
      total_2 <= {1'b0, larger_1, 3'd0} + {1'b0, aligned, aligned_sticky};
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 3: normalize, round and pack
  // ----------------------------------------------------------------------------
  // Sums with their top bit at 27, 26 or 25 are rounded. Deeper cancellation
  // is exact and only shifts left, so the two paths run side by side.
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  round_exponent;
  logic        round_path;

  logic [4:0]  leading_zeros;
  logic [22:0] normalized;
  logic [9:0]  exact_exponent;

  logic [9:0]  exponent_final;
  logic [22:0] fraction_final;

  always_comb begin
    if (total_2[27]) begin
      kept   = total_2[27:4];
      guard  = total_2[3];
      sticky = total_2[2:0] != 3'd0;
    end else if (total_2[26]) begin
      kept   = total_2[26:3];
      guard  = total_2[2];
      sticky = total_2[1:0] != 2'd0;
    end else begin
      kept   = total_2[25:2];
      guard  = total_2[1];
      sticky = total_2[0];
    end
  end

  assign round_up       = guard & (sticky | kept[0]);
  assign rounded        = {1'b0, kept} + {24'd0, round_up};
  assign round_path     = total_2[27:25] != 3'd0;
  assign round_exponent = {2'd0, exponent_2} + {9'd0, total_2[27]} - {9'd0, ~total_2[27] & ~total_2[26]}
                        + {9'd0, rounded[24]};

  // An exact sum has its bits in 24 down to 2.
  always_comb begin
    leading_zeros = 5'd23;
    for (int bit_index = 2; bit_index <= 24; bit_index++) begin
      if (total_2[bit_index]) begin
        leading_zeros = 5'(24 - bit_index);
      end
    end
  end

  assign normalized     = total_2[24:2] << leading_zeros;
  assign exact_exponent = {2'd0, exponent_2} - {5'd0, leading_zeros} - 10'd2;

  assign exponent_final = round_path ? round_exponent : exact_exponent;
  assign fraction_final = round_path ? rounded[22:0] : {normalized[21:0], 1'b0};

  always_ff @(posedge clk) begin
    if (not_a_number_2) begin
      sum <= 32'h7fc00000;
    end else if (infinite_2) begin
      sum <= {special_sign_2, 8'hff, 23'd0};
    end else if (total_2 == 28'd0) begin
      sum <= {zero_sign_2, 31'd0};
    end else if (exponent_final[9] | (exponent_final == 10'd0)) begin
      sum <= {sign_2, 31'd0};
    end else if (exponent_final >= 10'd255) begin
      sum <= {sign_2, 8'hff, 23'd0};
    end else begin
      sum <= {sign_2, exponent_final[7:0], fraction_final};
    end
  end

endmodule
