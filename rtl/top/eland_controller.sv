// Controller: issues the head of the command queue, tracks completions and
// their signals, runs preemption and resume, and holds the register map.
// A command issues when its waits are met and the engine can take it, and
// the engine starts one cycle later. A GEMM completes when its last accumulator
// write is made, found by a delay line from its last MAC, and a STORE when
// its last beat is taken. A preemption stops the engine, flushes the queue,
// drains the partitions once the accumulator loop is empty, and discards
// commands until NEW_CONTEXT.
module eland_controller #(
  parameter int DOT_LENGTH = eland_pkg::DOT_LENGTH_BUILD,
  parameter int RETIRE_DELAY = 16,
  parameter int BUSY_SETTLE = 8
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [7:0]   access_wdata,
  output logic [31:0]  access_rdata,

  input  logic         queue_accepted,
  input  logic [3:0]   queue_count,
  input  logic         head_valid,
  input  logic [101:0] head_command,
  input  logic         head_malformed,
  output logic         queue_pop,
  output logic         queue_flush,
  output logic         discarding,
  output logic         discarding_next,

  output logic         wait0_enable,
  output logic [3:0]   wait0_index,
  output logic [7:0]   wait0_count,
  output logic         wait1_enable,
  output logic [3:0]   wait1_index,
  output logic [7:0]   wait1_count,
  input  logic         command_wait_met,
  output logic         command_take,
  output logic [15:0]  semaphore_write,
  output logic [7:0]   semaphore_write_value,
  output logic [5:0]   signal_valid,
  output logic [23:0]  signal_index,
  input  logic [127:0] semaphore_values,
  input  logic         semaphore_overflow,

  output logic         engine_start,
  output logic         engine_resume,
  output logic [101:0] engine_command,
  output logic         engine_stop,
  output logic         special_valid,
  output logic [2:0]   special_op,
  input  logic         engine_running,
  input  logic         loop_empty,
  input  logic         last_was_gemm,
  input  logic [12:0]  last_shape,
  input  logic         engine_stall,
  input  logic         gemm_last,
  input  logic         store_last,
  input  logic [9:0]   command_signals,
  input  logic         saved_valid,
  input  logic [7:0]   saved_tag,
  input  logic [3:0]   saved_opcode,

  input  logic         store_done,
  input  logic         nan_scale,
  input  logic [3:0]   subcore_busy
);

  localparam logic [2:0] P_IDLE = 3'd0;
  localparam logic [2:0] P_DRAIN_WAIT = 3'd1;
  localparam logic [2:0] P_DRAIN_BUSY = 3'd2;
  localparam logic [2:0] P_RELOAD_WAIT = 3'd3;
  localparam logic [2:0] P_RELOAD_BUSY = 3'd4;
  localparam logic [2:0] P_ABORT_BUSY = 3'd5;
  localparam int GEMM_PENDING = 8;
  localparam int SETTLE_WIDTH = $clog2(BUSY_SETTLE + 1);

  // register access decode
  logic control_write;
  logic preempt_request;
  logic resume_request;
  logic new_context_request;

  // CONTROL requests act in the cycle after the access
  assign control_write = access_valid && access_write && access_addr == 8'h01;

  always_ff @(posedge clk) begin
    if (reset) begin
      preempt_request <= 1'b0;
      resume_request <= 1'b0;
      new_context_request <= 1'b0;
    end else begin
      preempt_request <= control_write && access_wdata[0];
      resume_request <= control_write && access_wdata[1];
      new_context_request <= control_write && access_wdata[2];
    end
  end

  // semaphore writes land one cycle after the access, already decoded
  always_ff @(posedge clk) begin
    if (reset) begin
      semaphore_write <= 16'd0;
    end else if (access_valid && access_write && access_addr[7:4] == 4'h1) begin
      semaphore_write <= 16'(1 << access_addr[3:0]);
    end else begin
      semaphore_write <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    semaphore_write_value <= access_wdata;
  end

  // completion tracking
  logic [9:0]                      gemm_signals [GEMM_PENDING];
  logic [$clog2(GEMM_PENDING)-1:0] gemm_write_pointer;
  logic [$clog2(GEMM_PENDING)-1:0] gemm_read_pointer;
  logic [$clog2(GEMM_PENDING):0]   gemm_pending;
  logic [RETIRE_DELAY-2:0]         retire_line;
  logic                            gemm_retire;
  logic [9:0]                      store_signals [2];
  logic                            store_write_pointer;
  logic                            store_read_pointer;
  logic [1:0]                      store_pending;
  logic                            start_pending;
  logic                            command_running;

  // The last MAC or READ of a command is registered before it enters the
  // completion queues, and counts as running until then.
  logic       gemm_ended;
  logic       store_ended;
  logic [9:0] ended_signals;

  always_ff @(posedge clk) begin
    if (reset) begin
      gemm_ended <= 1'b0;
      store_ended <= 1'b0;
    end else begin
      gemm_ended <= gemm_last;
      store_ended <= store_last;
    end
  end

  always_ff @(posedge clk) begin
    ended_signals <= command_signals;
  end

  assign gemm_retire = retire_line[RETIRE_DELAY-2];
  assign command_running = engine_running || start_pending || gemm_ended || store_ended;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_line <= '0;
      gemm_write_pointer <= '0;
      gemm_read_pointer <= '0;
      gemm_pending <= '0;
      store_write_pointer <= 1'b0;
      store_read_pointer <= 1'b0;
      store_pending <= 2'd0;
    end else begin
      retire_line <= {retire_line[RETIRE_DELAY-3:0], gemm_ended};
      if (gemm_ended) begin
        gemm_write_pointer <= gemm_write_pointer + 1'b1;
      end
      if (gemm_retire) begin
        gemm_read_pointer <= gemm_read_pointer + 1'b1;
      end
      gemm_pending <= gemm_pending + {{$clog2(GEMM_PENDING){1'b0}}, gemm_ended}
                    - {{$clog2(GEMM_PENDING){1'b0}}, gemm_retire};
      if (store_ended) begin
        store_write_pointer <= !store_write_pointer;
      end
      if (store_done) begin
        store_read_pointer <= !store_read_pointer;
      end
      store_pending <= store_pending + {1'b0, store_ended} - {1'b0, store_done};
    end
  end

  always_ff @(posedge clk) begin
    if (gemm_ended) begin
      gemm_signals[gemm_write_pointer] <= ended_signals;
    end
    if (store_ended) begin
      store_signals[store_write_pointer] <= ended_signals;
    end
  end

  // head issue
  logic [2:0]  pstate;
  logic        saved;
  logic        preempt_drain;
  logic        preempt_abort;
  logic        head_open;
  logic [3:0]  opcode;
  logic        is_sync;
  logic        is_gemm;
  logic        is_store;
  logic        all_complete;
  logic        gemm_can_start;
  logic        store_can_start;
  logic        head_drop;
  logic [12:0] head_shape;

  assign opcode = head_command[3:0];
  assign is_sync = opcode == eland_pkg::OPCODE_SYNC;
  assign is_gemm = opcode == eland_pkg::OPCODE_GEMM;
  assign is_store = opcode == eland_pkg::OPCODE_STORE;
  assign head_shape = {head_command[83:81], head_command[88:84], head_command[100], head_command[97:96],
                       head_command[99:98]};

  assign wait0_enable = head_command[12];
  assign wait0_index = head_command[16:13];
  assign wait0_count = head_command[24:17];
  assign wait1_enable = head_command[25];
  assign wait1_index = head_command[29:26];
  assign wait1_count = head_command[37:30];

  // The semaphores compare waits one cycle ahead, so a head is served from
  // its second cycle at the front on.
  logic head_settled;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_settled <= 1'b0;
    end else begin
      head_settled <= head_valid && !queue_pop && !queue_flush;
    end
  end

  assign head_open = head_valid && head_settled && pstate == P_IDLE && !preempt_drain && !preempt_abort;
  assign all_complete = !command_running && gemm_pending == '0 && store_pending == 2'd0;
  // compared a cycle early, which holds because a settled head is unchanged
  logic shape_match;

  always_ff @(posedge clk) begin
    shape_match <= last_was_gemm && last_shape == head_shape;
  end

  assign gemm_can_start = !command_running && (loop_empty || shape_match)
                        && gemm_pending != ($clog2(GEMM_PENDING) + 1)'(GEMM_PENDING);
  assign store_can_start = !command_running && loop_empty && store_pending != 2'd2;

  assign head_drop = head_open && head_malformed;
  assign command_take = head_open && !head_malformed && command_wait_met
                      && ((is_sync && all_complete) || (is_gemm && gemm_can_start) || (is_store && store_can_start));
  assign queue_pop = head_drop || command_take;

  // the engine starts the cycle after the issue, or after a reload
  logic resume_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      engine_start <= 1'b0;
      engine_resume <= 1'b0;
    end else begin
      start_pending <= (command_take && !is_sync) || resume_start;
      engine_start <= (command_take && !is_sync) || resume_start;
      engine_resume <= resume_start;
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      engine_command <= head_command;
    end
  end

  // signals: GEMM retire, STORE done, SYNC issue
  logic [9:0] gemm_retire_signals;
  logic [9:0] store_done_signals;
  logic       sync_issued;
  logic [9:0] sync_signals;

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_issued <= 1'b0;
    end else begin
      sync_issued <= command_take && is_sync;
    end
  end

  always_ff @(posedge clk) begin
    sync_signals <= head_command[47:38];
  end

  assign gemm_retire_signals = gemm_signals[gemm_read_pointer];
  assign store_done_signals = store_signals[store_read_pointer];
  assign signal_valid = {sync_issued && sync_signals[5], sync_issued && sync_signals[0],
                         store_done && store_done_signals[5], store_done && store_done_signals[0],
                         gemm_retire && gemm_retire_signals[5], gemm_retire && gemm_retire_signals[0]};
  assign signal_index = {sync_signals[9:6], sync_signals[4:1],
                         store_done_signals[9:6], store_done_signals[4:1],
                         gemm_retire_signals[9:6], gemm_retire_signals[4:1]};

  // preemption and resume
  logic                    resume_accept;
  logic                    preempt_refused;
  logic                    resume_refused;
  logic                    accumulator_busy;
  logic                    any_busy;
  logic [SETTLE_WIDTH-1:0] settle;
  logic [15:0]             preempt_count;
  logic [15:0]             drain_cycles;
  logic [15:0]             reload_cycles;
  logic                    engine_quiet;

  assign accumulator_busy = command_running || gemm_pending != '0 || store_pending != 2'd0;
  assign engine_quiet = !command_running && loop_empty;
  assign preempt_drain = preempt_request && pstate == P_IDLE && !saved;
  assign preempt_abort = preempt_request && (pstate == P_RELOAD_WAIT || pstate == P_RELOAD_BUSY);
  assign preempt_refused = preempt_request && !preempt_drain && !preempt_abort;
  assign resume_accept = resume_request && !preempt_request && saved && pstate == P_IDLE
                       && queue_count == 4'd0 && !accumulator_busy;
  assign resume_refused = resume_request && !resume_accept;
  assign engine_stop = preempt_drain;
  assign queue_flush = preempt_drain || preempt_abort;
  assign discarding_next = queue_flush || (discarding && !new_context_request);
  assign resume_start = pstate == P_RELOAD_BUSY && settle == '0 && !any_busy && saved_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      any_busy <= 1'b0;
    end else begin
      any_busy <= |subcore_busy;
    end
  end

  always_comb begin
    special_valid = 1'b0;
    special_op = eland_pkg::OP_IDLE;
    if (preempt_abort && pstate == P_RELOAD_BUSY) begin
      special_valid = 1'b1;
      special_op = eland_pkg::OP_ABORT;
    end else if (pstate == P_DRAIN_WAIT && engine_quiet) begin
      special_valid = 1'b1;
      special_op = eland_pkg::OP_DRAIN;
    end else if (pstate == P_RELOAD_WAIT && engine_quiet && !preempt_abort) begin
      special_valid = 1'b1;
      special_op = eland_pkg::OP_RELOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pstate <= P_IDLE;
      saved <= 1'b0;
      discarding <= 1'b0;
      settle <= '0;
      preempt_count <= 16'd0;
      drain_cycles <= 16'd0;
      reload_cycles <= 16'd0;
    end else begin
      discarding <= discarding_next;
      if (preempt_count != 16'hFFFF) begin
        preempt_count <= preempt_count + 16'd1;
      end
      if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      if (special_valid) begin
        settle <= SETTLE_WIDTH'(BUSY_SETTLE);
      end
      case (pstate)
        P_IDLE: begin
          if (preempt_drain) begin
            pstate <= P_DRAIN_WAIT;
            preempt_count <= 16'd1;
          end else if (resume_accept) begin
            pstate <= P_RELOAD_WAIT;
            preempt_count <= 16'd1;
          end
        end
        P_DRAIN_WAIT: begin
          if (special_valid) begin
            pstate <= P_DRAIN_BUSY;
          end
        end
        P_DRAIN_BUSY: begin
          if (settle == '0 && !any_busy) begin
            pstate <= P_IDLE;
            saved <= 1'b1;
            drain_cycles <= preempt_count + 16'd1;
          end
        end
        P_RELOAD_WAIT: begin
          if (preempt_abort) begin
            pstate <= P_IDLE;
          end else if (special_valid) begin
            pstate <= P_RELOAD_BUSY;
          end
        end
        P_RELOAD_BUSY: begin
          if (preempt_abort) begin
            pstate <= P_ABORT_BUSY;
          end else if (settle == '0 && !any_busy) begin
            pstate <= P_IDLE;
            saved <= 1'b0;
            reload_cycles <= preempt_count + 16'd1;
          end
        end
        default: begin
          if (settle == '0 && !any_busy) begin
            pstate <= P_IDLE;
          end
        end
      endcase
    end
  end

  // FLUSHED, STALLS and ERROR
  logic [7:0]  flushed;
  logic [31:0] stalls;
  logic [4:0]  errors;
  logic        stalls_write;
  logic        errors_write;
  logic [8:0]  flushed_sum;

  assign stalls_write = access_valid && access_write && access_addr == 8'h06;
  assign errors_write = access_valid && access_write && access_addr == 8'h03;
  // A command taken while discarding, or in the cycle of the flush, is
  // counted in the next cycle.
  logic dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= 1'b0;
    end else begin
      dropped <= queue_accepted && (discarding || queue_flush);
    end
  end

  assign flushed_sum = queue_flush ? {5'd0, queue_count} : {1'b0, flushed} + {8'd0, dropped};

  always_ff @(posedge clk) begin
    if (reset) begin
      flushed <= 8'd0;
      stalls <= 32'd0;
      errors <= 5'd0;
    end else begin
      flushed <= flushed_sum[8] ? 8'hFF : flushed_sum[7:0];
      if (stalls_write) begin
        stalls <= 32'd0;
      end else if (engine_stall && stalls != 32'hFFFF_FFFF) begin
        stalls <= stalls + 32'd1;
      end
      errors <= (errors & ~(errors_write ? access_wdata[4:0] : 5'd0))
              | {semaphore_overflow, nan_scale, head_drop, resume_refused, preempt_refused};
    end
  end

  // register read
  logic [31:0] status;

  assign status = {20'd0, queue_count, 2'd0, discarding,
                   pstate == P_RELOAD_WAIT || pstate == P_RELOAD_BUSY || pstate == P_ABORT_BUSY,
                   pstate == P_DRAIN_WAIT || pstate == P_DRAIN_BUSY,
                   saved, accumulator_busy || pstate != P_IDLE, queue_count == 4'd0};

  always_comb begin
    access_rdata = 32'd0;
    if (access_addr[7:4] == 4'h1) begin
      access_rdata = {24'd0, semaphore_values[8*access_addr[3:0] +: 8]};
    end else begin
      case (access_addr)
        8'h00: access_rdata = {24'h454C01, 8'(DOT_LENGTH)};
        8'h02: access_rdata = status;
        8'h03: access_rdata = {27'd0, errors};
        8'h04: access_rdata = {24'd0, flushed};
        8'h05: access_rdata = {19'd0, saved_valid, saved_opcode, saved_tag};
        8'h06: access_rdata = stalls;
        8'h07: access_rdata = {reload_cycles, drain_cycles};
        default: access_rdata = 32'd0;
      endcase
    end
  end

endmodule
