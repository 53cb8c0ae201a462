// Eland-TC top level: staging banks, fill, command and result ports, the
// staging engine with its issue trunk, and four sub-core partitions.
module eland_tc #(
  parameter int DOT_LENGTH = eland_pkg::DOT_LENGTH_BUILD
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [9:0]   fill_addr,
  input  logic         fill_last,
  input  logic         fill_wait_valid,
  input  logic [3:0]   fill_wait_semaphore,
  input  logic [7:0]   fill_wait_count,
  input  logic         fill_signal_valid,
  input  logic [3:0]   fill_signal_semaphore,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic [7:0]   res_tag,
  output logic         res_last,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // chains 32 to 41 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [41:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [41:0]  scan_out
);

  if (DOT_LENGTH != 4 && DOT_LENGTH != 8) begin : g_bad_dot_length
    $error("eland_tc: DOT_LENGTH must be 4 or 8, not %0d", DOT_LENGTH);
  end

  // The partitions are hardened, so they take no parameter from here and are
  // built at the package's length. The top must use the same.
  if (DOT_LENGTH != eland_pkg::DOT_LENGTH_BUILD) begin : g_partition_dot_length
    $error("eland_tc: DOT_LENGTH %0d differs from the partitions' eland_pkg::DOT_LENGTH_BUILD %0d",
           DOT_LENGTH, eland_pkg::DOT_LENGTH_BUILD);
  end

  // An issue decided in cycle t (S0) is registered with its bank requests
  // (S1), meets the bank data in the issue register (S2 to S3) and leaves the
  // trunk at the partition pins in cycle t + PIN_LATENCY.
  localparam int PIN_LATENCY = 4;
  localparam int RETIRE_DELAY = PIN_LATENCY + eland_pkg::ACC_WRITE_LATENCY + 1;
  localparam int READ_DELAY = PIN_LATENCY - 1 + eland_pkg::READ_LATENCY;
  // A FIFO word comes back to the engine PIN_LATENCY + READ_LATENCY + 3
  // cycles after its READ, so this depth streams one beat a cycle.
  localparam int RESULT_DEPTH = PIN_LATENCY + eland_pkg::READ_LATENCY + 3;
  localparam int BUSY_SETTLE = PIN_LATENCY + 4;

  // resets
  logic core_reset_n;
  logic core_reset;
  logic reg_reset_n;
  logic reg_reset;
  logic subcore_reset;

  eland_sync u_core_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (core_reset_n)
  );

  eland_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .reset (1'b0),
    .d     (reg_rst_n),
    .q     (reg_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign reg_reset = !reg_reset_n;

  // the partitions leave reset one cycle after the top
  always_ff @(posedge clk) begin
    subcore_reset <= core_reset;
  end

  // register port
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [7:0]  access_wdata;
  logic [31:0] access_rdata;

  eland_register_port u_register_port (
    .reg_clk      (reg_clk),
    .reg_reset    (reg_reset),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .core_reset   (core_reset),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // command queue
  logic         queue_accepted;
  logic [3:0]   queue_count;
  logic         head_valid;
  logic [101:0] head_command;
  logic         head_malformed;
  logic         queue_pop;
  logic         queue_flush;
  logic         discarding;
  logic         discarding_next;

  eland_command_queue u_command_queue (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .discarding      (discarding),
    .discarding_next (discarding_next),
    .flush           (queue_flush),
    .pop             (queue_pop),
    .accepted        (queue_accepted),
    .count           (queue_count),
    .head_valid      (head_valid),
    .head_command    (head_command),
    .head_malformed  (head_malformed)
  );

  // semaphores
  logic [15:0]  semaphore_write;
  logic [7:0]   semaphore_write_value;
  logic         wait0_enable;
  logic [3:0]   wait0_index;
  logic [7:0]   wait0_count;
  logic         wait1_enable;
  logic [3:0]   wait1_index;
  logic [7:0]   wait1_count;
  logic         command_wait_met;
  logic         command_take;
  logic         fill_wait_request;
  logic [3:0]   fill_wait_index;
  logic [7:0]   fill_wait_amount;
  logic         fill_wait_grant;
  logic [5:0]   command_signal_valid;
  logic [23:0]  command_signal_index;
  logic         fill_signal;
  logic [3:0]   fill_signal_index;
  logic [127:0] semaphore_values;
  logic         semaphore_overflow;

  eland_semaphores #(
    .SIGNALS (7)
  ) u_semaphores (
    .clk              (clk),
    .reset            (core_reset),
    .write_select     (semaphore_write),
    .write_value      (semaphore_write_value),
    .wait0_enable     (wait0_enable),
    .wait0_index      (wait0_index),
    .wait0_count      (wait0_count),
    .wait1_enable     (wait1_enable),
    .wait1_index      (wait1_index),
    .wait1_count      (wait1_count),
    .command_wait_met (command_wait_met),
    .command_take     (command_take),
    .fill_wait_valid  (fill_wait_request),
    .fill_wait_index  (fill_wait_index),
    .fill_wait_count  (fill_wait_amount),
    .fill_grant       (fill_wait_grant),
    .signal_valid     ({fill_signal, command_signal_valid}),
    .signal_index     ({fill_signal_index, command_signal_index}),
    .values           (semaphore_values),
    .overflow         (semaphore_overflow)
  );

  // fill unit
  logic         fill_write_valid;
  logic [1:0]   fill_write_pair;
  logic [7:0]   fill_write_row;
  logic         fill_write_take;
  logic [255:0] fill_write_data;

  eland_fill_unit u_fill_unit (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .fill_valid            (fill_valid),
    .fill_ready            (fill_ready),
    .fill_data             (fill_data),
    .fill_addr             (fill_addr),
    .fill_last             (fill_last),
    .fill_wait_valid       (fill_wait_valid),
    .fill_wait_semaphore   (fill_wait_semaphore),
    .fill_wait_count       (fill_wait_count),
    .fill_signal_valid     (fill_signal_valid),
    .fill_signal_semaphore (fill_signal_semaphore),
    .wait_valid            (fill_wait_request),
    .wait_index            (fill_wait_index),
    .wait_count            (fill_wait_amount),
    .wait_grant            (fill_wait_grant),
    .write_valid           (fill_write_valid),
    .write_pair            (fill_write_pair),
    .write_row             (fill_write_row),
    .write_take            (fill_write_take),
    .write_data            (fill_write_data),
    .signal_valid          (fill_signal),
    .signal_index          (fill_signal_index)
  );

  // controller
  logic         engine_start;
  logic         engine_resume;
  logic [101:0] engine_command;
  logic         engine_stop;
  logic         special_valid;
  logic [2:0]   special_op;
  logic         engine_running;
  logic         loop_empty;
  logic         last_was_gemm;
  logic [12:0]  last_shape;
  logic         engine_stall;
  logic         gemm_last;
  logic         store_last;
  logic [9:0]   command_signals;
  logic         saved_valid;
  logic [7:0]   saved_tag;
  logic [3:0]   saved_opcode;
  logic         store_done;
  logic         nan_scale;
  logic [3:0]   subcore_busy;

  eland_controller #(
    .DOT_LENGTH   (DOT_LENGTH),
    .RETIRE_DELAY (RETIRE_DELAY),
    .BUSY_SETTLE  (BUSY_SETTLE)
  ) u_controller (
    .clk                   (clk),
    .reset                 (core_reset),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_rdata          (access_rdata),
    .queue_accepted        (queue_accepted),
    .queue_count           (queue_count),
    .head_valid            (head_valid),
    .head_command          (head_command),
    .head_malformed        (head_malformed),
    .queue_pop             (queue_pop),
    .queue_flush           (queue_flush),
    .discarding            (discarding),
    .discarding_next       (discarding_next),
    .wait0_enable          (wait0_enable),
    .wait0_index           (wait0_index),
    .wait0_count           (wait0_count),
    .wait1_enable          (wait1_enable),
    .wait1_index           (wait1_index),
    .wait1_count           (wait1_count),
    .command_wait_met      (command_wait_met),
    .command_take          (command_take),
    .semaphore_write       (semaphore_write),
    .semaphore_write_value (semaphore_write_value),
    .signal_valid          (command_signal_valid),
    .signal_index          (command_signal_index),
    .semaphore_values      (semaphore_values),
    .semaphore_overflow    (semaphore_overflow),
    .engine_start          (engine_start),
    .engine_resume         (engine_resume),
    .engine_command        (engine_command),
    .engine_stop           (engine_stop),
    .special_valid         (special_valid),
    .special_op            (special_op),
    .engine_running        (engine_running),
    .loop_empty            (loop_empty),
    .last_was_gemm         (last_was_gemm),
    .last_shape            (last_shape),
    .engine_stall          (engine_stall),
    .gemm_last             (gemm_last),
    .store_last            (store_last),
    .command_signals       (command_signals),
    .saved_valid           (saved_valid),
    .saved_tag             (saved_tag),
    .saved_opcode          (saved_opcode),
    .store_done            (store_done),
    .nan_scale             (nan_scale),
    .subcore_busy          (subcore_busy)
  );

  // staging engine
  logic [7:0]  bank_ce_next;
  logic [7:0]  bank_we_next;
  logic [63:0] bank_addr_next;
  logic [2:0]  s1_op;
  logic [3:0]  s1_target;
  logic [2:0]  s1_row;
  logic [4:0]  s1_column;
  logic        s1_clear;
  logic [1:0]  s1_a_format;
  logic [1:0]  s1_b_format;
  logic        s1_sparse;
  logic        s1_a_select;
  logic [2:0]  s1_b_bank;
  logic        s1_b_scale_set;
  logic [3:0]  s1_a_load;
  logic        s1_a_buffer;
  logic [2:0]  s1_a_bank;
  logic        s1_scale_write;
  logic        s1_scale_write_set;
  logic [1:0]  s1_scale_write_group;
  logic [2:0]  s1_scale_bank;
  logic        s1_read_valid;
  logic [1:0]  s1_read_subcore;
  logic [7:0]  s1_read_tag;
  logic        s1_read_last;
  logic        credit_return;

  eland_staging_engine #(
    .DOT_LENGTH     (DOT_LENGTH),
    .RESULT_CREDITS (RESULT_DEPTH)
  ) u_engine (
    .clk                  (clk),
    .reset                (core_reset),
    .start                (engine_start),
    .start_resume         (engine_resume),
    .start_command        (engine_command),
    .stop                 (engine_stop),
    .special_valid        (special_valid),
    .special_op           (special_op),
    .running              (engine_running),
    .loop_empty           (loop_empty),
    .last_was_gemm        (last_was_gemm),
    .last_shape           (last_shape),
    .stall                (engine_stall),
    .gemm_last            (gemm_last),
    .store_last           (store_last),
    .command_signals      (command_signals),
    .saved_valid          (saved_valid),
    .saved_tag            (saved_tag),
    .saved_opcode         (saved_opcode),
    .fill_write_valid     (fill_write_valid),
    .fill_write_pair      (fill_write_pair),
    .fill_write_row       (fill_write_row),
    .fill_write_take      (fill_write_take),
    .bank_ce_next         (bank_ce_next),
    .bank_we_next         (bank_we_next),
    .bank_addr_next       (bank_addr_next),
    .s1_op                (s1_op),
    .s1_target            (s1_target),
    .s1_row               (s1_row),
    .s1_column            (s1_column),
    .s1_clear             (s1_clear),
    .s1_a_format          (s1_a_format),
    .s1_b_format          (s1_b_format),
    .s1_sparse            (s1_sparse),
    .s1_a_select          (s1_a_select),
    .s1_b_bank            (s1_b_bank),
    .s1_b_scale_set       (s1_b_scale_set),
    .s1_a_load            (s1_a_load),
    .s1_a_buffer          (s1_a_buffer),
    .s1_a_bank            (s1_a_bank),
    .s1_scale_write       (s1_scale_write),
    .s1_scale_write_set   (s1_scale_write_set),
    .s1_scale_write_group (s1_scale_write_group),
    .s1_scale_bank        (s1_scale_bank),
    .s1_read_valid        (s1_read_valid),
    .s1_read_subcore      (s1_read_subcore),
    .s1_read_tag          (s1_read_tag),
    .s1_read_last         (s1_read_last),
    .credit_return        (credit_return)
  );

  // staging banks: even banks take the low word of a fill beat
  logic [1023:0] bank_rdata;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    stage_bank u_bank (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .ce_next    (bank_ce_next[k]),
      .we_next    (bank_we_next[k]),
      .addr_next  (bank_addr_next[8*k +: 8]),
      .wdata_next (fill_write_data[128*(k%2) +: 128]),
      .rdata      (bank_rdata[128*k +: 128])
    );
  end

  // issue register and trunk
  logic [31:0]  issue_control;
  logic [271:0] issue_b;
  logic [207:0] issue_a;
  logic         issue_b_enable;
  logic         issue_a_enable;
  logic [31:0]  trunk_control;
  logic [271:0] trunk_b;
  logic [207:0] trunk_a;

  eland_issue_stage u_issue (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .s1_op                (s1_op),
    .s1_target            (s1_target),
    .s1_row               (s1_row),
    .s1_column            (s1_column),
    .s1_clear             (s1_clear),
    .s1_a_format          (s1_a_format),
    .s1_b_format          (s1_b_format),
    .s1_sparse            (s1_sparse),
    .s1_a_select          (s1_a_select),
    .s1_b_bank            (s1_b_bank),
    .s1_b_scale_set       (s1_b_scale_set),
    .s1_a_load            (s1_a_load),
    .s1_a_buffer          (s1_a_buffer),
    .s1_a_bank            (s1_a_bank),
    .s1_scale_write       (s1_scale_write),
    .s1_scale_write_set   (s1_scale_write_set),
    .s1_scale_write_group (s1_scale_write_group),
    .s1_scale_bank        (s1_scale_bank),
    .bank_rdata           (bank_rdata),
    .issue_control        (issue_control),
    .issue_b              (issue_b),
    .issue_a              (issue_a),
    .issue_b_enable       (issue_b_enable),
    .issue_a_enable       (issue_a_enable),
    .nan_scale            (nan_scale)
  );

  eland_trunk #(
    .CONTROL_WIDTH (32),
    .B_WIDTH       (272),
    .A_WIDTH       (208)
  ) u_trunk (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .control_in  (issue_control),
    .b_in        (issue_b),
    .a_in        (issue_a),
    .b_enable    (issue_b_enable),
    .a_enable    (issue_a_enable),
    .control_out (trunk_control),
    .b_out       (trunk_b),
    .a_out       (trunk_a)
  );

  // Partition chains are registered once on the way in and once on the way
  // out, because u_subcore0 lies 540 um from the scan pins on the east edge
  // and its chains cannot meet the pins' half-period budget in one cycle.
  // Each partition chain is thus two bits longer at the pins, and these
  // registers must stay out of the top's own chains.
  logic [31:0] subcore_scan_in;
  logic [31:0] subcore_scan_out;
  logic [31:0] scan_out_stage;

  always_ff @(posedge clk) begin
    subcore_scan_in <= scan_in[31:0];
    scan_out_stage <= subcore_scan_out;
  end

  assign scan_out[31:0] = scan_out_stage;

  // sub-core partitions, west to east
  logic [1023:0] result_data;
  // The collector follows its own READ delay line, so result_valid is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]    result_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  eland_subcore u_subcore0 (
    .clk            (clk),
    .rst            (subcore_reset),
    .issue_op       (trunk_control[2:0]),
    .issue_row      (trunk_control[14:12]),
    .issue_column   (trunk_control[19:15]),
    .issue_clear    (trunk_control[20]),
    .issue_a_format (trunk_control[22:21]),
    .issue_b_format (trunk_control[24:23]),
    .issue_sparse   (trunk_control[25]),
    .issue_a_select (trunk_control[26]),
    .issue_b_data   (trunk_b[255:0]),
    .issue_b_scale  (trunk_b[271:256]),
    .issue_a_load   (trunk_control[27]),
    .issue_a_buffer (trunk_control[31]),
    .issue_a_data   (trunk_a[127:0]),
    .issue_a_index  (trunk_a[191:128]),
    .issue_a_scale  (trunk_a[207:192]),
    .result_valid   (result_valid[0]),
    .result_data    (result_data[255:0]),
    .status_busy    (subcore_busy[0]),
    .scan_en        (scan_en),
    .scan_in        (subcore_scan_in[7:0]),
    .scan_out       (subcore_scan_out[7:0])
  );

  eland_subcore u_subcore1 (
    .clk            (clk),
    .rst            (subcore_reset),
    .issue_op       (trunk_control[5:3]),
    .issue_row      (trunk_control[14:12]),
    .issue_column   (trunk_control[19:15]),
    .issue_clear    (trunk_control[20]),
    .issue_a_format (trunk_control[22:21]),
    .issue_b_format (trunk_control[24:23]),
    .issue_sparse   (trunk_control[25]),
    .issue_a_select (trunk_control[26]),
    .issue_b_data   (trunk_b[255:0]),
    .issue_b_scale  (trunk_b[271:256]),
    .issue_a_load   (trunk_control[28]),
    .issue_a_buffer (trunk_control[31]),
    .issue_a_data   (trunk_a[127:0]),
    .issue_a_index  (trunk_a[191:128]),
    .issue_a_scale  (trunk_a[207:192]),
    .result_valid   (result_valid[1]),
    .result_data    (result_data[511:256]),
    .status_busy    (subcore_busy[1]),
    .scan_en        (scan_en),
    .scan_in        (subcore_scan_in[15:8]),
    .scan_out       (subcore_scan_out[15:8])
  );

  eland_subcore u_subcore2 (
    .clk            (clk),
    .rst            (subcore_reset),
    .issue_op       (trunk_control[8:6]),
    .issue_row      (trunk_control[14:12]),
    .issue_column   (trunk_control[19:15]),
    .issue_clear    (trunk_control[20]),
    .issue_a_format (trunk_control[22:21]),
    .issue_b_format (trunk_control[24:23]),
    .issue_sparse   (trunk_control[25]),
    .issue_a_select (trunk_control[26]),
    .issue_b_data   (trunk_b[255:0]),
    .issue_b_scale  (trunk_b[271:256]),
    .issue_a_load   (trunk_control[29]),
    .issue_a_buffer (trunk_control[31]),
    .issue_a_data   (trunk_a[127:0]),
    .issue_a_index  (trunk_a[191:128]),
    .issue_a_scale  (trunk_a[207:192]),
    .result_valid   (result_valid[2]),
    .result_data    (result_data[767:512]),
    .status_busy    (subcore_busy[2]),
    .scan_en        (scan_en),
    .scan_in        (subcore_scan_in[23:16]),
    .scan_out       (subcore_scan_out[23:16])
  );

  eland_subcore u_subcore3 (
    .clk            (clk),
    .rst            (subcore_reset),
    .issue_op       (trunk_control[11:9]),
    .issue_row      (trunk_control[14:12]),
    .issue_column   (trunk_control[19:15]),
    .issue_clear    (trunk_control[20]),
    .issue_a_format (trunk_control[22:21]),
    .issue_b_format (trunk_control[24:23]),
    .issue_sparse   (trunk_control[25]),
    .issue_a_select (trunk_control[26]),
    .issue_b_data   (trunk_b[255:0]),
    .issue_b_scale  (trunk_b[271:256]),
    .issue_a_load   (trunk_control[30]),
    .issue_a_buffer (trunk_control[31]),
    .issue_a_data   (trunk_a[127:0]),
    .issue_a_index  (trunk_a[191:128]),
    .issue_a_scale  (trunk_a[207:192]),
    .result_valid   (result_valid[3]),
    .result_data    (result_data[1023:768]),
    .status_busy    (subcore_busy[3]),
    .scan_en        (scan_en),
    .scan_in        (subcore_scan_in[31:24]),
    .scan_out       (subcore_scan_out[31:24])
  );

  assign scan_out[41:32] = 10'd0;

  // result collector and FIFO
  eland_result_unit #(
    .DEPTH      (RESULT_DEPTH),
    .READ_DELAY (READ_DELAY)
  ) u_result (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .read_valid     (s1_read_valid),
    .read_subcore   (s1_read_subcore),
    .read_tag       (s1_read_tag),
    .read_last      (s1_read_last),
    .result_data    (result_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .res_last       (res_last),
    .credit_return  (credit_return),
    .store_done     (store_done)
  );

endmodule
