// 2:4 lane selection of one B column for one row of A
module eland_lane_select #(
  parameter int DOT_LENGTH = 8
) (
  input  logic [16*DOT_LENGTH-1:0] column,
  input  logic [4*DOT_LENGTH-1:0]  index,
  input  logic                     sparse,
  input  logic                     fp4,
  output logic [8*DOT_LENGTH-1:0]  selected
);

  // Output nibble j pairs with nibble j of the A row. A sparse FP8 kept value v takes byte
  // 4*(v/2)+index[v] of its group, a sparse FP4 kept value j takes nibble 4*(j/2)+index[j].
  for (genvar j = 0; j < 2 * DOT_LENGTH; j++) begin : g_nibble
    localparam int BYTE_GROUP = 8 * (j / 4) + j % 2;
    localparam int NIBBLE_GROUP = 4 * (j / 2);

    logic [1:0] byte_index;
    logic [1:0] nibble_index;

    assign byte_index = index[2 * (j / 2) +: 2];
    assign nibble_index = index[2 * j +: 2];

    assign selected[4 * j +: 4] = !sparse ? column[4 * j +: 4]
                                : fp4 ? column[4 * (NIBBLE_GROUP + 32'(nibble_index)) +: 4]
                                : column[4 * (BYTE_GROUP + 2 * 32'(byte_index)) +: 4];
  end

endmodule
