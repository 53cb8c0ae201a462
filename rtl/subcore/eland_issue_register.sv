// Issue bus capture flops at the partition pins
module eland_issue_register (
  input  logic         clk,
  input  logic         rst,

  input  logic [2:0]   issue_op,
  input  logic [2:0]   issue_row,
  input  logic [4:0]   issue_column,
  input  logic         issue_clear,
  input  logic [1:0]   issue_a_format,
  input  logic [1:0]   issue_b_format,
  input  logic         issue_sparse,
  input  logic         issue_a_select,
  input  logic [255:0] issue_b_data,
  input  logic [15:0]  issue_b_scale,
  input  logic         issue_a_load,
  input  logic         issue_a_buffer,
  input  logic [127:0] issue_a_data,
  input  logic [63:0]  issue_a_index,
  input  logic [15:0]  issue_a_scale,

  output logic [2:0]   op,
  output logic [2:0]   row,
  output logic [4:0]   column,
  output logic         clear,
  output logic [3:0][1:0] a_format,
  output logic [3:0][1:0] b_format,
  output logic [3:0]   sparse,
  output logic [1:0]   a_select,
  output logic [255:0] b_data,
  output logic [15:0]  b_scale,
  output logic         a_load,
  output logic         a_buffer,
  output logic [127:0] a_data,
  output logic [63:0]  a_index,
  output logic [15:0]  a_scale
);

  // The issue bus arrives late in the cycle from the top's trunk, so nothing but a flop sits
  // between these pins and the first register.
  always_ff @(posedge clk) begin
    if (rst) begin
      op <= eland_pkg::OP_IDLE;
      a_load <= 1'b0;
    end else begin
      op <= issue_op;
      a_load <= issue_a_load;
    end
  end

  always_ff @(posedge clk) begin
    row <= issue_row;
    column <= issue_column;
    clear <= issue_clear;
    b_data <= issue_b_data;
    b_scale <= issue_b_scale;
    a_buffer <= issue_a_buffer;
    a_data <= issue_a_data;
    a_index <= issue_a_index;
    a_scale <= issue_a_scale;
  end

  // The formats, sparse flag and A select fan out to every lane of the array, so each unit gets
  // its own copy and each row of the A buffer its own select.
  for (genvar unit = 0; unit < 4; unit++) begin : g_unit_control
    eland_control_copy #(
      .WIDTH (5)
    ) u_copy (
      .clk (clk),
      .d   ({issue_a_format, issue_b_format, issue_sparse}),
      .q   ({a_format[unit], b_format[unit], sparse[unit]})
    );
  end

  for (genvar row = 0; row < 2; row++) begin : g_row_select
    eland_control_copy #(
      .WIDTH (1)
    ) u_copy (
      .clk (clk),
      .d   (issue_a_select),
      .q   (a_select[row])
    );
  end

endmodule
