// Sub-core partition: four dot-product units on a 2 x 2 block of C with their accumulators.
// The issue bus is captured at the pins. A MAC combines the B chunk with the row pair in the
// selected A buffer, each unit rounds its dot product to FP32 six cycles later and adds it into
// its own accumulator SRAM. READ, DRAIN and RELOAD use the SRAM ports between updates.
module eland_subcore #(
  parameter int DOT_LENGTH = eland_pkg::DOT_LENGTH_BUILD
) (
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

  output logic         result_valid,
  output logic [255:0] result_data,
  output logic         status_busy,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // A chunk must not straddle a 32-element scale block or a 2:4 group.
  if (DOT_LENGTH != 4 && DOT_LENGTH != 8) begin : g_bad_dot_length
    $error("eland_subcore: DOT_LENGTH must be 4 or 8, not %0d", DOT_LENGTH);
  end

  // scan chains are stitched by the flow, scan_in is unused here
  assign scan_out = '0;

  // The reset pin arrives late from the top, so only the issue flops take it directly and the
  // rest of the partition sees it one cycle later, when no operation can be in flight yet.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // issue flops
  logic [2:0]   op;
  logic [2:0]   row;
  logic [4:0]   column;
  logic         clear;
  logic [3:0][1:0] a_format;
  logic [3:0][1:0] b_format;
  logic [3:0]   sparse;
  logic [1:0]   a_select;
  logic [255:0] b_data;
  logic [15:0]  b_scale;
  logic         a_load;
  logic         a_buffer;
  logic [127:0] a_data;
  logic [63:0]  a_index;
  logic [15:0]  a_scale;

  eland_issue_register u_issue (
    .clk            (clk),
    .rst            (rst),
    .issue_op       (issue_op),
    .issue_row      (issue_row),
    .issue_column   (issue_column),
    .issue_clear    (issue_clear),
    .issue_a_format (issue_a_format),
    .issue_b_format (issue_b_format),
    .issue_sparse   (issue_sparse),
    .issue_a_select (issue_a_select),
    .issue_b_data   (issue_b_data),
    .issue_b_scale  (issue_b_scale),
    .issue_a_load   (issue_a_load),
    .issue_a_buffer (issue_a_buffer),
    .issue_a_data   (issue_a_data),
    .issue_a_index  (issue_a_index),
    .issue_a_scale  (issue_a_scale),
    .op             (op),
    .row            (row),
    .column         (column),
    .clear          (clear),
    .a_format       (a_format),
    .b_format       (b_format),
    .sparse         (sparse),
    .a_select       (a_select),
    .b_data         (b_data),
    .b_scale        (b_scale),
    .a_load         (a_load),
    .a_buffer       (a_buffer),
    .a_data         (a_data),
    .a_index        (a_index),
    .a_scale        (a_scale)
  );

  logic mac_issue;
  logic read_issue;

  assign mac_issue = op == eland_pkg::OP_MAC;
  assign read_issue = op == eland_pkg::OP_READ;

  // A buffers
  logic [127:0] row_pair_data;
  logic [63:0]  row_pair_index;
  logic [15:0]  row_pair_scale;

  eland_a_buffer u_a_buffer (
    .clk         (clk),
    .rst         (reset),
    .scan_en     (scan_en),
    .load        (a_load),
    .load_buffer (a_buffer),
    .load_data   (a_data),
    .load_index  (a_index),
    .load_scale  (a_scale),
    .select      (a_select),
    .data        (row_pair_data),
    .index       (row_pair_index),
    .scale       (row_pair_scale)
  );

  // MAC control, stage 5 drives the accumulator read
  logic [5:1]      mac_valid;
  logic [5:1][6:0] mac_address;
  logic [5:1]      mac_half;
  logic [5:1]      mac_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      mac_valid <= '0;
    end else begin
      mac_valid <= {mac_valid[4:1], mac_issue};
    end
  end

  always_ff @(posedge clk) begin
    mac_address <= {mac_address[4:1], {row, column[4:1]}};
    mac_half <= {mac_half[4:1], column[0]};
    mac_clear <= {mac_clear[4:1], clear};
  end

  // READ, drain and reload share the accumulator ports
  logic         sequencer_busy;
  logic [3:0]   drain_read_enable;
  logic [6:0]   drain_read_address;
  logic [3:0]   reload_write_enable;
  logic [6:0]   reload_write_address;
  logic [127:0] reload_write_data;
  logic [255:0] acc_read_data;

  eland_spill_sequencer u_sequencer (
    .clk               (clk),
    .rst               (reset),
    .scan_en           (scan_en),
    .start_drain       (op == eland_pkg::OP_DRAIN),
    .start_reload      (op == eland_pkg::OP_RELOAD),
    .abort             (op == eland_pkg::OP_ABORT),
    .busy              (sequencer_busy),
    .acc_read_enable   (drain_read_enable),
    .acc_read_address  (drain_read_address),
    .acc_read_data     (acc_read_data),
    .acc_write_enable  (reload_write_enable),
    .acc_write_address (reload_write_address),
    .acc_write_data    (reload_write_data)
  );

  assign status_busy = sequencer_busy;

  // dot-product units and accumulators, unit d = 2r + c
  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    localparam int R = unit / 2;
    localparam int C = unit % 2;

    logic        product_valid;
    logic [31:0] product;

    eland_dpu #(
      .DOT_LENGTH (DOT_LENGTH)
    ) u_dpu (
      .clk       (clk),
      .rst       (reset),
      .scan_en   (scan_en),
      .in_valid  (mac_issue),
      .a_format  (a_format[unit]),
      .b_format  (b_format[unit]),
      .sparse    (sparse[unit]),
      .a_row     (row_pair_data[64 * R +: 8 * DOT_LENGTH]),
      .a_index   (row_pair_index[32 * R +: 4 * DOT_LENGTH]),
      .a_scale   (row_pair_scale[8 * R +: 8]),
      .b_column  (b_data[128 * C +: 16 * DOT_LENGTH]),
      .b_scale   (b_scale[8 * C +: 8]),
      .out_valid (product_valid),
      .out_value (product)
    );

    eland_accumulator u_accumulator (
      .clk             (clk),
      .rst             (reset),
      .scan_en         (scan_en),
      .request_valid   (mac_valid[5]),
      .request_address (mac_address[5]),
      .request_half    (mac_half[5]),
      .request_clear   (mac_clear[5]),
      .value_valid     (product_valid),
      .value           (product),
      .read_enable     (read_issue | drain_read_enable[unit]),
      .read_address    (read_issue ? {row, column[4:1]} : drain_read_address),
      .read_data       (acc_read_data[64 * unit +: 64]),
      .write_enable    (reload_write_enable[unit]),
      .write_address   (reload_write_address),
      .write_data      (reload_write_data[64 * C +: 64])
    );
  end

  eland_readout u_readout (
    .clk          (clk),
    .rst          (reset),
    .scan_en      (scan_en),
    .read_issue   (read_issue),
    .read_data    (acc_read_data),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

endmodule
