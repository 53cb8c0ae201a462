// Four-state check: after each reset, no control output of eland_tc is X or Z
`timescale 1ns / 1ps
module xstate_tb;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic fill_valid = 0;
  logic [255:0] fill_data = '0;
  logic [9:0] fill_addr = '0;
  logic fill_last = 0;
  logic fill_wait_valid = 0;
  logic [3:0] fill_wait_semaphore = '0;
  logic [7:0] fill_wait_count = '0;
  logic fill_signal_valid = 0;
  logic [3:0] fill_signal_semaphore = '0;
  logic cmd_valid = 0;
  logic [127:0] cmd_data = '0;
  logic res_ready = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 0;
  logic [41:0] scan_in = '0;
  wire fill_ready;
  wire cmd_ready;
  wire res_valid;
  wire [255:0] res_data;
  wire [7:0] res_tag;
  wire res_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [41:0] scan_out;
  integer errors = 0;
  integer cycle;

  always #0.5 clk = ~clk;
  always #5.0 reg_clk = ~reg_clk;

  eland_tc dut (.*);

  // control outputs after reset
  task automatic check_controls(input string phase);
    if ((^{fill_ready, cmd_ready, res_valid, res_last, reg_ack}) === 1'bx) begin
      $display("XSTATE FAIL %s at %0t: fill_ready=%b cmd_ready=%b res_valid=%b res_last=%b reg_ack=%b",
               phase, $time, fill_ready, cmd_ready, res_valid, res_last, reg_ack);
      errors = errors + 1;
    end
  endtask

  initial begin
    // both resets together
    repeat (30) @(posedge reg_clk);
    rst_n = 1;
    reg_rst_n = 1;
    repeat (20) @(posedge clk);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("after both resets");
    end

    // core reset alone
    rst_n = 0;
    repeat (20) @(posedge clk);
    rst_n = 1;
    repeat (20) @(posedge clk);
    for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("after core reset");
    end

    // register reset alone
    reg_rst_n = 0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1;
    repeat (4) @(posedge reg_clk);
    for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("after register reset");
    end

    if (errors == 0) begin
      $display("XSTATE PASS");
    end else begin
      $display("XSTATE FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
