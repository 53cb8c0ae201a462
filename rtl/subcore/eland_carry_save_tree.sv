// Carry-save reduction of INPUTS two's-complement terms to a sum and a carry vector
module eland_carry_save_tree #(
  parameter int INPUTS = 8,
  parameter int WIDTH = 68
) (
  input  logic [INPUTS*WIDTH-1:0] terms,
  output logic [WIDTH-1:0]        sum,
  output logic [WIDTH-1:0]        carry
);

  localparam int GROUPS = INPUTS / 3;
  localparam int REST = INPUTS % 3;
  localparam int NEXT_INPUTS = 2 * GROUPS + REST;

  if (INPUTS == 1) begin : g_single
    assign sum = terms;
    assign carry = '0;
  end else if (INPUTS == 2) begin : g_pair
    assign sum = terms[0 +: WIDTH];
    assign carry = terms[WIDTH +: WIDTH];
  end else begin : g_level
    logic [NEXT_INPUTS*WIDTH-1:0] next_terms;

    // one row of full adders per group of three
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = terms[(3 * group) * WIDTH +: WIDTH];
      assign y = terms[(3 * group + 1) * WIDTH +: WIDTH];
      assign z = terms[(3 * group + 2) * WIDTH +: WIDTH];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0])
                        | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign next_terms[(2 * group) * WIDTH +: WIDTH] = x ^ y ^ z;
      assign next_terms[(2 * group + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
    end

    if (REST > 0) begin : g_rest
      assign next_terms[2 * GROUPS * WIDTH +: REST * WIDTH] =
          terms[3 * GROUPS * WIDTH +: REST * WIDTH];
    end

    eland_carry_save_tree #(
      .INPUTS (NEXT_INPUTS),
      .WIDTH  (WIDTH)
    ) u_next (
      .terms (next_terms),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
