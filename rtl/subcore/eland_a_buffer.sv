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

  input  logic         select,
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

  assign {scale, index, data} = select ? g_slot[1].contents : g_slot[0].contents;

endmodule
