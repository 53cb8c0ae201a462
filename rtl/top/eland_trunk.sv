// Issue trunk repeater: one register stage between the issue register and the four partitions
module eland_trunk #(
  parameter int CONTROL_WIDTH = 32,
  parameter int B_WIDTH = 272,
  parameter int A_WIDTH = 208
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [B_WIDTH-1:0]       b_in,
  input  logic [A_WIDTH-1:0]       a_in,
  input  logic                     b_enable,
  input  logic                     a_enable,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [B_WIDTH-1:0]       b_out,
  output logic [A_WIDTH-1:0]       a_out
);

  always_ff @(posedge clk) begin
    if (reset) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  eland_hold_register #(
    .WIDTH (B_WIDTH)
  ) u_b (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (b_enable),
    .d       (b_in),
    .q       (b_out)
  );

  eland_hold_register #(
    .WIDTH (A_WIDTH)
  ) u_a (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (a_enable),
    .d       (a_in),
    .q       (a_out)
  );

endmodule
