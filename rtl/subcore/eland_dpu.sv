// Dot-product unit: one block-scaled chunk of A row times B column a cycle, rounded once to FP32.
// Products are formed exactly, placed in a two's-complement fixed-point window with its LSB at
// 2^-32 and summed in a carry-save tree, so the only rounding is the final one to FP32. An FP4
// chunk runs its even products through the FP8 lanes and its odd products through a narrow side
// sum that joins the window before the carry-propagate add. Six register stages follow the
// issue flops.
module eland_dpu #(
  parameter int DOT_LENGTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic [1:0]               a_format,
  input  logic [1:0]               b_format,
  input  logic                     sparse,
  input  logic [8*DOT_LENGTH-1:0]  a_row,
  input  logic [4*DOT_LENGTH-1:0]  a_index,
  input  logic [7:0]               a_scale,
  input  logic [16*DOT_LENGTH-1:0] b_column,
  input  logic [7:0]               b_scale,

  output logic                     out_valid,
  output logic [31:0]              out_value
);

  // Every FP8 product is below 2^32, so DOT_LENGTH of them fit in this window with LSB 2^-32.
  localparam int SUM_WIDTH = 65 + $clog2(DOT_LENGTH);
  localparam int MAGNITUDE_WIDTH = SUM_WIDTH - 1;
  localparam int COUNT_WIDTH = $clog2(MAGNITUDE_WIDTH + 1);
  localparam int SIGN_COUNT_WIDTH = $clog2(DOT_LENGTH + 1);

  // The odd FP4 products have their LSB at 2^-2 (bit 30 of the window) and are summed on the
  // side with a bias that keeps the total positive.
  localparam int FP4_POSITION = 30;
  localparam int SIDE_WIDTH = 9 + $clog2(DOT_LENGTH);
  localparam logic [SUM_WIDTH-1:0] SIDE_BIAS_CORRECTION =
      -(SUM_WIDTH'(1) << (FP4_POSITION + SIDE_WIDTH - 1));

  // biased FP32 exponent = scale sum - leading zeros + EXPONENT_OFFSET
  localparam int EXPONENT_OFFSET = MAGNITUDE_WIDTH - 160;

  logic [5:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], in_valid};
    end
  end

  assign out_valid = valid[5];

  logic [5:0] stage_enable;
  logic [5:0] stage_clk;

  assign stage_enable = {valid[4:0], in_valid};

  for (genvar stage = 0; stage < 6; stage++) begin : g_gate
    eland_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // stage 1: lane selection, decode, significand products

  logic fp4;
  logic [8*DOT_LENGTH-1:0] b_selected;

  assign fp4 = a_format == eland_pkg::FORMAT_E2M1;

  eland_lane_select #(
    .DOT_LENGTH (DOT_LENGTH)
  ) u_lane_select (
    .column   (b_column),
    .index    (a_index),
    .sparse   (sparse),
    .fp4      (fp4),
    .selected (b_selected)
  );

  // Lane v multiplies FP8 element v, or FP4 element 2v on the same multiplier and FP4 element
  // 2v+1 on a narrow side multiplier. Products leave in one's complement, and the count of
  // negative products supplies the missing +1s.
  logic [DOT_LENGTH-1:0]       lane_nan;
  logic [DOT_LENGTH-1:0]       lane_positive_infinity;
  logic [DOT_LENGTH-1:0]       lane_negative_infinity;
  logic [DOT_LENGTH-1:0]       main_sign;
  logic [DOT_LENGTH-1:0][8:0]  main_term;
  logic [DOT_LENGTH-1:0][5:0]  main_shift;
  logic [DOT_LENGTH-1:0]       side_sign;
  logic [DOT_LENGTH-1:0][7:0]  side_term;

  for (genvar lane = 0; lane < DOT_LENGTH; lane++) begin : g_lane
    logic       a_sign;
    logic [3:0] a_significand;
    logic [4:0] a_shift;
    logic       a_zero;
    logic       a_infinity;
    logic       a_nan;
    logic       b_sign;
    logic [3:0] b_significand;
    logic [4:0] b_shift;
    logic       b_zero;
    logic       b_infinity;
    logic       b_nan;

    eland_fp8_decode u_a_decode (
      .element     (a_row[8 * lane +: 8]),
      .e5m2        (a_format == eland_pkg::FORMAT_E5M2),
      .sign        (a_sign),
      .significand (a_significand),
      .shift       (a_shift),
      .zero        (a_zero),
      .infinity    (a_infinity),
      .nan         (a_nan)
    );

    eland_fp8_decode u_b_decode (
      .element     (b_selected[8 * lane +: 8]),
      .e5m2        (b_format == eland_pkg::FORMAT_E5M2),
      .sign        (b_sign),
      .significand (b_significand),
      .shift       (b_shift),
      .zero        (b_zero),
      .infinity    (b_infinity),
      .nan         (b_nan)
    );

    // E2M1: value = {E != 0, M} * 2^(max(E,1) - 2), so the shift above 2^-1 is max(E,1) - 1
    logic [1:0][3:0] a_nibble;
    logic [1:0][3:0] b_nibble;
    logic [1:0][1:0] a_fp4_significand;
    logic [1:0][1:0] b_fp4_significand;
    logic [1:0][1:0] a_fp4_shift;
    logic [1:0][1:0] b_fp4_shift;

    assign a_nibble = a_row[8 * lane +: 8];
    assign b_nibble = b_selected[8 * lane +: 8];

    for (genvar half = 0; half < 2; half++) begin : g_fp4
      assign a_fp4_significand[half] = {a_nibble[half][2:1] != 2'd0, a_nibble[half][0]};
      assign b_fp4_significand[half] = {b_nibble[half][2:1] != 2'd0, b_nibble[half][0]};
      assign a_fp4_shift[half] = (a_nibble[half][2:1] == 2'd0) ? 2'd0 : a_nibble[half][2:1] - 2'd1;
      assign b_fp4_shift[half] = (b_nibble[half][2:1] == 2'd0) ? 2'd0 : b_nibble[half][2:1] - 2'd1;
    end

    // main product, FP4 shifts moved from 2^-1 to 2^-16 units
    logic [3:0] a_main_significand;
    logic [3:0] b_main_significand;
    logic [4:0] a_main_shift;
    logic [4:0] b_main_shift;
    logic [7:0] main_product;

    assign a_main_significand = fp4 ? {2'd0, a_fp4_significand[0]} : a_significand;
    assign b_main_significand = fp4 ? {2'd0, b_fp4_significand[0]} : b_significand;
    assign a_main_shift = fp4 ? 5'(a_fp4_shift[0]) + 5'd15 : a_shift;
    assign b_main_shift = fp4 ? 5'(b_fp4_shift[0]) + 5'd15 : b_shift;
    assign main_sign[lane] = fp4 ? a_nibble[0][3] ^ b_nibble[0][3] : a_sign ^ b_sign;
    assign main_product = 8'(a_main_significand) * 8'(b_main_significand);
    assign main_shift[lane] = 6'(a_main_shift) + 6'(b_main_shift);
    assign main_term[lane] = {main_sign[lane], main_product ^ {8{main_sign[lane]}}};

    // side product in 2^-2 units, zero unless FP4
    logic [1:0] a_side_significand;
    logic [3:0] side_significand;
    logic [7:0] side_product;

    assign a_side_significand = fp4 ? a_fp4_significand[1] : 2'd0;
    assign side_significand = 4'(a_side_significand) * 4'(b_fp4_significand[1]);
    assign side_product = 8'(side_significand) << (3'(a_fp4_shift[1]) + 3'(b_fp4_shift[1]));
    assign side_sign[lane] = fp4 & (a_nibble[1][3] ^ b_nibble[1][3]);
    assign side_term[lane] = side_product ^ {8{side_sign[lane]}};

    // special values, FP8 only
    logic nan;
    logic infinity;

    assign nan = a_nan | b_nan | (a_infinity & b_zero) | (b_infinity & a_zero);
    assign infinity = (a_infinity | b_infinity) & ~nan;
    assign lane_nan[lane] = nan & ~fp4;
    assign lane_positive_infinity[lane] = infinity & ~main_sign[lane] & ~fp4;
    assign lane_negative_infinity[lane] = infinity & main_sign[lane] & ~fp4;
  end

  logic [SIGN_COUNT_WIDTH-1:0] main_negative_count;
  logic [SIGN_COUNT_WIDTH-1:0] side_negative_count;

  always_comb begin
    main_negative_count = '0;
    side_negative_count = '0;
    for (int lane = 0; lane < DOT_LENGTH; lane++) begin
      main_negative_count = main_negative_count + SIGN_COUNT_WIDTH'(main_sign[lane]);
      side_negative_count = side_negative_count + SIGN_COUNT_WIDTH'(side_sign[lane]);
    end
  end

  logic                              s1_nan;
  logic                              s1_positive_infinity;
  logic                              s1_negative_infinity;
  logic [8:0]                        s1_scale_sum;
  logic [DOT_LENGTH-1:0][8:0]        s1_main_term;
  logic [DOT_LENGTH-1:0][5:0]        s1_main_shift;
  logic [SIGN_COUNT_WIDTH-1:0]       s1_main_count;
  logic [DOT_LENGTH-1:0][7:0]        s1_side_term;
  logic [SIGN_COUNT_WIDTH-1:0]       s1_side_count;

  always_ff @(posedge stage_clk[0]) begin
    s1_nan <= (|lane_nan) | (a_scale == 8'hFF) | (b_scale == 8'hFF);
    s1_positive_infinity <= |lane_positive_infinity;
    s1_negative_infinity <= |lane_negative_infinity;
    s1_scale_sum <= {1'b0, a_scale} + {1'b0, b_scale};
    s1_main_term <= main_term;
    s1_main_shift <= main_shift;
    s1_main_count <= main_negative_count;
    s1_side_term <= side_term;
    s1_side_count <= side_negative_count;
  end

  // stage 2: place the main products in the window, carry-save sum, side sum

  logic [(DOT_LENGTH+1)*SUM_WIDTH-1:0] main_terms;

  // the shifter fills with the sign at both ends, which gives ~(product << shift) when negative
  for (genvar lane = 0; lane < DOT_LENGTH; lane++) begin : g_place
    logic                       sign;
    logic [6:0][SUM_WIDTH-1:0] placed;

    assign sign = s1_main_term[lane][8];
    assign placed[0] = {{(SUM_WIDTH - 9){sign}}, s1_main_term[lane]};

    for (genvar step = 0; step < 6; step++) begin : g_step
      assign placed[step + 1] = s1_main_shift[lane][step]
                                ? {placed[step][SUM_WIDTH-1-(1<<step):0], {(1 << step){sign}}}
                                : placed[step];
    end

    assign main_terms[lane * SUM_WIDTH +: SUM_WIDTH] = placed[6];
  end

  assign main_terms[DOT_LENGTH * SUM_WIDTH +: SUM_WIDTH] = SIDE_BIAS_CORRECTION
                                                           | SUM_WIDTH'(s1_main_count);

  logic [SUM_WIDTH-1:0] main_sum;
  logic [SUM_WIDTH-1:0] main_carry;

  eland_carry_save_tree #(
    .INPUTS (DOT_LENGTH + 1),
    .WIDTH  (SUM_WIDTH)
  ) u_main_tree (
    .terms (main_terms),
    .sum   (main_sum),
    .carry (main_carry)
  );

  // side total + 2^(SIDE_WIDTH-1) = sum of terms + count - 256 * count + 2^(SIDE_WIDTH-1)
  logic [(DOT_LENGTH+2)*SIDE_WIDTH-1:0] side_terms;
  logic [SIDE_WIDTH-9:0]                side_high_correction;

  for (genvar lane = 0; lane < DOT_LENGTH; lane++) begin : g_side
    assign side_terms[lane * SIDE_WIDTH +: SIDE_WIDTH] = SIDE_WIDTH'(s1_side_term[lane]);
  end

  assign side_high_correction = (SIDE_WIDTH - 8)'(1 << (SIDE_WIDTH - 9))
                                - (SIDE_WIDTH - 8)'(s1_side_count);
  assign side_terms[DOT_LENGTH * SIDE_WIDTH +: SIDE_WIDTH] = SIDE_WIDTH'(s1_side_count);
  assign side_terms[(DOT_LENGTH + 1) * SIDE_WIDTH +: SIDE_WIDTH] = {side_high_correction, 8'd0};

  logic [SIDE_WIDTH-1:0] side_sum;
  logic [SIDE_WIDTH-1:0] side_carry;

  eland_carry_save_tree #(
    .INPUTS (DOT_LENGTH + 2),
    .WIDTH  (SIDE_WIDTH)
  ) u_side_tree (
    .terms (side_terms),
    .sum   (side_sum),
    .carry (side_carry)
  );

  logic                  s2_nan;
  logic                  s2_infinity;
  logic                  s2_infinity_sign;
  logic [8:0]            s2_scale_sum;
  logic [SUM_WIDTH-1:0]  s2_sum;
  logic [SUM_WIDTH-1:0]  s2_carry;
  logic [SIDE_WIDTH-1:0] s2_side;

  always_ff @(posedge stage_clk[1]) begin
    s2_nan <= s1_nan | (s1_positive_infinity & s1_negative_infinity);
    s2_infinity <= s1_positive_infinity | s1_negative_infinity;
    s2_infinity_sign <= s1_negative_infinity;
    s2_scale_sum <= s1_scale_sum;
    s2_sum <= main_sum;
    s2_carry <= main_carry;
    s2_side <= side_sum + side_carry;
  end

  // stage 3: merge the side sum, carry-propagate add

  logic [3*SUM_WIDTH-1:0] final_terms;
  logic [SUM_WIDTH-1:0]   final_sum;
  logic [SUM_WIDTH-1:0]   final_carry;

  assign final_terms = {SUM_WIDTH'(s2_side) << FP4_POSITION, s2_carry, s2_sum};

  eland_carry_save_tree #(
    .INPUTS (3),
    .WIDTH  (SUM_WIDTH)
  ) u_final_tree (
    .terms (final_terms),
    .sum   (final_sum),
    .carry (final_carry)
  );

  logic                 s3_nan;
  logic                 s3_infinity;
  logic                 s3_infinity_sign;
  logic [8:0]           s3_scale_sum;
  logic [SUM_WIDTH-1:0] s3_total;

  always_ff @(posedge stage_clk[2]) begin
    s3_nan <= s2_nan;
    s3_infinity <= s2_infinity;
    s3_infinity_sign <= s2_infinity_sign;
    s3_scale_sum <= s2_scale_sum;
    s3_total <= final_sum + final_carry;
  end

  // stage 4: magnitude and leading zeros

  logic                       total_sign;
  logic [MAGNITUDE_WIDTH-1:0] ones_complement;
  logic [MAGNITUDE_WIDTH-1:0] magnitude;
  logic [COUNT_WIDTH-1:0]     leading_zeros;
  logic                       ones_complement_zero;

  assign total_sign = s3_total[SUM_WIDTH-1];
  assign ones_complement = s3_total[MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{total_sign}};

  // two's-complement magnitude, the sum is always above -2^MAGNITUDE_WIDTH
  eland_increment #(
    .WIDTH (MAGNITUDE_WIDTH)
  ) u_magnitude (
    .value     (ones_complement),
    .increment (total_sign),
    .result    (magnitude),
    .carry     ()
  );

  // Counting on the one's complement runs beside the increment. The count is one too high when
  // the magnitude is a power of two, which the normalization below corrects.
  eland_leading_zeros #(
    .WIDTH (MAGNITUDE_WIDTH)
  ) u_leading_zeros (
    .value (ones_complement),
    .count (leading_zeros),
    .zero  (ones_complement_zero)
  );

  logic                       s4_nan;
  logic                       s4_infinity;
  logic                       s4_infinity_sign;
  logic [8:0]                 s4_scale_sum;
  logic                       s4_sign;
  logic                       s4_zero;
  logic [MAGNITUDE_WIDTH-1:0] s4_magnitude;
  logic [COUNT_WIDTH-1:0]     s4_leading_zeros;

  always_ff @(posedge stage_clk[3]) begin
    s4_nan <= s3_nan;
    s4_infinity <= s3_infinity;
    s4_infinity_sign <= s3_infinity_sign;
    s4_scale_sum <= s3_scale_sum;
    s4_sign <= total_sign;
    s4_zero <= ones_complement_zero & ~total_sign;
    s4_magnitude <= magnitude;
    s4_leading_zeros <= leading_zeros;
  end

  // stage 5: normalize, round decision, exponent, special values

  logic [MAGNITUDE_WIDTH:0]   shifted;
  logic                       count_high;
  logic [MAGNITUDE_WIDTH-1:0] normalized;
  logic                       guard;
  logic                       sticky;
  logic                       round_up;
  logic signed [10:0]         exponent_base;
  logic signed [10:0]         exponent;
  logic signed [10:0]         exponent_carry;

  assign shifted = {1'b0, s4_magnitude} << s4_leading_zeros;
  assign count_high = shifted[MAGNITUDE_WIDTH];
  assign normalized = count_high ? shifted[MAGNITUDE_WIDTH:1] : shifted[MAGNITUDE_WIDTH-1:0];
  assign guard = normalized[MAGNITUDE_WIDTH-25];
  assign sticky = |normalized[MAGNITUDE_WIDTH-26:0];
  assign round_up = guard & (sticky | normalized[MAGNITUDE_WIDTH-24]);
  assign exponent_base = 11'(s4_scale_sum) - 11'(s4_leading_zeros) + 11'(EXPONENT_OFFSET);
  assign exponent = exponent_base + 11'(count_high);
  assign exponent_carry = exponent + 11'sd1;

  // Both outcomes of the rounding increment are prepared here, so the last stage only picks one.
  logic        special;
  logic [31:0] special_value;
  logic [8:0]  high_no_carry;
  logic [8:0]  high_carry;
  logic        keep_no_carry;

  always_comb begin
    special = s4_nan | s4_infinity | s4_zero;
    if (s4_nan) begin
      special_value = 32'h7FC0_0000;
    end else if (s4_infinity) begin
      special_value = {s4_infinity_sign, 8'hFF, 23'd0};
    end else begin
      special_value = 32'd0;
    end
  end

  always_comb begin
    keep_no_carry = 1'b0;
    if (exponent >= 11'sd255) begin
      high_no_carry = {s4_sign, 8'hFF};
    end else if (exponent <= 11'sd0) begin
      high_no_carry = {s4_sign, 8'h00};
    end else begin
      high_no_carry = {s4_sign, exponent[7:0]};
      keep_no_carry = 1'b1;
    end
    if (exponent_carry >= 11'sd255) begin
      high_carry = {s4_sign, 8'hFF};
    end else if (exponent_carry <= 11'sd0) begin
      high_carry = {s4_sign, 8'h00};
    end else begin
      high_carry = {s4_sign, exponent_carry[7:0]};
    end
  end

  logic        s5_special;
  logic [31:0] s5_special_value;
  logic [22:0] s5_fraction;
  logic        s5_round_up;
  logic [8:0]  s5_high_no_carry;
  logic [8:0]  s5_high_carry;
  logic        s5_keep_no_carry;

  always_ff @(posedge stage_clk[4]) begin
    s5_special <= special;
    s5_special_value <= special_value;
    s5_fraction <= normalized[MAGNITUDE_WIDTH-2 -: 23];
    s5_round_up <= round_up;
    s5_high_no_carry <= high_no_carry;
    s5_high_carry <= high_carry;
    s5_keep_no_carry <= keep_no_carry;
  end

  // stage 6: increment, pick the outcome

  logic        carry;
  logic [22:0] rounded_fraction;
  logic [31:0] value;

  eland_increment #(
    .WIDTH (23)
  ) u_round (
    .value     (s5_fraction),
    .increment (s5_round_up),
    .result    (rounded_fraction),
    .carry     (carry)
  );

  // a carry out of the fraction leaves it zero, so only the no-carry case needs the mask
  assign value = s5_special ? s5_special_value
               : carry ? {s5_high_carry, 23'd0}
               : {s5_high_no_carry, rounded_fraction & {23{s5_keep_no_carry}}};

  always_ff @(posedge stage_clk[5]) begin
    out_value <= value;
  end

endmodule
