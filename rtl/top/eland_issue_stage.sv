// Issue stage: picks the B words, the A slot and the scale word out of the
// eight bank outputs in the cycle they arrive and registers the issue bus.
// The bank selects are decoded one cycle early into one-hot registers, so the
// path from the banks' 218 ps clock-to-output is a single AND-OR level of
// eight into the issue register. Scale words wait in a two-set buffer until
// their block is issued.
module eland_issue_stage (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic [2:0]    s1_op,
  input  logic [3:0]    s1_target,
  input  logic [2:0]    s1_row,
  input  logic [4:0]    s1_column,
  input  logic          s1_clear,
  input  logic [1:0]    s1_a_format,
  input  logic [1:0]    s1_b_format,
  input  logic          s1_sparse,
  input  logic          s1_a_select,
  input  logic [2:0]    s1_b_bank,
  input  logic          s1_b_scale_set,
  input  logic [3:0]    s1_a_load,
  input  logic          s1_a_buffer,
  input  logic [2:0]    s1_a_bank,
  input  logic          s1_scale_write,
  input  logic          s1_scale_write_set,
  input  logic [1:0]    s1_scale_write_group,
  input  logic [2:0]    s1_scale_bank,

  input  logic [1023:0] bank_rdata,

  output logic [31:0]   issue_control,
  output logic [271:0]  issue_b,
  output logic [207:0]  issue_a,
  output logic          issue_b_enable,
  output logic          issue_a_enable,
  output logic          nan_scale
);

  // S2 fields
  logic [2:0] op;
  logic [3:0] target;
  logic [2:0] row;
  logic [4:0] column;
  logic       clear;
  logic [1:0] a_format;
  logic [1:0] b_format;
  logic       sparse;
  logic       a_select;
  logic       b_scale_set;
  logic [3:0] a_load;
  logic       a_buffer;
  logic       mac;
  logic [7:0] b0_select;
  logic [7:0] b1_select;
  logic [7:0] a0_select;
  logic [7:0] a1_select;
  logic [7:0] scale_select;
  logic       scale_write;
  logic [2:0] scale_write_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      op <= eland_pkg::OP_IDLE;
      a_load <= 4'd0;
      mac <= 1'b0;
      scale_write <= 1'b0;
    end else begin
      op <= s1_op;
      a_load <= s1_a_load;
      mac <= s1_op == eland_pkg::OP_MAC;
      scale_write <= s1_scale_write;
    end
  end

  always_ff @(posedge clk) begin
    target <= s1_target;
    row <= s1_row;
    column <= s1_column;
    clear <= s1_clear;
    a_format <= s1_a_format;
    b_format <= s1_b_format;
    sparse <= s1_sparse;
    a_select <= s1_a_select;
    b_scale_set <= s1_b_scale_set;
    a_buffer <= s1_a_buffer;
    scale_write_word <= {s1_scale_write_set, s1_scale_write_group};
    b0_select <= (s1_op == eland_pkg::OP_MAC) ? 8'(1 << s1_b_bank) : 8'd0;
    b1_select <= (s1_op == eland_pkg::OP_MAC && s1_sparse) ? 8'(1 << (s1_b_bank + 3'd1)) : 8'd0;
    a0_select <= (s1_a_load != 4'd0) ? 8'(1 << s1_a_bank) : 8'd0;
    a1_select <= (s1_a_load != 4'd0) ? 8'(1 << (s1_a_bank + 3'd1)) : 8'd0;
    scale_select <= s1_scale_write ? 8'(1 << s1_scale_bank) : 8'd0;
  end

  // bank word selection
  logic [127:0] b_word0;
  logic [127:0] b_word1;
  logic [127:0] a_word0;
  logic [127:0] a_word1;
  logic [127:0] scale_word;

  always_comb begin
    b_word0 = 128'd0;
    b_word1 = 128'd0;
    a_word0 = 128'd0;
    a_word1 = 128'd0;
    scale_word = 128'd0;
    for (int k = 0; k < 8; k++) begin
      b_word0 = b_word0 | ({128{b0_select[k]}} & bank_rdata[128*k +: 128]);
      b_word1 = b_word1 | ({128{b1_select[k]}} & bank_rdata[128*k +: 128]);
      a_word0 = a_word0 | ({128{a0_select[k]}} & bank_rdata[128*k +: 128]);
      a_word1 = a_word1 | ({128{a1_select[k]}} & bank_rdata[128*k +: 128]);
      scale_word = scale_word | ({128{scale_select[k]}} & bank_rdata[128*k +: 128]);
    end
  end

  // scale buffer: {set, group}
  logic [127:0] scale_buffer [8];

  for (genvar i = 0; i < 8; i++) begin : g_scale
    eland_hold_register #(
      .WIDTH (128)
    ) u_scale (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (scale_write && scale_write_word == 3'(i)),
      .d       (scale_word),
      .q       (scale_buffer[i])
    );
  end

  logic [127:0] b_scale_word;
  logic [15:0]  b_scale;

  assign b_scale_word = scale_buffer[{b_scale_set, column[4:3]}];
  assign b_scale = b_scale_word[16*column[2:0] +: 16];

  // issue register
  logic [255:0] b_data;
  logic [11:0]  target_op;

  assign b_data = sparse ? {b_word1, b_word0} : {64'd0, b_word0[127:64], 64'd0, b_word0[63:0]};

  for (genvar s = 0; s < 4; s++) begin : g_target
    assign target_op[3*s +: 3] = target[s] ? op : eland_pkg::OP_IDLE;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_control <= 32'd0;
      issue_b_enable <= 1'b0;
      issue_a_enable <= 1'b0;
    end else begin
      issue_control <= {a_buffer, a_load, a_select, sparse, b_format, a_format, clear, column, row, target_op};
      issue_b_enable <= mac;
      issue_a_enable <= a_load != 4'd0;
    end
  end

  eland_hold_register #(
    .WIDTH (272)
  ) u_issue_b (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (mac),
    .d       ({b_scale, b_data}),
    .q       (issue_b)
  );

  eland_hold_register #(
    .WIDTH (208)
  ) u_issue_a (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (a_load != 4'd0),
    .d       ({a_word1[79:0], a_word0}),
    .q       (issue_a)
  );

  // NaN scales on the issue register
  logic b_scale_nan;
  logic a_scale_nan;

  assign b_scale_nan = issue_b_enable && (issue_b[263:256] == 8'hFF || issue_b[271:264] == 8'hFF);
  assign a_scale_nan = issue_a_enable && (issue_a[207:200] == 8'hFF || issue_a[199:192] == 8'hFF);

  always_ff @(posedge clk) begin
    if (reset) begin
      nan_scale <= 1'b0;
    end else begin
      nan_scale <= b_scale_nan || a_scale_nan;
    end
  end

endmodule
