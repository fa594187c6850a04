// ============================================================================
// gdr_bf16_round.sv : FP32 to BF16, round to nearest even
// ============================================================================
module gdr_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic round_up;
  logic zero;
  logic not_a_number;

  assign round_up     = value[15] & (value[16] | (value[14:0] != 15'd0));
  assign zero         = value[30:23] == 8'd0;
  assign not_a_number = (value[30:23] == 8'hff) & (value[22:0] != 23'd0);

  always_comb begin
    if (not_a_number) begin
      rounded = 16'h7fc0;
    end else if (zero) begin
      rounded = {value[31], 15'd0};
    end else begin
      rounded = value[31:16] + {15'd0, round_up};
    end
  end

endmodule
