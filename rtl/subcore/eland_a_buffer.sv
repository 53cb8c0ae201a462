// Double buffer for the A row pair, one slot written while the other feeds the array
module eland_a_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load,
  input  logic         load_buffer,
  input  logic [127:0] load_data,
  input  logic [63:0]  load_index,
  input  logic [15:0]  load_scale,

  input  logic [1:0]   select,
  output logic [127:0] data,
  output logic [63:0]  index,
  output logic [15:0]  scale
);

  localparam int SLOT_WIDTH = 128 + 64 + 16;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_slot
    logic                  slot_clk;
    logic [SLOT_WIDTH-1:0] contents;

    eland_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && load_buffer == 1'(buffer)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      contents <= {load_scale, load_index, load_data};
    end
  end

  // Row r of the pair uses its own copy of the select.
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic [SLOT_WIDTH-1:0] chosen;

    assign chosen = select[row] ? g_slot[1].contents : g_slot[0].contents;
    assign data[64 * row +: 64] = chosen[64 * row +: 64];
    assign index[32 * row +: 32] = chosen[128 + 32 * row +: 32];
    assign scale[8 * row +: 8] = chosen[192 + 8 * row +: 8];
  end

endmodule
