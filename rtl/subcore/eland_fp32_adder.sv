// FP32 adder for the accumulator loop: round to nearest even, flush to zero, canonical NaN.
// The operands are ordered by magnitude so that the significand difference is never negative,
// the smaller one is aligned with guard, round and sticky bits, and the result is normalized
// and rounded once. Four register stages, the last one feeds sum without a flop.
module eland_fp32_adder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  stage_enable,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] sum
);

  logic [3:0] stage_clk;

  for (genvar stage = 0; stage < 4; stage++) begin : g_gate
    eland_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // stage 1: classify, compare magnitudes, exponent differences

  logic       x_nan;
  logic       y_nan;
  logic       x_infinity;
  logic       y_infinity;
  logic [7:0] x_exponent;
  logic [7:0] y_exponent;

  assign x_nan = x[30:23] == 8'hFF && x[22:0] != 23'd0;
  assign y_nan = y[30:23] == 8'hFF && y[22:0] != 23'd0;
  assign x_infinity = x[30:23] == 8'hFF && x[22:0] == 23'd0;
  assign y_infinity = y[30:23] == 8'hFF && y[22:0] == 23'd0;

  // subnormal inputs take the exponent of the smallest normal
  assign x_exponent = (x[30:23] == 8'd0) ? 8'd1 : x[30:23];
  assign y_exponent = (y[30:23] == 8'd0) ? 8'd1 : y[30:23];

  logic [31:0] s1_x;
  logic [31:0] s1_y;
  logic        s1_x_larger;
  logic [7:0]  s1_difference_xy;
  logic [7:0]  s1_difference_yx;
  logic        s1_nan;
  logic        s1_infinity;
  logic        s1_infinity_sign;

  always_ff @(posedge stage_clk[0]) begin
    s1_x <= x;
    s1_y <= y;
    s1_x_larger <= x[30:0] >= y[30:0];
    s1_difference_xy <= x_exponent - y_exponent;
    s1_difference_yx <= y_exponent - x_exponent;
    s1_nan <= x_nan | y_nan | (x_infinity & y_infinity & (x[31] ^ y[31]));
    s1_infinity <= x_infinity | y_infinity;
    s1_infinity_sign <= x_infinity ? x[31] : y[31];
  end

  // stage 2: swap, align the smaller operand

  logic [31:0] larger;
  logic [31:0] smaller;
  logic [7:0]  difference;
  logic [26:0] smaller_extended;
  logic [26:0] aligned;
  logic        align_sticky;

  assign larger = s1_x_larger ? s1_x : s1_y;
  assign smaller = s1_x_larger ? s1_y : s1_x;
  assign difference = s1_x_larger ? s1_difference_xy : s1_difference_yx;

  assign smaller_extended = {smaller[30:23] != 8'd0, smaller[22:0], 3'b000};
  assign aligned = smaller_extended >> difference;
  assign align_sticky = |(smaller_extended & ~(27'h7FF_FFFF << difference));

  logic        s2_sign;
  logic        s2_subtract;
  logic [7:0]  s2_exponent;
  logic [23:0] s2_large_significand;
  logic [26:0] s2_aligned;
  logic        s2_nan;
  logic        s2_infinity;
  logic        s2_infinity_sign;

  always_ff @(posedge stage_clk[1]) begin
    s2_sign <= larger[31];
    s2_subtract <= larger[31] ^ smaller[31];
    s2_exponent <= (larger[30:23] == 8'd0) ? 8'd1 : larger[30:23];
    s2_large_significand <= {larger[30:23] != 8'd0, larger[22:0]};
    s2_aligned <= {aligned[26:1], aligned[0] | align_sticky};
    s2_nan <= s1_nan;
    s2_infinity <= s1_infinity;
    s2_infinity_sign <= s1_infinity_sign;
  end

  // stage 3: add or subtract, leading zeros

  logic [27:0] raw_sum;
  logic [4:0]  leading_zeros;
  logic        raw_zero;

  assign raw_sum = s2_subtract ? {1'b0, s2_large_significand, 3'b000} - {1'b0, s2_aligned}
                               : {1'b0, s2_large_significand, 3'b000} + {1'b0, s2_aligned};

  eland_leading_zeros #(
    .WIDTH (28)
  ) u_leading_zeros (
    .value (raw_sum),
    .count (leading_zeros),
    .zero  (raw_zero)
  );

  logic        s3_sign;
  logic [7:0]  s3_exponent;
  logic [27:0] s3_sum;
  logic [4:0]  s3_leading_zeros;
  logic        s3_zero;
  logic        s3_nan;
  logic        s3_infinity;
  logic        s3_infinity_sign;

  // an exact zero is +0 unless both operands were -0
  always_ff @(posedge stage_clk[2]) begin
    s3_sign <= raw_zero ? s2_sign & ~s2_subtract : s2_sign;
    s3_exponent <= s2_exponent;
    s3_sum <= raw_sum;
    s3_leading_zeros <= leading_zeros;
    s3_zero <= raw_zero;
    s3_nan <= s2_nan;
    s3_infinity <= s2_infinity;
    s3_infinity_sign <= s2_infinity_sign;
  end

  // stage 4: normalize, round decision, exponent

  logic [26:0]        normalized;
  logic signed [9:0]  exponent;
  logic signed [9:0]  exponent_carry;

  // Bit 26 of the raw sum has the weight of the larger operand's leading bit. The leading one
  // lands in bit 27 and is dropped.
  assign normalized = 27'(s3_sum << s3_leading_zeros);
  assign exponent = 10'(s3_exponent) + 10'sd1 - 10'(s3_leading_zeros);
  assign exponent_carry = exponent + 10'sd1;

  logic        s4_sign;
  logic        s4_zero;
  logic [22:0] s4_fraction;
  logic        s4_round_up;
  logic [7:0]  s4_exponent;
  logic [7:0]  s4_exponent_carry;
  logic        s4_overflow;
  logic        s4_overflow_carry;
  logic        s4_underflow;
  logic        s4_underflow_carry;
  logic        s4_nan;
  logic        s4_infinity;
  logic        s4_infinity_sign;

  always_ff @(posedge stage_clk[3]) begin
    s4_sign <= s3_sign;
    s4_zero <= s3_zero;
    s4_fraction <= normalized[26:4];
    s4_round_up <= normalized[3] & ((|normalized[2:0]) | normalized[4]);
    s4_exponent <= exponent[7:0];
    s4_exponent_carry <= exponent_carry[7:0];
    s4_overflow <= exponent >= 10'sd255;
    s4_overflow_carry <= exponent_carry >= 10'sd255;
    s4_underflow <= exponent <= 10'sd0;
    s4_underflow_carry <= exponent_carry <= 10'sd0;
    s4_nan <= s3_nan;
    s4_infinity <= s3_infinity;
    s4_infinity_sign <= s3_infinity_sign;
  end

  // stage 5: increment, range, special values

  logic        carry;
  logic [22:0] rounded_fraction;

  eland_increment #(
    .WIDTH (23)
  ) u_round (
    .value     (s4_fraction),
    .increment (s4_round_up),
    .result    (rounded_fraction),
    .carry     (carry)
  );

  always_comb begin
    if (s4_nan) begin
      sum = 32'h7FC0_0000;
    end else if (s4_infinity) begin
      sum = {s4_infinity_sign, 8'hFF, 23'd0};
    end else if (s4_zero) begin
      sum = {s4_sign, 31'd0};
    end else if (carry ? s4_overflow_carry : s4_overflow) begin
      sum = {s4_sign, 8'hFF, 23'd0};
    end else if (carry ? s4_underflow_carry : s4_underflow) begin
      sum = {s4_sign, 31'd0};
    end else begin
      sum = {s4_sign, carry ? s4_exponent_carry : s4_exponent, rounded_fraction};
    end
  end

endmodule
