// Staging bank: one fakeram_256x128 macro behind its own input register
module stage_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ce_next,
  input  logic         we_next,
  input  logic [7:0]   addr_next,
  input  logic [127:0] wdata_next,
  output logic [127:0] rdata
);

  // The request is registered here, and the floorplan puts these flops
  // beside the macro, so the wires across the staging region end at flops
  // and the macro's pins see only a short path. The write data loads with
  // each write, and in reset and scan shift through its clock gate.
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      ce <= 1'b0;
      we <= 1'b0;
    end else begin
      ce <= ce_next;
      we <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    addr <= addr_next;
  end

  eland_hold_register #(
    .WIDTH (128)
  ) u_wdata (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (we_next),
    .d       (wdata_next),
    .q       (wdata)
  );

  // disabled during scan shift
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
