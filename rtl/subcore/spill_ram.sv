// Spill SRAM, one fakeram_256x128 on the core clock
module spill_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // chip enable is held off during scan shift
  fakeram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
