// ============================================================================
// gdr_exp.sv : pipelined exponential of a non-positive FP32 value
// ============================================================================
module gdr_exp #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [31:0]         argument,
  input  logic [TAG_BITS-1:0] tag_in,
  output logic [31:0]         result,
  output logic [TAG_BITS-1:0] tag_out
);

  localparam logic [31:0] LOG2_E     = 32'h3fb8aa3b;
  localparam logic [30:0] MINUS_126  = 31'h42fc0000;
  localparam logic [29:0] LINEAR     = 30'h2c5c85fe;
  localparam logic [19:0] QUADRATIC  = 20'h0f5fdf;
  localparam int          LATENCY    = 11;

  // ----------------------------------------------------------------------------
  // Tag delay
  // ----------------------------------------------------------------------------
  logic [TAG_BITS-1:0] tags [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        tags[stage] <= '0;
      end
    end else begin
      tags[0] <= tag_in;
      for (int stage = 1; stage < LATENCY; stage++) begin
        tags[stage] <= tags[stage-1];
      end
    end
  end

  assign tag_out = tags[LATENCY-1];

  // ----------------------------------------------------------------------------
  // Stages 1 to 3: y = x log2(e)
  // ----------------------------------------------------------------------------
  logic [31:0] scaled;

  gdr_fp32_mul u_scale (
    .clk     (clk),
    .a       (argument),
    .b       (LOG2_E),
    .product (scaled)
  );

  // ----------------------------------------------------------------------------
  // Stage 4: fixed point Y = floor(y 2^24)
  // ----------------------------------------------------------------------------
  logic        scaled_zero;
  logic        scaled_small;
  logic [31:0] negated;
  logic [7:0]  right_shift;
  logic [2:0]  left_shift;
  logic [31:0] fixed;

  logic        flush_4;
  logic [7:0]  whole_4;
  logic [6:0]  index_4;
  logic [16:0] rest_4;

  assign scaled_zero  = scaled[30:23] == 8'd0;
  assign scaled_small = scaled[30:23] < 8'd126;
  assign negated      = -{8'd0, 1'b1, scaled[22:0]};
  assign right_shift  = 8'd126 - scaled[30:23];
  // Exponents 126 to 133 give left shifts 0 to 7 from their low three bits.
  assign left_shift = scaled[25:23] + 3'd2;

  always_comb begin
    if (scaled_zero) begin
      fixed = 32'd0;
    end else if (scaled_small) begin
      fixed = $signed(negated) >>> ((right_shift > 8'd31) ? 5'd31 : right_shift[4:0]);
    end else begin
      fixed = negated << left_shift;
    end
  end

  always_ff @(posedge clk) begin
    flush_4 <= scaled[30:0] > MINUS_126;
    whole_4 <= fixed[31:24];
    index_4 <= fixed[23:17];
    rest_4  <= fixed[16:0];
  end

  // ----------------------------------------------------------------------------
  // Stage 5: partial products of r K1 and r^2
  // ----------------------------------------------------------------------------
  logic        flush_5;
  logic [7:0]  whole_5;
  logic [6:0]  index_5;
  logic [37:0] linear_high_5;
  logic [38:0] linear_low_5;
  logic [15:0] square_high_5;
  logic [16:0] square_middle_5;
  logic [17:0] square_low_5;

  always_ff @(posedge clk) begin
    flush_5         <= flush_4;
    whole_5         <= whole_4;
    index_5         <= index_4;
    linear_high_5   <= rest_4[16:9] * LINEAR;
    linear_low_5    <= rest_4[8:0] * LINEAR;
    square_high_5   <= rest_4[16:9] * rest_4[16:9];
    square_middle_5 <= rest_4[16:9] * rest_4[8:0];
    square_low_5    <= rest_4[8:0] * rest_4[8:0];
  end

  // ----------------------------------------------------------------------------
  // Stage 6: floor(r K1 / 2^24) and r^2
  // ----------------------------------------------------------------------------
  logic [46:0] linear_full;

  logic        flush_6;
  logic [7:0]  whole_6;
  logic [6:0]  index_6;
  logic [22:0] linear_6;
  logic [33:0] square_6;

  assign linear_full = {linear_high_5, 9'd0} + {8'd0, linear_low_5};

  always_ff @(posedge clk) begin
    flush_6  <= flush_5;
    whole_6  <= whole_5;
    index_6  <= index_5;
    linear_6 <= linear_full[46:24];
    square_6 <= {square_high_5, 18'd0} + {7'd0, square_middle_5, 10'd0} + {16'd0, square_low_5};
  end

  // ----------------------------------------------------------------------------
  // Stage 7: partial products of r^2 K2
  // ----------------------------------------------------------------------------
  // K2 has eight trailing zero bits, which the sum below puts back.
  logic        flush_7;
  logic [7:0]  whole_7;
  logic [6:0]  index_7;
  logic [22:0] linear_7;
  logic [36:0] quadratic_high_7;
  logic [36:0] quadratic_low_7;

  always_ff @(posedge clk) begin
    flush_7          <= flush_6;
    whole_7          <= whole_6;
    index_7          <= index_6;
    linear_7         <= linear_6;
    quadratic_high_7 <= square_6[33:17] * QUADRATIC;
    quadratic_low_7  <= square_6[16:0] * QUADRATIC;
  end

  // ----------------------------------------------------------------------------
  // Stage 8: P - 2^30, both floors taken in one sum, and the table
  // ----------------------------------------------------------------------------
  // floor(a / 2^48) + b equals floor((a + b 2^48) / 2^48) for an integer b.
  logic [70:0] polynomial_full;
  logic [30:0] table_value;

  logic        flush_8;
  logic [7:0]  whole_8;
  logic [30:0] table_8;
  logic [22:0] polynomial_8;

  assign polynomial_full = {9'd0, quadratic_high_7, 25'd0}
                         + {26'd0, quadratic_low_7, 8'd0}
                         + {linear_7, 48'd0};

  gdr_exp_table u_table (
    .index (index_7),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    flush_8      <= flush_7;
    whole_8      <= whole_7;
    table_8      <= table_value;
    polynomial_8 <= polynomial_full[70:48];
  end

  // ----------------------------------------------------------------------------
  // Stage 9: partial products of E (P - 2^30)
  // ----------------------------------------------------------------------------
  logic        flush_9;
  logic [7:0]  whole_9;
  logic [30:0] table_9;
  logic [38:0] product_low_9;
  logic [38:0] product_middle_9;
  logic [37:0] product_high_9;

  always_ff @(posedge clk) begin
    flush_9          <= flush_8;
    whole_9          <= whole_8;
    table_9          <= table_8;
    product_low_9    <= table_8 * polynomial_8[7:0];
    product_middle_9 <= table_8 * polynomial_8[15:8];
    product_high_9   <= table_8 * polynomial_8[22:16];
  end

  // ----------------------------------------------------------------------------
  // Stage 10: M = floor(E P / 2^30)
  // ----------------------------------------------------------------------------
  logic [61:0] scaled_product;

  logic        flush_10;
  logic [7:0]  whole_10;
  logic [30:0] mantissa_10;

  assign scaled_product = {1'b0, table_9, 30'd0}
                        + {23'd0, product_low_9}
                        + {15'd0, product_middle_9, 8'd0}
                        + {8'd0, product_high_9, 16'd0};

  always_ff @(posedge clk) begin
    flush_10    <= flush_9;
    whole_10    <= whole_9;
    mantissa_10 <= scaled_product[60:30];
  end

  // ----------------------------------------------------------------------------
  // Stage 11: round to 24 bits and pack
  // ----------------------------------------------------------------------------
  logic        round_up;
  logic [24:0] significand;
  logic [7:0]  exponent;

  assign round_up    = mantissa_10[6] & ((mantissa_10[5:0] != 6'd0) | mantissa_10[7]);
  assign significand = {1'b0, mantissa_10[30:7]} + {24'd0, round_up};
  assign exponent    = whole_10 + 8'd127 + {7'd0, significand[24]};

  always_ff @(posedge clk) begin
    if (flush_10) begin
      result <= 32'd0;
    end else begin
      result <= {1'b0, exponent, significand[22:0]};
    end
  end

endmodule
