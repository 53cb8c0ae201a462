// Drain and reload of the four accumulator SRAMs through the spill SRAM.
// Spill row n holds word n mod 128 of units 2p and 2p+1, p = n div 128, so a drain reads two
// accumulator words a cycle and writes one row two cycles later, 256 rows in all. A reload
// reads a row and writes it back to the two units two cycles later. ABORT ends a reload at
// once and cancels the writes in flight.
module eland_spill_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start_drain,
  input  logic         start_reload,
  input  logic         abort,
  output logic         busy,

  output logic [3:0]   acc_read_enable,
  output logic [6:0]   acc_read_address,
  input  logic [255:0] acc_read_data,

  output logic [3:0]   acc_write_enable,
  output logic [6:0]   acc_write_address,
  output logic [127:0] acc_write_data
);

  logic       draining;
  logic       reloading;
  logic [7:0] row;
  logic       stage1_valid;
  logic       stage1_drain;
  logic [7:0] stage1_row;
  logic       stage2_valid;
  logic       stage2_drain;
  logic [7:0] stage2_row;

  // row issue
  logic issue_drain;
  logic issue_reload;
  logic last_row;

  assign issue_drain = draining;
  assign issue_reload = reloading & ~abort;
  assign last_row = row == 8'd255;

  logic draining_next;
  logic reloading_next;
  logic stage1_valid_next;
  logic stage2_valid_next;

  always_comb begin
    draining_next = draining & ~last_row;
    reloading_next = reloading & ~last_row & ~abort;
    if (start_drain) begin
      draining_next = 1'b1;
    end
    if (start_reload) begin
      reloading_next = 1'b1;
    end
    stage1_valid_next = issue_drain | issue_reload;
    stage2_valid_next = stage1_valid & (stage1_drain | ~abort);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      reloading <= 1'b0;
      row <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      draining <= draining_next;
      reloading <= reloading_next;
      row <= (start_drain | start_reload) ? 8'd0 : row + 8'(issue_drain | issue_reload);
      stage1_valid <= stage1_valid_next;
      stage2_valid <= stage2_valid_next;
      busy <= draining_next | reloading_next | stage1_valid_next | stage2_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    stage1_drain <= draining;
    stage1_row <= row;
    stage2_drain <= stage1_drain;
    stage2_row <= stage1_row;
  end

  // drain reads
  assign acc_read_enable = issue_drain ? (row[7] ? 4'b1100 : 4'b0011) : 4'b0000;
  assign acc_read_address = row[6:0];

  // row register between the two SRAMs
  logic [127:0] spill_read_data;
  logic [127:0] row_data;
  logic         row_clk;

  eland_clock_gate u_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (stage1_drain) begin
      row_data <= stage1_row[7] ? acc_read_data[255:128] : acc_read_data[127:0];
    end else begin
      row_data <= spill_read_data;
    end
  end

  // spill SRAM: drain writes in stage 2, reload reads at issue
  logic spill_write;

  assign spill_write = stage2_valid & stage2_drain;

  spill_ram u_spill_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (spill_write | issue_reload),
    .write_enable (spill_write),
    .address      (spill_write ? stage2_row : row),
    .write_data   (row_data),
    .read_data    (spill_read_data)
  );

  // reload writes
  logic reload_write;

  assign reload_write = stage2_valid & ~stage2_drain & ~abort;
  assign acc_write_enable = reload_write ? (stage2_row[7] ? 4'b1100 : 4'b0011) : 4'b0000;
  assign acc_write_address = stage2_row[6:0];
  assign acc_write_data = row_data;

`ifndef SYNTHESIS
  // Flops start at random in gate-level runs, so the checks wait for the
  // first reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(spill_write && issue_reload))
        else $error("spill SRAM: drain write and reload read in one cycle");
      assert (!(start_drain && start_reload))
        else $error("DRAIN and RELOAD in one cycle");
    end
  end
`endif

endmodule
