// Incrementer with a parallel-prefix carry, so the depth grows with log2(WIDTH)
module eland_increment #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  input  logic             increment,
  output logic [WIDTH-1:0] result,
  output logic             carry
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // all_ones[k][i] is the AND of increment and value[i:i-2^k+1], Sklansky style
  logic [LEVELS:0][WIDTH:0] all_ones;

  assign all_ones[0] = {value, increment};

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar i = 0; i <= WIDTH; i++) begin : g_bit
      if ((i >> k) % 2 == 1) begin : g_combine
        assign all_ones[k + 1][i] = all_ones[k][i] & all_ones[k][((i >> k) << k) - 1];
      end else begin : g_pass
        assign all_ones[k + 1][i] = all_ones[k][i];
      end
    end
  end

  // bit i flips when increment and every bit below it are set
  assign result = value ^ all_ones[LEVELS][WIDTH-1:0];
  assign carry = all_ones[LEVELS][WIDTH];

endmodule
