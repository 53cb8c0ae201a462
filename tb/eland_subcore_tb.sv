// Self-checking testbench of the eland_subcore partition at its own pins, for READ results and status_busy
module eland_subcore_tb;

  localparam int READ_LATENCY = 3;
  localparam int BUSY_LATENCY = 2;
  localparam int SPILL_ROWS = 256;
  localparam int SPILL_CYCLE_LIMIT = 300;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 3000;
  localparam int MAX_ERRORS = 20;
  localparam longint CYCLE_LIMIT = 10000;

  localparam logic [2:0] ISSUE_IDLE = 3'd0;
  localparam logic [2:0] ISSUE_READ = 3'd2;
  localparam logic [2:0] ISSUE_DRAIN = 3'd3;
  localparam logic [2:0] ISSUE_RELOAD = 3'd4;

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design under test
  logic rst;
  logic [2:0] issue_op;
  logic [2:0] issue_row;
  logic [4:0] issue_column;
  logic issue_clear;
  logic [1:0] issue_a_format;
  logic [1:0] issue_b_format;
  logic issue_sparse;
  logic issue_a_select;
  logic [255:0] issue_b_data;
  logic [15:0] issue_b_scale;
  logic issue_a_load;
  logic issue_a_buffer;
  logic [127:0] issue_a_data;
  logic [63:0] issue_a_index;
  logic [15:0] issue_a_scale;
  logic result_valid;
  logic [255:0] result_data;
  logic status_busy;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  eland_subcore dut (
    .clk(clk),
    .rst(rst),
    .issue_op(issue_op),
    .issue_row(issue_row),
    .issue_column(issue_column),
    .issue_clear(issue_clear),
    .issue_a_format(issue_a_format),
    .issue_b_format(issue_b_format),
    .issue_sparse(issue_sparse),
    .issue_a_select(issue_a_select),
    .issue_b_data(issue_b_data),
    .issue_b_scale(issue_b_scale),
    .issue_a_load(issue_a_load),
    .issue_a_buffer(issue_a_buffer),
    .issue_a_data(issue_a_data),
    .issue_a_index(issue_a_index),
    .issue_a_scale(issue_a_scale),
    .result_valid(result_valid),
    .result_data(result_data),
    .status_busy(status_busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  int errors = 0;
  longint cycle = 0;
  int reads = 0;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void error(string message);
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  // The caller is parked, so nothing runs on in the time step that $finish ends.
  task automatic fatal(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    finish_run();
    forever @(posedge clk);
  endtask

  // watchdog
  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) fatal($sformatf("watchdog: run passed %0d cycles", CYCLE_LIMIT));
  end

  // Bit k of each history is the pin value k + 1 cycles back. Checks start once rst has been
  // high for READ_LATENCY cycles, because the flops hold random values before that in gate runs.
  logic [READ_LATENCY-1:0] read_history = '0;
  logic [READ_LATENCY-1:0] reset_history = '0;
  bit checks_on = 1'b0;

  // drain or reload in flight, aged in cycles from its issue
  bit spill_running = 1'b0;
  string spill_name;
  int spill_age;
  int busy_cycles;
  bit busy_seen;

  // A spill is over once status_busy falls after rising. The top allows a whole drain or reload
  // 300 cycles, so the partition's part must end within that too.
  task automatic check_busy();
    if (!spill_running) begin
      if (status_busy !== 1'b0) error($sformatf("status_busy %b with no DRAIN or RELOAD running", status_busy));
      return;
    end

    spill_age++;
    if (status_busy === 1'b1) begin
      busy_cycles++;
      busy_seen = 1'b1;
    end

    if (spill_age == BUSY_LATENCY && status_busy !== 1'b1) begin
      error($sformatf("status_busy %b %0d cycles after a %s", status_busy, BUSY_LATENCY, spill_name));
    end else if (busy_seen && status_busy !== 1'b1) begin
      if (busy_cycles < SPILL_ROWS)
        error($sformatf("status_busy high for %0d cycles after a %s, fewer than its %0d rows", busy_cycles,
                        spill_name, SPILL_ROWS));
      spill_running = 1'b0;
    end

    if (spill_running && spill_age >= SPILL_CYCLE_LIMIT) begin
      error($sformatf("status_busy %b %0d cycles after a %s", status_busy, SPILL_CYCLE_LIMIT, spill_name));
      spill_running = 1'b0;
    end
  endtask

  // one cycle, checked then driven at the falling edge
  task automatic step(input logic reset, input logic [2:0] op);
    @(negedge clk);

    if (reset_history == '1) checks_on = 1'b1;
    if (checks_on) begin
      if (result_valid !== read_history[READ_LATENCY-1]) begin
        if (read_history[READ_LATENCY-1])
          error($sformatf("result_valid %b %0d cycles after a READ", result_valid, READ_LATENCY));
        else
          error($sformatf("result_valid %b with no READ %0d cycles before", result_valid, READ_LATENCY));
      end
      check_busy();
    end

    rst = reset;
    issue_op = op;
    issue_row = (op == ISSUE_READ) ? 3'($urandom) : '0;
    issue_column = (op == ISSUE_READ) ? {4'($urandom), 1'b0} : '0;
    if (op == ISSUE_READ) reads++;
    if (op == ISSUE_DRAIN || op == ISSUE_RELOAD) begin
      spill_running = 1'b1;
      spill_name = (op == ISSUE_DRAIN) ? "DRAIN" : "RELOAD";
      spill_age = 0;
      busy_cycles = 0;
      busy_seen = 1'b0;
    end

    read_history = {read_history[READ_LATENCY-2:0], op == ISSUE_READ};
    reset_history = {reset_history[READ_LATENCY-2:0], reset};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0, ISSUE_IDLE);
  endtask

  // The idle cycles keep READs from being in flight across the reset, which the interface
  // leaves unspecified.
  task automatic reset_partition(input int cycles);
    idle(READ_LATENCY);
    repeat (cycles) step(1'b1, ISSUE_IDLE);
  endtask

  // No READ is left in flight, because the interface does not say how one meets a drain or reload.
  task automatic spill(input logic [2:0] op);
    idle(READ_LATENCY);
    step(1'b0, op);
    while (spill_running) idle(1);
  endtask

  // main
  initial begin
    int seed = 1;
    int choice;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst = 1'b1;
    issue_op = ISSUE_IDLE;
    issue_row = '0;
    issue_column = '0;
    issue_clear = 1'b0;
    issue_a_format = '0;
    issue_b_format = '0;
    issue_sparse = 1'b0;
    issue_a_select = 1'b0;
    issue_b_data = '0;
    issue_b_scale = '0;
    issue_a_load = 1'b0;
    issue_a_buffer = 1'b0;
    issue_a_data = '0;
    issue_a_index = '0;
    issue_a_scale = '0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("seed %0d, clk period %0.3f ns", seed, period_ns);

    // reset, then idle
    repeat (RESET_CYCLES) step(1'b1, ISSUE_IDLE);
    idle(4 * READ_LATENCY);

    // a drain and a reload, each followed by READs
    spill(ISSUE_DRAIN);
    repeat ($urandom_range(1, 12)) step(1'b0, ISSUE_READ);
    idle($urandom_range(1, 2 * READ_LATENCY + 1));
    spill(ISSUE_RELOAD);
    repeat ($urandom_range(1, 12)) step(1'b0, ISSUE_READ);

    // random mix of idle gaps, single READs, back-to-back bursts and short resets
    while (cycle < RUN_CYCLES) begin
      choice = $urandom_range(0, 99);
      if (choice < 35)
        idle($urandom_range(1, 2 * READ_LATENCY + 1));
      else if (choice < 65)
        step(1'b0, ISSUE_READ);
      else if (choice < 97)
        repeat ($urandom_range(2, 12)) step(1'b0, ISSUE_READ);
      else
        reset_partition($urandom_range(1, 4));
    end

    // last READs drain out
    idle(2 * READ_LATENCY);
    if (reads == 0) error("no READ issued");
    $display("%0d READs in %0d cycles", reads, cycle);
    finish_run();
  end

endmodule
