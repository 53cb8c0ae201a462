// Leading-zero count, built as a balanced tree
module eland_leading_zeros #(
  parameter int WIDTH = 67,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   zero
);

  localparam int LEVELS = $clog2(WIDTH + 1);
  localparam int PADDED = 1 << LEVELS;

  // Padding the low end with ones makes a zero value count exactly WIDTH.
  logic [PADDED-1:0] padded;

  assign padded = {value, {(PADDED - WIDTH){1'b1}}};

  // Node n of level k covers 2^k bits and holds an all-zero flag and a k-bit count.
  logic [LEVELS:0][PADDED-1:0]             node_zero;
  logic [LEVELS:0][PADDED-1:0][LEVELS-1:0] node_count;

  for (genvar n = 0; n < PADDED; n++) begin : g_leaf
    assign node_zero[0][n] = ~padded[n];
    assign node_count[0][n] = '0;
  end

  for (genvar k = 1; k <= LEVELS; k++) begin : g_level
    for (genvar n = 0; n < (PADDED >> k); n++) begin : g_node
      logic high_zero;
      logic [LEVELS-1:0] high_count;
      logic [LEVELS-1:0] low_count;

      assign high_zero = node_zero[k-1][2 * n + 1];
      assign high_count = node_count[k-1][2 * n + 1];
      assign low_count = node_count[k-1][2 * n];
      assign node_zero[k][n] = high_zero & node_zero[k-1][2 * n];
      assign node_count[k][n] = high_zero ? (low_count | (LEVELS'(1) << (k - 1))) : high_count;
    end
    for (genvar n = (PADDED >> k); n < PADDED; n++) begin : g_unused
      assign node_zero[k][n] = 1'b0;
      assign node_count[k][n] = '0;
    end
  end

  assign zero = value == '0;
  assign count = COUNT_WIDTH'(node_count[LEVELS][0]);

endmodule
