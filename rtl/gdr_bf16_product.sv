// ============================================================================
// gdr_bf16_product.sv : exact FP32 product of two BF16 values
// ============================================================================
module gdr_bf16_product (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic        sign;
  logic        zero;
  logic        infinite;
  logic        not_a_number;
  logic [15:0] significand;
  logic [9:0]  exponent_sum;
  logic [7:0]  exponent;
  logic        underflow;
  logic        overflow;

  // Operand classes
  assign sign         = a[15] ^ b[15];
  assign zero         = (a[14:7] == 8'd0) | (b[14:7] == 8'd0);
  assign infinite     = (a[14:7] == 8'hff) | (b[14:7] == 8'hff);
  assign not_a_number = ((a[14:7] == 8'hff) & (a[6:0] != 7'd0))
                      | ((b[14:7] == 8'hff) & (b[6:0] != 7'd0))
                      | (zero & infinite);

  // Significand product and exponent
  assign significand  = {1'b1, a[6:0]} * {1'b1, b[6:0]};
  assign exponent_sum = {2'd0, a[14:7]} + {2'd0, b[14:7]};
  assign exponent     = a[14:7] + b[14:7] + 8'd129 + {7'd0, significand[15]};
  assign underflow    = exponent_sum < (significand[15] ? 10'd127 : 10'd128);
  assign overflow     = exponent_sum >= (significand[15] ? 10'd381 : 10'd382);

  // Result register
  always_ff @(posedge clk) begin
    if (not_a_number) begin
      product <= 32'h7fc00000;
    end else if (infinite) begin
      product <= {sign, 8'hff, 23'd0};
    end else if (zero | underflow) begin
      product <= {sign, 31'd0};
    end else if (overflow) begin
      product <= {sign, 8'hff, 23'd0};
    end else if (significand[15]) begin
      product <= {sign, exponent, significand[14:0], 8'd0};
    end else begin
      product <= {sign, exponent, significand[13:0], 9'd0};
    end
  end

endmodule
