// E4M3 or E5M2 element to sign, integer significand and shift above 2^-16
module eland_fp8_decode (
  input  logic [7:0] element,
  input  logic       e5m2,
  output logic       sign,
  output logic [3:0] significand,
  output logic [4:0] shift,
  output logic       zero,
  output logic       infinity,
  output logic       nan
);

  logic [3:0] e4m3_exponent;
  logic [2:0] e4m3_mantissa;
  logic [4:0] e5m2_exponent;
  logic [1:0] e5m2_mantissa;

  assign {sign, e4m3_exponent, e4m3_mantissa} = element;
  assign e5m2_exponent = element[6:2];
  assign e5m2_mantissa = element[1:0];

  // value = significand * 2^(shift - 16)
  assign significand = e5m2 ? {1'b0, e5m2_exponent != 5'd0, e5m2_mantissa}
                            : {e4m3_exponent != 4'd0, e4m3_mantissa};
  assign shift = e5m2 ? ((e5m2_exponent == 5'd0) ? 5'd0 : e5m2_exponent - 5'd1)
                      : ((e4m3_exponent == 4'd0) ? 5'd7 : {1'b0, e4m3_exponent} + 5'd6);
  assign infinity = e5m2 && e5m2_exponent == 5'd31 && e5m2_mantissa == 2'd0;
  assign nan = e5m2 ? (e5m2_exponent == 5'd31 && e5m2_mantissa != 2'd0)
                    : (e4m3_exponent == 4'd15 && e4m3_mantissa == 3'd7);
  assign zero = significand == 4'd0;

endmodule
