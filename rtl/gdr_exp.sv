// ============================================================================
// gdr_exp.sv : exponential of a scaled argument, one every four cycles
// ============================================================================
module gdr_exp (
  input  logic        clk,
  input  logic [1:0]  next_phase,
  input  logic [31:0] scaled,
  output logic [31:0] result
);

  localparam logic [30:0] MINUS_126 = 31'h42fc0000;
  localparam logic [29:0] LINEAR    = 30'h2c5c85fe;
  localparam logic [19:0] QUADRATIC = 20'h0f5fdf;

  // ----------------------------------------------------------------------------
  // Slot phase
  // ----------------------------------------------------------------------------
  // A registered copy keeps the operand selects off the schedule's counter.
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    phase <= next_phase;
  end

  // ----------------------------------------------------------------------------
  // Fixed point Y = floor(y 2^24)
  // ----------------------------------------------------------------------------
  // y arrives in phase 2 and is held as n, a and r until the next one.
  logic        scaled_zero;
  logic        scaled_small;
  logic [31:0] negated;
  logic [7:0]  right_shift;
  logic [2:0]  left_shift;
  logic [31:0] fixed;

  logic        flush;
  logic [7:0]  whole;
  logic [6:0]  index;
  logic [16:0] rest;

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
    if (phase == 2'd2) begin
      flush <= scaled[30:0] > MINUS_126;
      whole <= fixed[31:24];
      index <= fixed[23:17];
      rest  <= fixed[16:0];
    end
  end

  // ----------------------------------------------------------------------------
  // r^2 and floor(r K1 / 2^24) on one 30 x 9 array
  // ----------------------------------------------------------------------------
  // Phases 3 and 0 square r by its low and high digits, phases 1 and 2 take
  // r K1 the same way. Bits dropped below a digit's weight never carry into
  // the floors that are kept. Each digit is registered a cycle ahead, so its
  // recoding starts at a flop.
  logic [29:0] rest_multiplicand;
  logic [8:0]  rest_digit;
  logic [29:0] rest_addend;
  logic [39:0] rest_sum;
  logic [33:0] square;
  logic [29:0] linear;

  always_ff @(posedge clk) begin
    case (phase)
      2'd2: rest_digit <= fixed[8:0];
      2'd0: rest_digit <= rest[8:0];
      default: rest_digit <= {1'b0, rest[16:9]};
    endcase
  end

  always_comb begin
    rest_multiplicand = LINEAR;
    rest_addend       = 30'd0;
    case (phase)
      2'd3: begin
        rest_multiplicand = {13'd0, rest};
      end
      2'd0: begin
        rest_multiplicand = {13'd0, rest};
        rest_addend       = {13'd0, square[25:9]};
      end
      2'd2: begin
        rest_addend = linear;
      end
      default: begin
      end
    endcase
  end

  assign rest_sum = rest_multiplicand * rest_digit + {10'd0, rest_addend};

  always_ff @(posedge clk) begin
    case (phase)
      2'd3: square <= {8'd0, rest_sum[25:0]};
      2'd0: square <= {rest_sum[24:0], square[8:0]};
      2'd1: linear <= rest_sum[38:9];
      default: linear <= {7'd0, rest_sum[37:15]};
    endcase
  end

  // ----------------------------------------------------------------------------
  // floor(r^2 K2 / 2^48) and M = floor(E P / 2^30) on one 34 x 12 array
  // ----------------------------------------------------------------------------
  // Phases 1 and 2 multiply r^2 by the two digits of K2 / 2^8, phases 3 and 0
  // multiply E by the digits of P - 2^30 and add E 2^30 on the way.
  logic [22:0] polynomial;
  logic [30:0] table_value;
  logic [30:0] power;
  logic        flush_power;
  logic [7:0]  whole_power;
  logic        flush_round;
  logic [7:0]  whole_round;
  logic [6:0]  index_power;

  logic [33:0] power_multiplicand;
  logic [11:0] power_digit;
  logic [33:0] power_addend;
  logic [48:0] power_offset;
  logic [49:0] power_sum;
  logic [33:0] accumulated;
  logic [13:0] quadratic;

  always_ff @(posedge clk) begin
    case (phase)
      2'd0: power_digit <= {2'd0, QUADRATIC[9:0]};
      2'd1: power_digit <= {2'd0, QUADRATIC[19:10]};
      2'd2: power_digit <= polynomial[11:0];
      default: power_digit <= {1'b0, polynomial[22:12]};
    endcase
  end

  always_comb begin
    power_multiplicand = square;
    power_addend       = 34'd0;
    power_offset       = 49'd0;
    case (phase)
      2'd2: begin
        power_addend = accumulated;
      end
      2'd3: begin
        power_multiplicand = {3'd0, power};
      end
      2'd0: begin
        power_multiplicand = {3'd0, power};
        power_addend       = accumulated;
        power_offset       = {power, 18'd0};
      end
      default: begin
      end
    endcase
  end

  assign power_sum = power_multiplicand * power_digit + {16'd0, power_addend} + {1'b0, power_offset};

  always_ff @(posedge clk) begin
    case (phase)
      2'd1: accumulated <= power_sum[43:10];
      2'd2: quadratic   <= power_sum[43:30];
      2'd3: accumulated <= {3'd0, power_sum[42:12]};
      default: accumulated <= {3'd0, power_sum[48:18]};
    endcase
  end

  // ----------------------------------------------------------------------------
  // Polynomial and table
  // ----------------------------------------------------------------------------
  gdr_exp_table u_table (
    .index (index_power),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      polynomial <= linear[22:0] + {9'd0, quadratic};
    end
    if (phase == 2'd2) begin
      flush_power <= flush;
      whole_power <= whole;
      index_power <= index;
      flush_round <= flush_power;
      whole_round <= whole_power;
      power       <= table_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Round to 24 bits and pack
  // ----------------------------------------------------------------------------
  logic [30:0] mantissa;
  logic        round_up;
  logic [24:0] significand;
  logic [7:0]  exponent;

  assign mantissa    = accumulated[30:0];
  assign round_up    = mantissa[6] & ((mantissa[5:0] != 6'd0) | mantissa[7]);
  assign significand = {1'b0, mantissa[30:7]} + {24'd0, round_up};
  assign exponent    = whole_round + 8'd127 + {7'd0, significand[24]};

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      if (flush_round) begin
        result <= 32'd0;
      end else begin
        result <= {1'b0, exponent, significand[22:0]};
      end
    end
  end

endmodule
