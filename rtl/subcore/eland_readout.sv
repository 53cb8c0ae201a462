// READ result register at the south edge
module eland_readout (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_issue,
  input  logic [255:0] read_data,
  output logic         result_valid,
  output logic [255:0] result_data
);

  // The SRAM read sits between the issue flop and this one, so the result leaves on a flop two
  // cycles after the READ reaches the issue flops.
  logic read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      result_valid <= read_pending;
    end
  end

  logic result_clk;

  eland_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_pending),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= read_data;
  end

endmodule
