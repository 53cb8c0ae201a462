// Self-checking top-level testbench of eland_tc, driven by the reference model's case files
module eland_tc_tb;

  localparam int FILL_DEPTH = 8192;
  localparam int COMMAND_DEPTH = 1024;
  localparam int RESULT_DEPTH = 16384;
  localparam int STORE_BEATS = 512;
  localparam int MAX_ERRORS = 20;
  localparam longint PROGRESS_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 100000;
  localparam int REGISTER_TIMEOUT = 400;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERROR = 8'h03;
  localparam logic [7:0] REG_FLUSHED = 8'h04;
  localparam logic [7:0] REG_SAVED_COMMAND = 8'h05;
  localparam logic [7:0] REG_STALLS = 8'h06;
  localparam logic [7:0] REG_PREEMPT_CYCLES = 8'h07;
  localparam logic [7:0] REG_SEMAPHORE = 8'h10;

  localparam logic [31:0] CONTROL_PREEMPT = 32'h1;
  localparam logic [31:0] CONTROL_RESUME = 32'h2;
  localparam logic [31:0] CONTROL_NEW_CONTEXT = 32'h4;

  localparam int STATUS_EMPTY = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_SAVED = 2;
  localparam int STATUS_DRAINING = 3;
  localparam int STATUS_RELOADING = 4;
  localparam int STATUS_DISCARDING = 5;

  localparam logic [31:0] ERROR_PREEMPT_REFUSED = 32'h01;
  localparam logic [31:0] ERROR_RESUME_REFUSED = 32'h02;
  localparam logic [31:0] ERROR_BAD_COMMAND = 32'h04;
  localparam logic [31:0] ERROR_NAN_SCALE = 32'h08;
  localparam logic [31:0] ERROR_SEMAPHORE_OVERFLOW = 32'h10;
  localparam logic [31:0] ERROR_ALL = 32'h1F;

  localparam logic [3:0] OPCODE_SYNC = 4'd0;
  localparam logic [3:0] OPCODE_GEMM = 4'd1;
  localparam logic [3:0] OPCODE_STORE = 4'd2;

  localparam logic [23:0] ID_CODE = 24'h454C01;

  // clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The start offset keeps reg_clk edges off the clk grid.
  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // design under test
  logic rst_n;
  logic fill_valid;
  logic fill_ready;
  logic [255:0] fill_data;
  logic [9:0] fill_addr;
  logic fill_last;
  logic fill_wait_valid;
  logic [3:0] fill_wait_semaphore;
  logic [7:0] fill_wait_count;
  logic fill_signal_valid;
  logic [3:0] fill_signal_semaphore;
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;
  logic res_valid;
  logic res_ready;
  logic [255:0] res_data;
  logic [7:0] res_tag;
  logic res_last;
  logic reg_rst_n;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [41:0] scan_in;
  logic [41:0] scan_out;

  eland_tc dut (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_addr(fill_addr),
    .fill_last(fill_last),
    .fill_wait_valid(fill_wait_valid),
    .fill_wait_semaphore(fill_wait_semaphore),
    .fill_wait_count(fill_wait_count),
    .fill_signal_valid(fill_signal_valid),
    .fill_signal_semaphore(fill_signal_semaphore),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_tag(res_tag),
    .res_last(res_last),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  int errors = 0;
  longint last_progress = 0;
  bit checks_on = 1'b0;

  function automatic longint now_cycle();
    return longint'($floor($realtime / period_ns));
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void error(string message);
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, now_cycle(), message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  // The caller is parked, so nothing runs on in the time step that $finish ends.
  task automatic fatal(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, now_cycle(), message);
    finish_run();
    forever @(posedge clk);
  endtask

  function automatic void note(string message);
    $display("[%0d] %s", now_cycle(), message);
  endfunction

  // case files
  typedef struct packed {
    int fill_first;
    int fill_count;
    int command_first;
    int command_count;
    int result_first;
    int result_count;
  } phase_t;

  logic [287:0] fill_beats[FILL_DEPTH];
  logic [127:0] commands[COMMAND_DEPTH];
  logic [271:0] results[RESULT_DEPTH];
  logic [7:0] final_semaphores[16];
  logic [31:0] final_error[1];
  logic [31:0] saved_registers[2];
  int fills_loaded = 0;
  int commands_loaded = 0;
  int results_loaded = 0;

  function automatic string case_file(string name, string file);
    return $sformatf("tests/cases/%s/%s", name, file);
  endfunction

  // The read-only open turns a missing file into a plain failure, not a crash.
  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("case file %s is missing", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name, input string suffix, output phase_t phase);
    logic [31:0] counts[3];
    string path;

    path = case_file(name, {"count", suffix, ".hex"});
    require_file(path);
    $readmemh(path, counts);
    phase.fill_first = fills_loaded;
    phase.fill_count = int'(counts[0]);
    phase.command_first = commands_loaded;
    phase.command_count = int'(counts[1]);
    phase.result_first = results_loaded;
    phase.result_count = int'(counts[2]);
    if (fills_loaded + phase.fill_count > FILL_DEPTH || commands_loaded + phase.command_count > COMMAND_DEPTH ||
        results_loaded + phase.result_count > RESULT_DEPTH)
      fatal($sformatf("case %s%s is larger than the bench's arrays", name, suffix));

    if (phase.fill_count > 0) begin
      path = case_file(name, {"fill", suffix, ".hex"});
      require_file(path);
      $readmemh(path, fill_beats, fills_loaded, fills_loaded + phase.fill_count - 1);
    end
    if (phase.command_count > 0) begin
      path = case_file(name, {"cmd", suffix, ".hex"});
      require_file(path);
      $readmemh(path, commands, commands_loaded, commands_loaded + phase.command_count - 1);
    end
    if (phase.result_count > 0) begin
      path = case_file(name, {"res", suffix, ".hex"});
      require_file(path);
      $readmemh(path, results, results_loaded, results_loaded + phase.result_count - 1);
    end
    if (suffix == "") begin
      path = case_file(name, "sem.hex");
      require_file(path);
      $readmemh(path, final_semaphores);
      path = case_file(name, "error.hex");
      require_file(path);
      $readmemh(path, final_error);
    end

    fills_loaded += phase.fill_count;
    commands_loaded += phase.command_count;
    results_loaded += phase.result_count;
    note($sformatf("case %s%s: %0d fill beats, %0d commands, %0d result beats", name, suffix,
                   phase.fill_count, phase.command_count, phase.result_count));
  endtask

  // command words
  function automatic logic [127:0] make_command(logic [3:0] opcode, logic [7:0] tag);
    logic [127:0] command = '0;
    command[3:0] = opcode;
    command[11:4] = tag;
    return command;
  endfunction

  function automatic logic [127:0] with_wait0(logic [127:0] command, int number, int count);
    command[12] = 1'b1;
    command[16:13] = 4'(number);
    command[24:17] = 8'(count);
    return command;
  endfunction

  function automatic logic [127:0] with_wait1(logic [127:0] command, int number, int count);
    command[25] = 1'b1;
    command[29:26] = 4'(number);
    command[37:30] = 8'(count);
    return command;
  endfunction

  function automatic logic [127:0] with_signal0(logic [127:0] command, int number);
    command[38] = 1'b1;
    command[42:39] = 4'(number);
    return command;
  endfunction

  function automatic logic [127:0] with_signal1(logic [127:0] command, int number);
    command[43] = 1'b1;
    command[47:44] = 4'(number);
    return command;
  endfunction

  function automatic logic [287:0] make_fill_beat(logic [255:0] data, logic [9:0] address, bit last,
                                                  bit signal_valid, int signal_semaphore);
    logic [287:0] beat = '0;
    beat[255:0] = data;
    beat[265:256] = address;
    beat[266] = last;
    beat[280] = signal_valid;
    beat[284:281] = 4'(signal_semaphore);
    return beat;
  endfunction

  // A tag that no STORE of the loaded cases uses.
  function automatic logic [7:0] free_tag(logic [7:0] start);
    for (int step = 0; step < 256; step++) begin
      logic [7:0] tag = start + 8'(step);
      bit used = 1'b0;
      for (int i = 0; i < commands_loaded; i++)
        if (commands[i][11:4] == tag) used = 1'b1;
      for (int i = 0; i < results_loaded; i++)
        if (results[i][263:256] == tag) used = 1'b1;
      if (!used) return tag;
    end
    return start;
  endfunction

  // stream control
  bit stream_abort = 1'b0;
  bit fill_stop = 1'b0;
  bit command_stop = 1'b0;
  bit fill_running = 1'b0;
  bit command_running = 1'b0;
  int fill_gap_percent = 0;
  int command_gap_percent = 0;
  int fill_next = 0;
  int command_next = 0;
  int commands_taken = 0;
  longint first_gemm_cycle = -1;
  bit record_image = 1'b0;
  logic [255:0] staged_image[int];

  task automatic idle_gap(int percent);
    while (percent > 0 && !stream_abort && $urandom_range(99) < percent)
      @(negedge clk);
  endtask

  // Inputs change on the falling edge and outputs are sampled on the rising edge.
  task automatic drive_fill_beat(input logic [287:0] beat, output bit taken);
    fill_data = beat[255:0];
    fill_addr = beat[265:256];
    fill_last = beat[266];
    fill_wait_valid = beat[267];
    fill_wait_semaphore = beat[271:268];
    fill_wait_count = beat[279:272];
    fill_signal_valid = beat[280];
    fill_signal_semaphore = beat[284:281];
    fill_valid = 1'b1;
    taken = 1'b0;
    forever begin
      @(posedge clk);
      if (fill_ready === 1'b1) begin
        taken = 1'b1;
        break;
      end
      if (stream_abort) break;
    end
    if (taken) begin
      last_progress = now_cycle();
      if (record_image) staged_image[int'(beat[265:256])] = beat[255:0];
    end
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic drive_command(input logic [127:0] command, output bit taken);
    cmd_data = command;
    cmd_valid = 1'b1;
    taken = 1'b0;
    forever begin
      @(posedge clk);
      if (cmd_ready === 1'b1) begin
        taken = 1'b1;
        break;
      end
      if (stream_abort) break;
    end
    if (taken) begin
      commands_taken++;
      last_progress = now_cycle();
      if (command[3:0] == OPCODE_GEMM && first_gemm_cycle < 0) first_gemm_cycle = now_cycle();
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  // Fill beats in file order. The stream stops only between transfers, and with
  // stop_at_wait it stops before the first transfer that waits on a semaphore.
  task automatic send_fills(int first, int stop, bit stop_at_wait);
    bit first_beat = 1'b1;
    bit taken;
    fill_running = 1'b1;
    fill_next = first;
    @(negedge clk);
    for (int i = first; i < stop; i++) begin
      if (first_beat && (fill_stop || (stop_at_wait && fill_beats[i][267]))) break;
      idle_gap(fill_gap_percent);
      if (stream_abort) break;
      drive_fill_beat(fill_beats[i], taken);
      if (!taken) break;
      first_beat = fill_beats[i][266];
      fill_next = i + 1;
    end
    fill_running = 1'b0;
  endtask

  task automatic send_commands(int first, int stop);
    bit taken;
    command_running = 1'b1;
    command_next = first;
    @(negedge clk);
    for (int i = first; i < stop; i++) begin
      if (command_stop) break;
      idle_gap(command_gap_percent);
      if (stream_abort) break;
      drive_command(commands[i], taken);
      if (!taken) break;
      command_next = i + 1;
    end
    command_running = 1'b0;
  endtask

  task automatic send_one_command(logic [127:0] command);
    bit taken;
    @(negedge clk);
    drive_command(command, taken);
    if (!taken) error("command not taken");
  endtask

  // result checking
  typedef struct packed {
    logic [255:0] data;
    logic [7:0] tag;
    logic last;
  } beat_t;

  beat_t expected_beats[$];
  beat_t held_beats[$];
  bit compare_by_tag = 1'b0;
  bit res_hold = 1'b0;
  int res_ready_percent = 100;
  int beats_of_tag[256];
  longint last_beat_cycle = -1;

  function automatic beat_t case_beat(int index);
    beat_t beat;
    beat.data = results[index][255:0];
    beat.tag = results[index][263:256];
    beat.last = results[index][264];
    return beat;
  endfunction

  function automatic void expect_results(int first, int count);
    for (int i = first; i < first + count; i++) expected_beats.push_back(case_beat(i));
  endfunction

  function automatic string lane_place(int beat_index, int lane);
    int sub_core = (beat_index / 128) % 4;
    int word = beat_index % 128;
    int unit = lane / 2;
    int row = 16 * sub_core + 2 * (word / 16) + unit / 2;
    int column = 2 * (2 * (word % 16) + lane % 2) + unit % 2;
    return $sformatf("row %0d column %0d", row, column);
  endfunction

  // A STORE whose every value must come from one of two accumulator images.
  bit mixed_on = 1'b0;
  logic [7:0] mixed_tag;
  beat_t mixed_old[STORE_BEATS];
  beat_t mixed_new[STORE_BEATS];
  int mixed_old_values;
  int mixed_new_values;
  // per lane: 0 both images agree, 1 reloaded, 2 kept
  byte mixed_class[STORE_BEATS][8];

  function automatic void check_mixed_beat(int ordinal, logic [255:0] data, logic last);
    beat_t old_beat = mixed_old[ordinal % STORE_BEATS];
    beat_t new_beat = mixed_new[ordinal % STORE_BEATS];
    if (last !== (ordinal == STORE_BEATS - 1))
      error($sformatf("result beat %0d of tag %02h: res_last %0d", ordinal, mixed_tag, last));
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] value = data[32*lane+:32];
      mixed_class[ordinal % STORE_BEATS][lane] = 0;
      if (old_beat.data[32*lane+:32] == new_beat.data[32*lane+:32]) continue;
      if (value === old_beat.data[32*lane+:32]) begin
        mixed_old_values++;
        mixed_class[ordinal % STORE_BEATS][lane] = 1;
      end else if (value === new_beat.data[32*lane+:32]) begin
        mixed_new_values++;
        mixed_class[ordinal % STORE_BEATS][lane] = 2;
      end else
        error($sformatf("result beat %0d of tag %02h, %s: %08h, expected %08h or %08h", ordinal, mixed_tag,
                        lane_place(ordinal, lane), value, old_beat.data[32*lane+:32], new_beat.data[32*lane+:32]));
    end
  endfunction

  function automatic string reload_word(byte class_value);
    if (class_value == 1) return "reloaded";
    return "kept";
  endfunction

  // The sub-cores reload in step, so a reload cut short must have reloaded the
  // same accumulator words in each of them.
  function automatic void check_mixed_subcores(string what);
    int differing = 0;
    for (int beat = 128; beat < STORE_BEATS; beat++)
      for (int lane = 0; lane < 8; lane++) begin
        byte here = mixed_class[beat][lane];
        byte first = mixed_class[beat % 128][lane];
        if (here == 0 || first == 0 || here == first) continue;
        if (differing == 0)
          error($sformatf("%s: %s was %s but the same word of sub-core 0 was %s", what, lane_place(beat, lane),
                          reload_word(here), reload_word(first)));
        differing++;
      end
    if (differing > 0) note($sformatf("%s: %0d values disagree with sub-core 0", what, differing));
  endfunction

  function automatic void check_beat(logic [255:0] data, logic [7:0] tag, logic last);
    int index = -1;
    int ordinal = beats_of_tag[tag];
    beat_t expected;

    beats_of_tag[tag]++;
    last_beat_cycle = now_cycle();
    last_progress = now_cycle();
    if (mixed_on && tag == mixed_tag) begin
      check_mixed_beat(ordinal, data, last);
      return;
    end
    if (compare_by_tag) begin
      foreach (expected_beats[i])
        if (expected_beats[i].tag == tag) begin
          index = i;
          break;
        end
    end else if (expected_beats.size() > 0) begin
      index = 0;
    end
    if (index < 0) begin
      error($sformatf("unexpected result beat, tag %02h last %0d", tag, last));
      return;
    end
    expected = expected_beats[index];
    expected_beats.delete(index);

    if (tag !== expected.tag)
      error($sformatf("result beat %0d: tag %02h, expected %02h", ordinal, tag, expected.tag));
    if (last !== expected.last)
      error($sformatf("result beat %0d of tag %02h: res_last %0d, expected %0d", ordinal, tag, last, expected.last));
    if (data !== expected.data) begin
      for (int lane = 0; lane < 8; lane++)
        if (data[32*lane+:32] !== expected.data[32*lane+:32]) begin
          error($sformatf("result beat %0d of tag %02h, %s: %08h, expected %08h", ordinal, tag,
                          lane_place(ordinal, lane), data[32*lane+:32], expected.data[32*lane+:32]));
          break;
        end
    end
  endfunction

  initial begin
    res_ready = 1'b0;
    forever begin
      @(negedge clk);
      if (res_hold)
        res_ready = 1'b0;
      else
        res_ready = ($urandom_range(99) < res_ready_percent);
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      // Outputs are judged only once the first reset has acted: a gate-level
      // run starts its flops at random, so res_valid can be high before that.
      if (checks_on && res_valid === 1'b1 && res_ready === 1'b1) check_beat(res_data, res_tag, res_last);
    end
  end

  // port rules on clk
  int core_reset_edges = 0;

  initial begin
    static logic held = 1'b0;
    logic [264:0] held_payload;
    forever begin
      @(posedge clk);
      if (rst_n === 1'b0)
        core_reset_edges++;
      else
        core_reset_edges = 0;
      if (core_reset_edges >= 5 && (fill_ready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0))
        error($sformatf("ports not quiet in core reset: fill_ready %b cmd_ready %b res_valid %b",
                        fill_ready, cmd_ready, res_valid));
      if (checks_on) begin
        if ($isunknown({fill_ready, cmd_ready, res_valid}))
          error($sformatf("control output unknown: fill_ready %b cmd_ready %b res_valid %b",
                          fill_ready, cmd_ready, res_valid));
        if (res_valid === 1'b1 && $isunknown({res_data, res_tag, res_last}))
          error("res_data, res_tag or res_last unknown while res_valid");
        if (held && rst_n === 1'b1) begin
          if (res_valid !== 1'b1)
            error("res_valid fell before the beat was taken");
          else if ({res_data, res_tag, res_last} !== held_payload)
            error("res_data, res_tag or res_last changed while res_valid and not res_ready");
        end
      end
      held = rst_n === 1'b1 && res_valid === 1'b1 && res_ready !== 1'b1;
      held_payload = {res_data, res_tag, res_last};
    end
  end

  // register port rules on reg_clk
  int register_reset_edges = 0;
  bit register_checks_on = 1'b0;

  initial begin
    static logic previous_req = 1'b0;
    static logic previous_ack = 1'b0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n === 1'b0)
        register_reset_edges++;
      else
        register_reset_edges = 0;
      if (register_reset_edges >= 4 && reg_ack !== 1'b0)
        error($sformatf("reg_ack %b in register reset", reg_ack));
      if (register_checks_on && reg_rst_n === 1'b1) begin
        if ($isunknown(reg_ack)) error("reg_ack unknown");
        if (previous_ack === 1'b0 && reg_ack === 1'b1 && previous_req !== 1'b1)
          error("reg_ack rose without reg_req");
        if (previous_ack === 1'b1 && reg_ack === 1'b0 && previous_req !== 1'b0)
          error("reg_ack fell while reg_req was high");
        if (reg_ack === 1'b1 && $isunknown(reg_rdata) && reg_write === 1'b0)
          error("reg_rdata unknown while reg_ack");
      end
      previous_req = reg_req;
      previous_ack = reg_ack;
    end
  end

  // watchdog
  longint cycle_limit = CYCLE_LIMIT;

  initial begin
    forever begin
      repeat (1000) @(posedge clk);
      if (now_cycle() - last_progress > PROGRESS_LIMIT)
        fatal($sformatf("watchdog: no transfer on any port for %0d cycles", now_cycle() - last_progress));
      if (now_cycle() > cycle_limit) fatal($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    end
  end

  // register access
  bit register_abort = 1'b0;
  real last_ack_time = 0.0;

  task automatic register_handshake(input bit setup, input bit write, input logic [7:0] address,
                                    input logic [31:0] data, output logic [31:0] read_data, output bit done);
    int waited = 0;
    done = 1'b0;
    read_data = 'x;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    if (setup) @(negedge reg_clk);
    reg_req = 1'b1;
    forever begin
      @(posedge reg_clk);
      if (register_abort) break;
      if (reg_ack === 1'b1) begin
        done = 1'b1;
        break;
      end
      if (++waited > REGISTER_TIMEOUT) begin
        error($sformatf("no reg_ack for the %s of address %02h", write ? "write" : "read", address));
        break;
      end
    end
    if (done) begin
      read_data = reg_rdata;
      last_ack_time = $realtime;
      last_progress = now_cycle();
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    if (!done) return;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (register_abort || reg_ack === 1'b0) break;
      if (++waited > REGISTER_TIMEOUT) begin
        error($sformatf("reg_ack stays high after the access to %02h", address));
        break;
      end
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit done;
    register_handshake(1'b1, 1'b0, address, '0, data, done);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    register_handshake(1'b1, 1'b1, address, data, unused, done);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      error($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic poll_status(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 500; attempt++) begin
      read_register(REG_STATUS, status);
      if (status[bit_index] === value) return;
    end
    fatal($sformatf("STATUS[%0d] never became %0d (%s), STATUS %08h", bit_index, value, what, status));
  endtask

  // queue empty, nothing running, no drain or reload
  task automatic wait_idle(input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 500; attempt++) begin
      read_register(REG_STATUS, status);
      if (status[STATUS_EMPTY] === 1'b1 && status[STATUS_BUSY] === 1'b0 && status[STATUS_DRAINING] === 1'b0 &&
          status[STATUS_RELOADING] === 1'b0)
        return;
    end
    fatal($sformatf("block never idle (%s), STATUS %08h", what, status));
  endtask

  logic [7:0] semaphore_values[16];

  task automatic read_semaphores();
    logic [31:0] data;
    for (int s = 0; s < 16; s++) begin
      read_register(REG_SEMAPHORE + 8'(s), data);
      semaphore_values[s] = data[7:0];
    end
  endtask

  task automatic clear_semaphores();
    for (int s = 0; s < 16; s++) write_register(REG_SEMAPHORE + 8'(s), 32'h0);
  endtask

  task automatic check_final_semaphores(input string what);
    read_semaphores();
    for (int s = 0; s < 16; s++)
      if (semaphore_values[s] !== final_semaphores[s])
        error($sformatf("%s: SEMAPHORE%0d is %0d, expected %0d", what, s, semaphore_values[s], final_semaphores[s]));
  endtask

  // the command-driven ERROR bits, as the model gives them
  task automatic check_final_error(input string what);
    logic [31:0] mask = ERROR_BAD_COMMAND | ERROR_NAN_SCALE | ERROR_SEMAPHORE_OVERFLOW;
    expect_register(REG_ERROR, mask, final_error[0], {"ERROR after ", what});
  endtask

  // waits on the bench's own streams
  task automatic wait_results(input string what);
    while (expected_beats.size() > 0) begin
      @(posedge clk);
      if (now_cycle() - last_progress > PROGRESS_LIMIT / 2)
        fatal($sformatf("%s: %0d expected result beats never came", what, expected_beats.size()));
    end
    note($sformatf("%s: all expected result beats taken", what));
  endtask

  task automatic wait_streams();
    while (fill_running || command_running) @(negedge clk);
  endtask

  // One case phase with both streams, every beat checked, and the block idle at the end.
  task automatic run_phase(input phase_t phase, input string what);
    expect_results(phase.result_first, phase.result_count);
    fork
      send_fills(phase.fill_first, phase.fill_first + phase.fill_count, 1'b0);
      send_commands(phase.command_first, phase.command_first + phase.command_count);
    join
    if (fill_next != phase.fill_first + phase.fill_count)
      error($sformatf("%s: fill stream stopped at beat %0d", what, fill_next - phase.fill_first));
    wait_results(what);
    wait_idle(what);
  endtask

  task automatic run_case(input string name);
    phase_t phase;
    load_case(name, "", phase);
    run_phase(phase, name);
    check_final_semaphores(name);
    check_final_error(name);
  endtask

  // The accumulators after a phase whose last accumulator command is a STORE.
  beat_t image[STORE_BEATS];

  task automatic final_accumulators(input phase_t phase);
    int last_store = -1;
    for (int i = phase.command_first; i < phase.command_first + phase.command_count; i++) begin
      if (commands[i][3:0] == OPCODE_STORE) last_store = i;
      if (commands[i][3:0] == OPCODE_GEMM) last_store = -1;
    end
    if (last_store < 0 || phase.result_count < STORE_BEATS)
      fatal("the case does not end with a STORE of its accumulators");
    for (int b = 0; b < STORE_BEATS; b++) image[b] = case_beat(phase.result_first + phase.result_count - STORE_BEATS + b);
  endtask

  function automatic void expect_store(logic [7:0] tag);
    for (int b = 0; b < STORE_BEATS; b++) begin
      beat_t beat = image[b];
      beat.tag = tag;
      beat.last = (b == STORE_BEATS - 1);
      expected_beats.push_back(beat);
    end
  endfunction

  // resets
  task automatic start_up();
    foreach (beats_of_tag[i]) beats_of_tag[i] = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_addr = '0;
    fill_last = 1'b0;
    fill_wait_valid = 1'b0;
    fill_wait_semaphore = '0;
    fill_wait_count = '0;
    fill_signal_valid = 1'b0;
    fill_signal_semaphore = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checks_on = 1'b1;
    @(negedge reg_clk);
    register_checks_on = 1'b1;
    repeat (4) @(negedge clk);
    last_progress = now_cycle();
  endtask

  task automatic check_dot_length(output int dot_length);
    logic [31:0] id;
    read_register(REG_ID, id);
    dot_length = int'(id[7:0]);
    if (id[31:8] !== ID_CODE) error($sformatf("ID reads %08h, expected %06h in [31:8]", id, ID_CODE));
    if (dot_length != 4 && dot_length != 8) error($sformatf("ID gives DOT_LENGTH %0d", dot_length));
  endtask

  // runs
  task automatic test_workload();
    phase_t phase;
    load_case("workload", "", phase);
    run_phase(phase, "workload");
    $display("FIGURE cycles %0d", last_beat_cycle - first_gemm_cycle);
    check_final_semaphores("workload");
    check_final_error("workload");
  endtask

  task automatic test_gemm_fp8();
    phase_t phase;
    int dot_length;
    longint cycles;
    check_dot_length(dot_length);
    load_case("gemm_fp8", "", phase);
    run_phase(phase, "gemm_fp8");
    cycles = last_beat_cycle - first_gemm_cycle;
    $display("FIGURE gemm_fp8_cycles %0d", cycles);
    $display("FIGURE dot_length %0d", dot_length);
    if (dot_length == 0 || cycles * longint'(dot_length) > 9200 * 8)
      error($sformatf("gemm_fp8 took %0d cycles, more than %0d at DOT_LENGTH %0d", cycles,
                      dot_length != 0 ? 9200 * 8 / dot_length : 0, dot_length));
    check_final_semaphores("gemm_fp8");
    check_final_error("gemm_fp8");
  endtask

  task automatic test_backpressure();
    phase_t phase;
    logic [31:0] stalls;
    fill_gap_percent = 30;
    command_gap_percent = 40;
    res_ready_percent = 60;
    write_register(REG_STALLS, 32'h1234);
    expect_register(REG_STALLS, '1, '0, "STALLS after a write");
    load_case("small_tiles", "", phase);
    run_phase(phase, "small_tiles");
    check_final_semaphores("small_tiles");
    check_final_error("small_tiles");
    read_register(REG_STALLS, stalls);
    note($sformatf("STALLS %0d", stalls));
    if (stalls == 0) error("STALLS is 0 after the small tiles");
    write_register(REG_STALLS, 32'h0);
    expect_register(REG_STALLS, '1, '0, "STALLS after clearing");
  endtask

  task automatic test_special();
    expect_register(REG_ERROR, '1, '0, "ERROR before the special case");
    run_case("special");
    if ((final_error[0] & ERROR_NAN_SCALE) == 0) error("the special case sets no NaN scale");
    expect_register(REG_ERROR, '1, ERROR_NAN_SCALE, "ERROR after the special case");
    write_register(REG_ERROR, ERROR_NAN_SCALE);
    expect_register(REG_ERROR, '1, '0, "ERROR after clearing NAN_SCALE");
  endtask

  // A case whose phases run in turn, each with its own ERROR, cleared after it.
  task automatic test_numerics();
    phase_t phase;
    logic [31:0] phase_errors[16];
    string path;
    string suffix;
    int phases = 0;

    path = case_file("numerics", "phase_error.hex");
    require_file(path);
    // ERROR has five bits, so all ones marks the lines past the end of the file.
    foreach (phase_errors[i]) phase_errors[i] = '1;
    $readmemh(path, phase_errors);
    while (phases < 16 && phase_errors[phases] !== '1) phases++;
    if (phases < 2) fatal($sformatf("%s gives %0d phases", path, phases));

    expect_register(REG_ERROR, '1, '0, "ERROR before the numerics case");
    for (int number = 0; number < phases; number++) begin
      suffix = (number == 0) ? "" : $sformatf("%0d", number + 1);
      load_case("numerics", suffix, phase);
      run_phase(phase, {"numerics", suffix});
      expect_register(REG_ERROR, '1, phase_errors[number], {"ERROR after numerics", suffix});
      write_register(REG_ERROR, ERROR_ALL);
    end
    check_final_semaphores("numerics");
    expect_register(REG_ERROR, '1, '0, "ERROR at the end");
  endtask

  // registers, semaphores and malformed commands
  task automatic sync_and_idle(logic [127:0] command, input string what);
    send_one_command(command);
    wait_idle(what);
  endtask

  task automatic test_registers();
    phase_t phase;
    int dot_length;
    logic [31:0] data;
    logic [7:0] written[16];
    logic [7:0] outcome[41];
    logic [7:0] fill_outcome[41];
    int held_offset;
    logic [287:0] fill_waiting;
    longint fill_cycle;
    longint release_cycle;
    logic [127:0] malformed[10];
    string malformed_name[10];
    logic [7:0] tag;
    logic [7:0] unmapped[5];

    fill_waiting = make_fill_beat({8{32'h5EA5_0FF1}}, 10'd1022, 1'b1, 1'b0, 0);
    fill_waiting[267] = 1'b1;
    fill_waiting[271:268] = 4'd11;
    fill_waiting[279:272] = 8'd1;

    // values after reset
    check_dot_length(dot_length);
    expect_register(REG_STATUS, '1, 32'h1, "STATUS after reset");
    expect_register(REG_ERROR, '1, '0, "ERROR after reset");
    expect_register(REG_FLUSHED, 32'hFF, '0, "FLUSHED after reset");
    expect_register(REG_STALLS, '1, '0, "STALLS after reset");
    expect_register(REG_CONTROL, '1, '0, "CONTROL");

    // unmapped addresses
    unmapped = '{8'h08, 8'h0F, 8'h20, 8'h7F, 8'hFF};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], '1, '0, $sformatf("unmapped address %02h", unmapped[i]));
    end

    // resume with nothing saved, then write-1-to-clear
    write_register(REG_CONTROL, CONTROL_RESUME);
    expect_register(REG_ERROR, '1, ERROR_RESUME_REFUSED, "ERROR after RESUME with nothing saved");
    write_register(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, '1, ERROR_RESUME_REFUSED, "ERROR after writing 0");
    write_register(REG_ERROR, ERROR_PREEMPT_REFUSED | ERROR_BAD_COMMAND);
    expect_register(REG_ERROR, '1, ERROR_RESUME_REFUSED, "ERROR after clearing other bits");
    write_register(REG_ERROR, ERROR_RESUME_REFUSED);
    expect_register(REG_ERROR, '1, '0, "ERROR after clearing RESUME_REFUSED");
    expect_register(REG_STATUS, '1, 32'h1, "STATUS after a refused RESUME");

    // the model's malformed commands, ending with a STORE of the accumulators
    load_case("malformed", "", phase);
    run_phase(phase, "malformed");
    check_final_semaphores("malformed");
    check_final_error("malformed");
    final_accumulators(phase);
    write_register(REG_ERROR, ERROR_ALL);
    expect_register(REG_ERROR, '1, '0, "ERROR after clearing all bits");

    // semaphore write and read back
    for (int s = 0; s < 16; s++) written[s] = 8'(8'h5A ^ (s * 8'h13));
    for (int s = 0; s < 16; s++) write_register(REG_SEMAPHORE + 8'(s), {24'hABCDEF, written[s]});
    for (int s = 0; s < 16; s++)
      expect_register(REG_SEMAPHORE + 8'(s), 32'hFF, {24'h0, written[s]}, $sformatf("SEMAPHORE%0d read back", s));
    clear_semaphores();

    // SYNC waits and signals
    write_register(REG_SEMAPHORE + 3, 32'd2);
    sync_and_idle(with_signal1(with_signal0(with_wait0(make_command(OPCODE_SYNC, 8'h01), 3, 2), 4), 5), "SYNC");
    expect_register(REG_SEMAPHORE + 3, '1, 32'd0, "SEMAPHORE3 after its wait");
    expect_register(REG_SEMAPHORE + 4, '1, 32'd1, "SEMAPHORE4 after signal0");
    expect_register(REG_SEMAPHORE + 5, '1, 32'd1, "SEMAPHORE5 after signal1");

    send_one_command(with_signal0(with_wait1(make_command(OPCODE_SYNC, 8'h02), 6, 1), 7));
    send_one_command(with_signal0(make_command(OPCODE_SYNC, 8'h03), 8));
    send_one_command(with_signal1(make_command(OPCODE_SYNC, 8'h04), 8));
    repeat (40) @(negedge clk);
    expect_register(REG_STATUS, 32'hF03, 32'h300, "STATUS with three SYNCs behind a wait");
    expect_register(REG_SEMAPHORE + 7, '1, 32'd0, "SEMAPHORE7 before the wait is met");
    expect_register(REG_SEMAPHORE + 8, '1, 32'd0, "SEMAPHORE8 before the wait is met");
    write_register(REG_SEMAPHORE + 6, 32'd1);
    wait_idle("SYNCs after the wait");
    expect_register(REG_SEMAPHORE + 6, '1, 32'd0, "SEMAPHORE6 after its wait");
    expect_register(REG_SEMAPHORE + 7, '1, 32'd1, "SEMAPHORE7 after the waiting SYNC");
    expect_register(REG_SEMAPHORE + 8, '1, 32'd2, "SEMAPHORE8 after two SYNCs");

    write_register(REG_SEMAPHORE + 9, 32'd1);
    write_register(REG_SEMAPHORE + 10, 32'd1);
    send_one_command(with_signal0(with_wait1(with_wait0(make_command(OPCODE_SYNC, 8'h05), 9, 1), 10, 2), 11));
    repeat (40) @(negedge clk);
    expect_register(REG_SEMAPHORE + 11, '1, 32'd0, "SEMAPHORE11 while wait1 is not met");
    expect_register(REG_SEMAPHORE + 9, '1, 32'd1, "SEMAPHORE9 while wait1 is not met");
    write_register(REG_SEMAPHORE + 10, 32'd3);
    wait_idle("SYNC with two waits");
    expect_register(REG_SEMAPHORE + 9, '1, 32'd0, "SEMAPHORE9 after both waits");
    expect_register(REG_SEMAPHORE + 10, '1, 32'd1, "SEMAPHORE10 after both waits");
    expect_register(REG_SEMAPHORE + 11, '1, 32'd1, "SEMAPHORE11 after both waits");

    // saturation
    write_register(REG_SEMAPHORE + 12, 32'd255);
    sync_and_idle(with_signal0(make_command(OPCODE_SYNC, 8'h06), 12), "SYNC on a full semaphore");
    expect_register(REG_SEMAPHORE + 12, '1, 32'd255, "SEMAPHORE12 saturated");
    expect_register(REG_ERROR, '1, ERROR_SEMAPHORE_OVERFLOW, "ERROR after a saturating signal");
    write_register(REG_ERROR, ERROR_SEMAPHORE_OVERFLOW);
    expect_register(REG_ERROR, '1, '0, "ERROR after clearing SEMAPHORE_OVERFLOW");

    // A register write and a SYNC signal on one semaphore, the SYNC swept across
    // the write. The signal must add to the written value or be overwritten by it.
    for (int offset = 0; offset < 41; offset++) begin
      write_register(REG_SEMAPHORE + 12, 32'd7);
      @(negedge reg_clk);
      fork
        write_register(REG_SEMAPHORE + 12, 32'h40);
        begin
          repeat (offset) @(negedge clk);
          send_one_command(with_signal0(make_command(OPCODE_SYNC, 8'h07), 12));
        end
      join
      repeat (20) @(negedge clk);
      read_register(REG_SEMAPHORE + 12, data);
      outcome[offset] = data[7:0];
    end
    for (int offset = 0; offset < 41; offset++) begin
      if (outcome[offset] != 8'h40 && outcome[offset] != 8'h41)
        error($sformatf("write and signal %0d cycles apart leave SEMAPHORE12 at %02h", offset, outcome[offset]));
      if (offset > 0 && outcome[offset - 1] == 8'h41 && outcome[offset] == 8'h40)
        error($sformatf("a SYNC %0d cycles after the write was overwritten by it", offset));
    end
    if (outcome[0] != 8'h40) error("a SYNC signal well before the register write was not overwritten");
    if (outcome[40] != 8'h41) error("a SYNC signal well after the register write was lost");
    for (int offset = 0; offset < 41; offset++)
      if (outcome[offset] == 8'h41) begin
        note($sformatf("the signal adds to the written value from an offset of %0d cycles", offset));
        break;
      end

    // A fill wait swept across a register write to its semaphore. The write
    // holds the wait for that cycle, so the offset at which the wait would have
    // been granted in the write's cycle leaves the written value less the count.
    for (int offset = 0; offset < 41; offset++) begin
      bit taken;
      write_register(REG_SEMAPHORE + 11, 32'd0);
      @(negedge reg_clk);
      fork
        drive_fill_beat(fill_waiting, taken);
        write_register(REG_SEMAPHORE + 11, 32'h20);
        begin
          repeat (offset) @(negedge clk);
          send_one_command(with_signal0(make_command(OPCODE_SYNC, 8'h08), 11));
        end
      join
      if (!taken) error($sformatf("the fill waiting on SEMAPHORE11 was not taken at offset %0d", offset));
      repeat (20) @(negedge clk);
      read_register(REG_SEMAPHORE + 11, data);
      fill_outcome[offset] = data[7:0];
    end
    for (int offset = 0; offset < 41; offset++)
      if (fill_outcome[offset] != 8'h20 && fill_outcome[offset] != 8'h1F)
        error($sformatf("write and fill wait %0d cycles apart leave SEMAPHORE11 at %02h", offset,
                        fill_outcome[offset]));
    held_offset = -1;
    for (int offset = 0; offset < 41; offset++)
      if (held_offset < 0 && fill_outcome[offset] == 8'h1F) held_offset = offset;
    if (held_offset < 0)
      error("no offset had the register write hold a fill wait that its old value met");
    else
      note($sformatf("the write holds the fill wait at an offset of %0d cycles", held_offset));
    write_register(REG_SEMAPHORE + 11, 32'd0);

    // A command wait and a fill wait on one semaphore, met in one cycle by a
    // register write. With enough for both, both are granted. With enough for
    // one, the command is served and the fill waits.
    for (int value = 2; value >= 1; value--) begin
      bit taken;
      fork
        begin
          drive_fill_beat(fill_waiting, taken);
          fill_cycle = now_cycle();
        end
        begin
          send_one_command(with_signal0(with_wait1(make_command(OPCODE_SYNC, 8'h09), 11, 1), 6));
          repeat (20) @(negedge clk);
          write_register(REG_SEMAPHORE + 11, 32'(value));
          wait_idle("SYNC waiting beside a fill");
          repeat (40) @(negedge clk);
          expect_register(REG_SEMAPHORE + 6, '1, 32'd1, "SEMAPHORE6 after the SYNC beside a fill");
          expect_register(REG_SEMAPHORE + 11, '1, 32'd0, "SEMAPHORE11 after the SYNC beside a fill");
          release_cycle = now_cycle();
          if (value == 1) write_register(REG_SEMAPHORE + 11, 32'd1);
        end
      join
      if (!taken)
        error($sformatf("the fill beside the SYNC was not taken with SEMAPHORE11 at %0d", value));
      else if ((value == 1) != (fill_cycle > release_cycle))
        error($sformatf("with SEMAPHORE11 at %0d, the fill beside the SYNC was taken in cycle %0d, the check ended in %0d",
                        value, fill_cycle, release_cycle));
      repeat (20) @(negedge clk);
      expect_register(REG_SEMAPHORE + 11, '1, 32'd0, "SEMAPHORE11 after the fill beside the SYNC");
      write_register(REG_SEMAPHORE + 6, 32'd0);
    end

    // malformed commands, each followed by a good SYNC
    malformed[0] = with_signal0(make_command(4'd3, 8'h10), 14);
    malformed_name[0] = "opcode 3";
    malformed[1] = with_signal0(with_wait0(make_command(4'd15, 8'h11), 13, 1), 14);
    malformed_name[1] = "opcode 15";
    malformed[2] = with_signal0(make_command(OPCODE_SYNC, 8'h12), 14);
    malformed[2][102] = 1'b1;
    malformed_name[2] = "SYNC with bit 102 set";
    malformed[3] = with_signal0(make_command(OPCODE_STORE, 8'h13), 14);
    malformed[3][127] = 1'b1;
    malformed_name[3] = "STORE with bit 127 set";
    malformed[4] = with_signal0(make_command(OPCODE_GEMM, 8'h14), 14);
    malformed[4][99:96] = {2'd0, 2'd2};
    malformed_name[4] = "GEMM with E2M1 A and E4M3 B";
    malformed[5] = with_signal0(make_command(OPCODE_GEMM, 8'h15), 14);
    malformed[5][99:96] = {2'd2, 2'd1};
    malformed_name[5] = "GEMM with E5M2 A and E2M1 B";
    malformed[6] = with_signal0(make_command(OPCODE_GEMM, 8'h16), 14);
    malformed[6][99:96] = {2'd0, 2'd3};
    malformed_name[6] = "GEMM with A format 3";
    malformed[7] = with_signal0(make_command(OPCODE_GEMM, 8'h17), 14);
    malformed[7][99:96] = {2'd3, 2'd3};
    malformed_name[7] = "GEMM with both formats 3";
    malformed[8] = with_signal0(with_wait1(with_wait0(make_command(OPCODE_SYNC, 8'h18), 13, 0), 13, 0), 14);
    malformed_name[8] = "SYNC with both waits on one semaphore";
    malformed[9] = with_signal0(make_command(OPCODE_GEMM, 8'h19), 14);
    malformed[9][101] = 1'b1;
    malformed[9][110] = 1'b1;
    malformed_name[9] = "GEMM with bit 110 set";
    clear_semaphores();
    for (int i = 0; i < 10; i++) begin
      send_one_command(malformed[i]);
      sync_and_idle(with_signal0(make_command(OPCODE_SYNC, 8'h1F), 15), malformed_name[i]);
      expect_register(REG_ERROR, '1, ERROR_BAD_COMMAND, {"ERROR after a ", malformed_name[i]});
      expect_register(REG_SEMAPHORE + 14, '1, '0, {"SEMAPHORE14 after a ", malformed_name[i]});
      expect_register(REG_SEMAPHORE + 15, '1, 32'(i + 1), {"SEMAPHORE15 after a ", malformed_name[i]});
      write_register(REG_ERROR, ERROR_ALL);
    end

    // SYNC and STORE ignore bits [101:48]
    send_one_command(with_signal0(make_command(OPCODE_SYNC, 8'h20) | (128'h3F_FFFF_FFFF_FFFF << 48), 14));
    wait_idle("SYNC with bits [101:48] set");
    expect_register(REG_ERROR, '1, '0, "ERROR after a SYNC with bits [101:48] set");
    expect_register(REG_SEMAPHORE + 14, '1, 32'd1, "SEMAPHORE14 after a SYNC with bits [101:48] set");

    // the accumulators are untouched by the malformed GEMMs
    tag = free_tag(8'hB0);
    expect_store(tag);
    send_one_command(with_signal0(make_command(OPCODE_STORE, tag) | (128'h3F_FFFF_FFFF_FFFF << 48), 13));
    wait_results("STORE after the malformed commands");
    wait_idle("STORE after the malformed commands");
    expect_register(REG_SEMAPHORE + 13, '1, 32'd1, "SEMAPHORE13 after the STORE");
    expect_register(REG_ERROR, '1, '0, "ERROR at the end");
  endtask

  // core reset in mid-traffic
  task automatic test_core_reset();
    phase_t long_phase;
    phase_t small_phase;
    logic [31:0] id;
    real release_time;
    bit fill_taken;
    bit command_taken;
    longint release_cycle;
    longint fill_cycle;
    longint command_cycle;
    bit id_done = 1'b0;
    int first_wait;
    logic [287:0] waiting_beat;
    phase_t saved_phase;
    logic [7:0] short_tag;
    logic [31:0] data;
    int old_reads;
    int cleared_reads;

    load_case("gemm_fp8", "", long_phase);
    load_case("small_gemm", "", small_phase);

    // an error bit for the reset to clear
    send_one_command(make_command(4'd9, 8'h00));
    wait_idle("malformed command");
    expect_register(REG_ERROR, '1, ERROR_BAD_COMMAND, "ERROR after a malformed command");

    // The reset lands inside the first fill transfer that waited on a GEMM's
    // signal, so a GEMM has completed and the next one runs.
    first_wait = -1;
    for (int i = long_phase.fill_first; i < long_phase.fill_first + long_phase.fill_count; i++)
      if (first_wait < 0 && fill_beats[i][267] && i > long_phase.fill_first) first_wait = i;
    if (first_wait < 0) fatal("gemm_fp8 has no fill transfer that waits on a GEMM");
    fork
      send_fills(long_phase.fill_first, long_phase.fill_first + long_phase.fill_count, 1'b0);
      send_commands(long_phase.command_first, long_phase.command_first + long_phase.command_count);
    join_none
    while (fill_next < first_wait + 4) @(negedge clk);
    if (fill_beats[fill_next - 1][266]) fatal("the waiting gemm_fp8 transfer is too short to reset inside");
    stream_abort = 1'b1;
    rst_n = 1'b0;
    note("core reset asserted in mid-GEMM and in mid-transfer");
    wait_streams();
    repeat (5) @(negedge clk);
    fork
      begin
        read_register(REG_ID, id);
        id_done = 1'b1;
      end
    join_none
    repeat (150) @(negedge clk);
    if (reg_ack !== 1'b0) error("reg_ack high while the core domain is in reset");

    // Traffic on every port in the first cycle after the reset. The fill waits
    // on the semaphore that the SYNC signals, so it must be taken after the SYNC.
    stream_abort = 1'b0;
    waiting_beat = make_fill_beat({8{32'hC0FFEE00}}, 10'd1023, 1'b1, 1'b1, 14);
    waiting_beat[267] = 1'b1;
    waiting_beat[271:268] = 4'd12;
    waiting_beat[279:272] = 8'd1;
    fork
      begin
        bit taken;
        drive_fill_beat(waiting_beat, taken);
        fill_taken = taken;
        fill_cycle = now_cycle();
      end
      begin
        bit taken;
        drive_command(with_signal0(make_command(OPCODE_SYNC, 8'h00), 12), taken);
        command_taken = taken;
        command_cycle = now_cycle();
      end
      begin
        rst_n = 1'b1;
        release_time = $realtime;
        release_cycle = now_cycle();
      end
    join
    if (!fill_taken || fill_cycle - release_cycle > 16)
      error($sformatf("first fill beat after reset took %0d cycles", fill_cycle - release_cycle));
    if (!command_taken || command_cycle - release_cycle > 8)
      error($sformatf("first command after reset took %0d cycles", command_cycle - release_cycle));
    if (fill_cycle <= command_cycle)
      error($sformatf("fill beat taken in cycle %0d, before its wait was met by the SYNC taken in cycle %0d",
                      fill_cycle, command_cycle));
    wait (id_done);
    if (last_ack_time < release_time) error("the register request was acknowledged during the core reset");
    if (id[31:8] !== ID_CODE) error($sformatf("ID read across the core reset gives %08h", id));
    repeat (20) @(negedge clk);

    // state after the reset
    read_semaphores();
    for (int s = 0; s < 16; s++)
      if (semaphore_values[s] !== ((s == 14) ? 8'd1 : 8'd0))
        error($sformatf("SEMAPHORE%0d is %0d after the core reset", s, semaphore_values[s]));
    expect_register(REG_ERROR, '1, '0, "ERROR after the core reset");
    expect_register(REG_STATUS, '1, 32'h1, "STATUS after the core reset");
    expect_register(REG_STALLS, '1, '0, "STALLS after the core reset");
    expect_register(REG_FLUSHED, 32'hFF, '0, "FLUSHED after the core reset");
    clear_semaphores();

    // A core reset in each cycle around a fill wait being granted. Afterwards a
    // fill beat that waits on a zero semaphore must still wait.
    for (int offset = 0; offset < 12; offset++) begin
      @(negedge clk);
      fork
        begin
          bit taken;
          drive_fill_beat(waiting_beat, taken);
        end
        begin
          bit taken;
          drive_command(with_signal0(make_command(OPCODE_SYNC, 8'h00), 12), taken);
          repeat (offset) @(negedge clk);
          stream_abort = 1'b1;
          rst_n = 1'b0;
        end
      join
      repeat (10) @(negedge clk);
      rst_n = 1'b1;
      stream_abort = 1'b0;
      fork
        begin
          bit taken;
          drive_fill_beat(waiting_beat, taken);
          fill_cycle = now_cycle();
        end
        begin
          repeat (30) @(negedge clk);
          command_cycle = now_cycle();
          send_one_command(with_signal0(make_command(OPCODE_SYNC, 8'h00), 12));
        end
      join
      if (fill_cycle <= command_cycle)
        error($sformatf("after a reset %0d cycles into a fill wait, a waiting beat was taken with its semaphore at 0",
                        offset));
    end
    repeat (20) @(negedge clk);
    read_semaphores();
    for (int s = 0; s < 16; s++)
      if (semaphore_values[s] !== ((s == 14) ? 8'd1 : 8'd0))
        error($sformatf("SEMAPHORE%0d is %0d after the resets around a fill wait", s, semaphore_values[s]));
    clear_semaphores();

    // Again, with the waiting beat held on the port through the reset, as a
    // source outside the core domain would hold it. The reset clears the
    // semaphore, so the beat must wait for the next SYNC.
    for (int offset = 0; offset < 12; offset++) begin
      bit taken;
      fork
        begin
          @(negedge clk);
          drive_fill_beat(waiting_beat, taken);
          fill_cycle = now_cycle();
        end
        begin
          bit sync_taken;
          @(negedge clk);
          drive_command(with_signal0(make_command(OPCODE_SYNC, 8'h00), 12), sync_taken);
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          repeat (10) @(negedge clk);
          rst_n = 1'b1;
          release_cycle = now_cycle();
          repeat (30) @(negedge clk);
          command_cycle = now_cycle();
          send_one_command(with_signal0(make_command(OPCODE_SYNC, 8'h00), 12));
        end
      join
      if (!taken)
        error($sformatf("the held fill beat was never taken after a reset %0d cycles into its wait", offset));
      else if (fill_cycle > release_cycle && fill_cycle <= command_cycle)
        error($sformatf("a fill beat held through a reset %0d cycles into its wait was taken with its semaphore at 0",
                        offset));
      repeat (20) @(negedge clk);
      write_register(REG_SEMAPHORE + 12, 32'h0);
      write_register(REG_SEMAPHORE + 14, 32'h0);
    end

    // reset with a result beat waiting
    res_hold = 1'b1;
    fork
      send_fills(small_phase.fill_first, small_phase.fill_first + small_phase.fill_count, 1'b0);
      send_commands(small_phase.command_first, small_phase.command_first + small_phase.command_count);
    join_none
    while (res_valid !== 1'b1) @(negedge clk);
    repeat (10) @(negedge clk);
    stream_abort = 1'b1;
    rst_n = 1'b0;
    note("core reset asserted with a result beat waiting");
    wait_streams();
    repeat (20) @(negedge clk);
    if (res_valid !== 1'b0) error("res_valid high in core reset");
    rst_n = 1'b1;
    stream_abort = 1'b0;
    res_hold = 1'b0;
    repeat (4) @(negedge clk);
    expect_register(REG_STATUS, '1, 32'h1, "STATUS after the second core reset");

    // a small GEMM after the resets
    run_phase(small_phase, "small_gemm after the core resets");
    check_final_semaphores("small_gemm after the core resets");
    check_final_error("small_gemm after the core resets");

    // Short core resets in mid-STORE, with res_ready high, so that READs are
    // in flight. The reset clears the result FIFO and the STORE, so res_valid
    // must stay low from the fifth clk edge until a new STORE is sent.
    final_accumulators(small_phase);
    short_tag = 8'hA0;
    for (int length = 1; length <= 5; length++) begin
      longint quiet_until;
      short_tag = free_tag(short_tag + 8'd1);
      expect_store(short_tag);
      send_one_command(make_command(OPCODE_STORE, short_tag));
      while (beats_of_tag[short_tag] < 37 + 83 * length) @(negedge clk);
      rst_n = 1'b0;
      fork
        begin
          repeat (length) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (4) @(posedge clk);
          @(negedge clk);
          expected_beats.delete();
        end
      join
      quiet_until = now_cycle() + 48;
      while (now_cycle() < quiet_until) begin
        @(posedge clk);
        if (res_valid !== 1'b0)
          error($sformatf("res_valid %b after a %0d-cycle core reset in mid-STORE", res_valid, length));
      end
      note($sformatf("%0d-cycle core reset after %0d beats of a STORE", length, beats_of_tag[short_tag]));
    end
    short_tag = free_tag(short_tag + 8'd1);
    expect_store(short_tag);
    send_one_command(make_command(OPCODE_STORE, short_tag));
    wait_results("STORE after the short core resets");
    wait_idle("STORE after the short core resets");

    // A PREEMPT with nothing running saves the accumulators, and a core reset in
    // mid-reload stops the reload. Every value is then either the saved one or
    // the one the new context left, and some must be the latter.
    load_case("workload", "", saved_phase);
    run_phase(saved_phase, "workload before the PREEMPT");
    final_accumulators(saved_phase);
    mixed_old = image;
    write_register(REG_CONTROL, CONTROL_PREEMPT);
    poll_status(STATUS_SAVED, 1'b1, "drain with nothing running");
    expect_register(REG_SAVED_COMMAND, 32'h1000, '0, "SAVED_COMMAND after a PREEMPT with nothing running");
    expect_register(REG_FLUSHED, 32'hFF, '0, "FLUSHED after a PREEMPT with nothing running");
    write_register(REG_CONTROL, CONTROL_NEW_CONTEXT);
    clear_semaphores();
    run_phase(small_phase, "small_gemm in the new context");
    final_accumulators(small_phase);
    mixed_new = image;

    // A PREEMPT in mid-reload, at three points a reg_clk cycle apart, and a
    // STORE of what was reloaded by then
    mixed_tag = 8'hBF;
    for (int delay = 0; delay < 3; delay++) begin
      write_register(REG_CONTROL, CONTROL_RESUME);
      repeat (delay) @(negedge reg_clk);
      write_register(REG_CONTROL, CONTROL_PREEMPT);
      expect_register(REG_STATUS, 32'h3F, 32'h25, "STATUS after a PREEMPT in mid-reload");
      write_register(REG_CONTROL, CONTROL_NEW_CONTEXT);
      mixed_tag = free_tag(mixed_tag + 8'd1);
      mixed_old_values = 0;
      mixed_new_values = 0;
      mixed_on = 1'b1;
      send_one_command(make_command(OPCODE_STORE, mixed_tag));
      while (beats_of_tag[mixed_tag] < STORE_BEATS && now_cycle() - last_progress < 1000) @(posedge clk);
      if (beats_of_tag[mixed_tag] != STORE_BEATS)
        error($sformatf("STORE after a PREEMPT in mid-reload sent %0d beats", beats_of_tag[mixed_tag]));
      note($sformatf("after a PREEMPT in mid-reload, %0d values were reloaded and %0d kept", mixed_old_values,
                     mixed_new_values));
      if (mixed_old_values == 0 || mixed_new_values == 0)
        error($sformatf("the PREEMPT %0d reg_clk cycles after the RESUME did not land in mid-reload", delay));
      check_mixed_subcores("PREEMPT in mid-reload");
      mixed_on = 1'b0;
      wait_idle("STORE after a PREEMPT in mid-reload");
    end

    write_register(REG_CONTROL, CONTROL_RESUME);
    @(negedge clk);
    rst_n = 1'b0;
    note("core reset asserted in mid-reload");
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_register(REG_STATUS, '1, 32'h1, "STATUS after a core reset in mid-reload");
    mixed_tag = free_tag(mixed_tag + 8'd1);
    mixed_old_values = 0;
    mixed_new_values = 0;
    mixed_on = 1'b1;
    send_one_command(make_command(OPCODE_STORE, mixed_tag));
    while (beats_of_tag[mixed_tag] < STORE_BEATS && now_cycle() - last_progress < 1000) @(posedge clk);
    if (beats_of_tag[mixed_tag] != STORE_BEATS)
      error($sformatf("STORE after the reset in mid-reload sent %0d beats", beats_of_tag[mixed_tag]));
    note($sformatf("after the reset in mid-reload, %0d values were reloaded and %0d kept", mixed_old_values,
                   mixed_new_values));
    if (mixed_new_values == 0) error("the reload went on to the end through a core reset");
    check_mixed_subcores("core reset in mid-reload");
    wait_idle("STORE after a reset in mid-reload");

    // A semaphore read with a short core reset swept across its service, from
    // before the core can take the request to well after it has answered. The
    // reset clears the semaphore, so the read must return the written value
    // or 0 as a whole, and each must come at one point of the sweep at least.
    old_reads = 0;
    cleared_reads = 0;
    for (int start = 2; start <= 45; start++)
      for (int length = 13; length <= 17; length++) begin
        write_register(REG_SEMAPHORE + 9, 32'hA5);
        fork
          read_register(REG_SEMAPHORE + 9, data);
          begin
            while (reg_req !== 1'b1) @(negedge clk);
            repeat (start) @(negedge clk);
            rst_n = 1'b0;
            repeat (length) @(negedge clk);
            rst_n = 1'b1;
          end
        join
        if (data === 32'hA5)
          old_reads++;
        else if (data === 32'h0)
          cleared_reads++;
        else
          error($sformatf("a read with a %0d-cycle core reset %0d cycles into it gives %08h, expected 000000a5 or 0",
                          length, start, data));
        repeat (20) @(negedge clk);
      end
    note($sformatf("reads across a core reset: %0d gave the written value and %0d gave 0", old_reads, cleared_reads));
    if (old_reads == 0 || cleared_reads == 0) error("the core resets did not sweep across the read's service");
  endtask

  // register reset in mid-request
  task automatic test_reg_reset();
    phase_t phase;
    logic [31:0] data;
    bit done;

    load_case("gemm_fp8", "", phase);
    expect_results(phase.result_first, phase.result_count);
    fork
      send_fills(phase.fill_first, phase.fill_first + phase.fill_count, 1'b0);
      send_commands(phase.command_first, phase.command_first + phase.command_count);
    join_none
    while (first_gemm_cycle < 0) @(negedge clk);
    poll_status(STATUS_BUSY, 1'b1, "GEMM running");

    fork
      read_register(REG_STATUS, data);
    join_none
    while (reg_req !== 1'b1) @(negedge reg_clk);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) error("reg_ack came within one reg_clk cycle, before the register reset could land");
    reg_rst_n = 1'b0;
    register_abort = 1'b1;
    note("register reset asserted in mid-request");
    repeat (6) @(negedge reg_clk);
    if (reg_req !== 1'b0) error("the abandoned request still holds reg_req");
    reg_addr = REG_ID;
    reg_write = 1'b0;
    reg_wdata = '0;
    reg_rst_n = 1'b1;
    register_abort = 1'b0;
    register_handshake(1'b0, 1'b0, REG_ID, '0, data, done);
    if (!done || data[31:8] !== ID_CODE)
      error($sformatf("read in the first cycle after the register reset gives %08h", data));

    wait_streams();
    if (fill_next != phase.fill_first + phase.fill_count) error("gemm_fp8 fill stream stopped early");
    wait_results("gemm_fp8 across the register reset");
    wait_idle("gemm_fp8 across the register reset");
    check_final_semaphores("gemm_fp8 across the register reset");
    check_final_error("gemm_fp8 across the register reset");
  endtask

  // preemption
  task automatic restage_image();
    int addresses[$];
    bit taken;
    foreach (staged_image[address]) addresses.push_back(address);
    @(negedge clk);
    foreach (addresses[i]) begin
      bit last = (i == addresses.size() - 1);
      drive_fill_beat(make_fill_beat(staged_image[addresses[i]], 10'(addresses[i]), last, last, 0), taken);
      if (!taken) error("restage beat not taken");
    end
  endtask

  task automatic test_preempt();
    phase_t old_phase;
    phase_t new_phase;
    logic [7:0] saved_semaphores[16];
    logic [31:0] status;
    logic [31:0] saved_command;
    logic [31:0] flushed;
    logic [31:0] preempt_cycles;
    logic [31:0] data;
    logic [7:0] stale_tag;
    logic [7:0] first_tag;
    logic [7:0] second_tag;
    int interrupted;
    int old_fill_end;
    int old_fill_next;
    int old_command_end;
    int split_before;
    int beats_before_reload;

    load_case("preempt", "", old_phase);
    load_case("preempt", "2", new_phase);
    require_file(case_file("preempt", "saved.hex"));
    $readmemh(case_file("preempt", "saved.hex"), saved_registers);
    old_fill_end = old_phase.fill_first + old_phase.fill_count;
    old_command_end = old_phase.command_first + old_phase.command_count;
    compare_by_tag = 1'b1;

    // nothing saved yet
    write_register(REG_CONTROL, CONTROL_RESUME);
    expect_register(REG_ERROR, '1, ERROR_RESUME_REFUSED, "ERROR after RESUME with nothing saved");
    write_register(REG_ERROR, ERROR_RESUME_REFUSED);

    // The old context runs up to its first GEMM. Fills that wait on a command's
    // signal are held back so that the fill port is free for the new context.
    record_image = 1'b1;
    expect_results(old_phase.result_first, old_phase.result_count);
    fork
      send_fills(old_phase.fill_first, old_fill_end, 1'b1);
      send_commands(old_phase.command_first, old_command_end);
    join_none
    while (first_gemm_cycle < 0) @(negedge clk);
    poll_status(STATUS_BUSY, 1'b1, "first GEMM running");
    command_stop = 1'b1;
    fill_stop = 1'b1;
    write_register(REG_CONTROL, CONTROL_PREEMPT);
    note("PREEMPT written in mid-GEMM");
    wait_streams();
    poll_status(STATUS_SAVED, 1'b1, "drain");
    read_register(REG_STATUS, status);
    if (status[5:0] !== 6'b100101)
      error($sformatf("STATUS %08h after the drain, expected SAVED, DISCARDING and queue empty", status));
    read_register(REG_SAVED_COMMAND, saved_command);
    read_register(REG_FLUSHED, flushed);
    read_register(REG_PREEMPT_CYCLES, preempt_cycles);
    $display("FIGURE drain_cycles %0d", preempt_cycles[15:0]);
    if (preempt_cycles[15:0] > 300 || preempt_cycles[15:0] < 256)
      error($sformatf("drain took %0d cycles", preempt_cycles[15:0]));
    interrupted = old_phase.command_first + commands_taken - int'(flushed[7:0]) - 1;
    note($sformatf("%0d commands taken, %0d flushed, SAVED_COMMAND %08h", commands_taken, flushed[7:0], saved_command));
    if (flushed[7:0] == 0) error("no command was queued behind the interrupted GEMM");
    if (interrupted < old_phase.command_first || interrupted >= command_next)
      fatal($sformatf("FLUSHED %0d does not fit the %0d commands taken", flushed[7:0], commands_taken));
    if (saved_command[12] !== 1'b1 || saved_command[11:8] !== OPCODE_GEMM ||
        saved_command[7:0] !== commands[interrupted][11:4])
      error($sformatf("SAVED_COMMAND %08h, expected the GEMM with tag %02h", saved_command, commands[interrupted][11:4]));
    if (flushed !== saved_registers[0] || saved_command !== saved_registers[1])
      error($sformatf("FLUSHED %08h and SAVED_COMMAND %08h, the model gives %08h and %08h", flushed, saved_command,
                      saved_registers[0], saved_registers[1]));

    // park the old context
    repeat (40) @(negedge clk);
    read_semaphores();
    saved_semaphores = semaphore_values;
    old_fill_next = fill_next;
    held_beats = expected_beats;
    expected_beats.delete();
    record_image = 1'b0;

    // a stale command while discarding
    stale_tag = free_tag(8'hE0);
    read_register(REG_SEMAPHORE + 15, data);
    send_one_command(with_signal0(make_command(OPCODE_STORE, stale_tag), 15));
    repeat (40) @(negedge clk);
    expect_register(REG_FLUSHED, 32'hFF, flushed + 1, "FLUSHED after a stale command");
    expect_register(REG_SEMAPHORE + 15, '1, data, "SEMAPHORE15 after a discarded STORE");
    expect_register(REG_STATUS, 32'h3F, 32'h25, "STATUS while discarding");

    // the new context
    clear_semaphores();
    write_register(REG_CONTROL, CONTROL_NEW_CONTEXT);
    expect_register(REG_STATUS, 32'h3F, 32'h05, "STATUS after NEW_CONTEXT");
    fill_stop = 1'b0;
    command_stop = 1'b0;
    run_phase(new_phase, "new context");

    // restage, restore and resume the old context
    clear_semaphores();
    restage_image();
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(REG_SEMAPHORE, data);
      if (data[7:0] == 8'd1) break;
    end
    if (data[7:0] != 8'd1) error("the restaging transfer never signalled");
    for (int s = 0; s < 16; s++) write_register(REG_SEMAPHORE + 8'(s), {24'h0, saved_semaphores[s]});
    expected_beats = held_beats;
    write_register(REG_CONTROL, CONTROL_RESUME);
    fork
      send_fills(old_fill_next, old_fill_end, 1'b0);
      send_commands(interrupted + 1, old_command_end);
    join_none
    poll_status(STATUS_SAVED, 1'b0, "reload");
    read_register(REG_PREEMPT_CYCLES, preempt_cycles);
    $display("FIGURE reload_cycles %0d", preempt_cycles[31:16]);
    if (preempt_cycles[31:16] > 300 || preempt_cycles[31:16] < 256)
      error($sformatf("reload took %0d cycles", preempt_cycles[31:16]));
    wait_streams();
    if (fill_next != old_fill_end) error("old context's fill stream stopped early");
    wait_results("resumed context");
    wait_idle("resumed context");
    check_final_semaphores("resumed context");
    check_final_error("resumed context");
    expect_register(REG_ERROR, '1, '0, "ERROR after the resumed context");

    // A STORE preempted with res_ready low, split around another STORE
    final_accumulators(old_phase);
    first_tag = free_tag(8'hA0);
    second_tag = free_tag(first_tag + 8'd1);
    res_hold = 1'b1;
    expect_store(first_tag);
    send_one_command(make_command(OPCODE_STORE, first_tag));
    while (res_valid !== 1'b1) @(negedge clk);
    repeat (50) @(negedge clk);
    write_register(REG_CONTROL, CONTROL_PREEMPT);
    poll_status(STATUS_SAVED, 1'b1, "drain in a STORE");
    read_register(REG_SAVED_COMMAND, saved_command);
    if (saved_command[12:0] !== {1'b1, OPCODE_STORE, first_tag})
      error($sformatf("SAVED_COMMAND %08h, expected the STORE with tag %02h", saved_command, first_tag));
    expect_register(REG_FLUSHED, 32'hFF, '0, "FLUSHED after a PREEMPT with an empty queue");

    // a second PREEMPT is refused
    write_register(REG_CONTROL, CONTROL_PREEMPT);
    expect_register(REG_ERROR, '1, ERROR_PREEMPT_REFUSED, "ERROR after a PREEMPT while SAVED");
    expect_register(REG_STATUS, 32'h3F, 32'h25, "STATUS after a refused PREEMPT");
    write_register(REG_ERROR, ERROR_PREEMPT_REFUSED);

    write_register(REG_CONTROL, CONTROL_NEW_CONTEXT);
    expect_store(second_tag);
    send_one_command(make_command(OPCODE_STORE, second_tag));
    split_before = -1;
    res_hold = 1'b0;
    while (beats_of_tag[second_tag] == 0) @(posedge clk);
    split_before = beats_of_tag[first_tag];
    while (beats_of_tag[second_tag] < STORE_BEATS) @(posedge clk);
    note($sformatf("%0d beats of the preempted STORE left before the other STORE", split_before));
    if (split_before < 1 || split_before >= STORE_BEATS)
      error($sformatf("%0d beats of the preempted STORE came before the other STORE", split_before));
    wait_idle("STORE in the new context");

    // a PREEMPT during the reload keeps the saved context
    beats_before_reload = beats_of_tag[first_tag];
    write_register(REG_CONTROL, CONTROL_RESUME);
    write_register(REG_CONTROL, CONTROL_PREEMPT);
    read_register(REG_STATUS, status);
    if (status[5:0] !== 6'b100101)
      error($sformatf("STATUS %08h after a PREEMPT during the reload, expected SAVED, DISCARDING, queue empty", status));
    expect_register(REG_ERROR, '1, '0, "ERROR after a PREEMPT during the reload");
    repeat (400) @(negedge clk);
    if (beats_of_tag[first_tag] != beats_before_reload)
      error("the preempted STORE went on although the reload was preempted");
    write_register(REG_CONTROL, CONTROL_NEW_CONTEXT);
    write_register(REG_CONTROL, CONTROL_RESUME);
    poll_status(STATUS_SAVED, 1'b0, "second reload");
    wait_results("STORE resumed after two reloads");
    wait_idle("STORE resumed after two reloads");
    if (beats_of_tag[first_tag] != STORE_BEATS)
      error($sformatf("the preempted STORE sent %0d beats", beats_of_tag[first_tag]));
    expect_register(REG_ERROR, '1, '0, "ERROR at the end");
    expect_register(REG_STATUS, '1, 32'h1, "STATUS at the end");
  endtask

  // A narrow GEMM over many scale blocks, preempted and resumed, then a tall
  // one during which a fill wait is granted with the fill buffer full.
  task automatic test_scale_resume();
    phase_t phase;
    int narrow;
    int command_end;
    int resent;
    int resent_beats[4];
    logic [287:0] waiting_beat;
    logic [31:0] saved_command;
    logic [31:0] data;
    bit taken;

    load_case("scale_resume", "", phase);
    command_end = phase.command_first + phase.command_count;
    narrow = phase.command_first + 1;
    if (phase.command_count != 4 || commands[narrow][3:0] != OPCODE_GEMM || commands[narrow + 1][3:0] != OPCODE_GEMM)
      fatal("scale_resume must hold three GEMMs and a STORE");

    // The background GEMM signals SEMAPHORE4 as the narrow one starts.
    write_register(REG_SEMAPHORE + 12, 32'd200);
    expect_results(phase.result_first, phase.result_count);
    fork
      send_fills(phase.fill_first, phase.fill_first + phase.fill_count, 1'b0);
      send_commands(phase.command_first, command_end);
    join_none
    wait_streams();
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(REG_SEMAPHORE + 4, data);
      if (data[7:0] == 8'd1) break;
    end
    if (data[7:0] != 8'd1) fatal("the background GEMM never signalled SEMAPHORE4");

    // preempt a few scale blocks into the narrow GEMM, resume at once
    write_register(REG_CONTROL, CONTROL_PREEMPT);
    poll_status(STATUS_SAVED, 1'b1, "drain in the narrow GEMM");
    read_register(REG_SAVED_COMMAND, saved_command);
    if (saved_command[12:0] !== {1'b1, OPCODE_GEMM, commands[narrow][11:4]})
      fatal($sformatf("SAVED_COMMAND %08h, expected the narrow GEMM with tag %02h", saved_command,
                      commands[narrow][11:4]));
    expect_register(REG_FLUSHED, 32'hFF, 32'(command_end - narrow - 1), "FLUSHED after preempting the narrow GEMM");
    write_register(REG_CONTROL, CONTROL_NEW_CONTEXT);
    write_register(REG_CONTROL, CONTROL_RESUME);
    send_commands(narrow + 1, command_end);
    poll_status(STATUS_SAVED, 1'b0, "reload of the narrow GEMM");

    // The narrow GEMM signals SEMAPHORE5 as the tall one starts. Four staged
    // beats for banks 6 and 7, which the tall GEMM's A fetcher holds, fill the
    // buffer. The next transfer's wait is met at once, so it is granted while
    // fill_ready is low, and it must subtract its count once.
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(REG_SEMAPHORE + 5, data);
      if (data[7:0] == 8'd1) break;
    end
    if (data[7:0] != 8'd1) fatal("the narrow GEMM never signalled SEMAPHORE5");
    resent = 0;
    for (int i = phase.fill_first; i < phase.fill_first + phase.fill_count && resent < 4; i++)
      if (fill_beats[i][257:256] == 2'd3) resent_beats[resent++] = i;
    if (resent < 4) fatal("scale_resume stages too few beats in banks 6 and 7");
    waiting_beat = make_fill_beat({8{32'hB10C_5EED}}, 10'd1023, 1'b1, 1'b0, 0);
    waiting_beat[267] = 1'b1;
    waiting_beat[271:268] = 4'd12;
    waiting_beat[279:272] = 8'd1;
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      int i = resent_beats[k];
      drive_fill_beat(make_fill_beat(fill_beats[i][255:0], fill_beats[i][265:256], k == 3, 1'b0, 0), taken);
      if (!taken) error("a beat sent again was not taken");
    end
    drive_fill_beat(waiting_beat, taken);
    if (!taken) error("the fill beat waiting on SEMAPHORE12 was not taken");
    expect_register(REG_SEMAPHORE + 12, '1, 32'd199, "SEMAPHORE12 after a wait granted with the fill buffer full");
    write_register(REG_SEMAPHORE + 12, 32'd0);

    wait_results("narrow GEMM resumed and tall GEMM");
    wait_idle("narrow GEMM resumed and tall GEMM");
    check_final_semaphores("scale_resume");
    check_final_error("scale_resume");
    expect_register(REG_ERROR, '1, '0, "ERROR at the end");
  endtask

  // main
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) fatal("no +test=NAME given");
    start_up();
    note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
    case (test_name)
      "workload": test_workload();
      "gemm_fp8": test_gemm_fp8();
      "preempt": test_preempt();
      "sparse_fp8": run_case("sparse_fp8");
      "sparse_fp4": run_case("sparse_fp4");
      "backpressure": test_backpressure();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "special": test_special();
      "numerics": test_numerics();
      "scale_resume": test_scale_resume();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may arrive
    repeat (200) @(negedge clk);
    if (expected_beats.size() != 0) error($sformatf("%0d expected result beats never came", expected_beats.size()));
    finish_run();
  end

endmodule
