// Staging engine: runs one GEMM or STORE at a time, forms every bank request
// for the banks' own input registers and registers each issue field for
// stage S1. A GEMM walks chunk kc, row pair rp and column pair cp and reads
// one B slot per issue. Two fetchers run ahead of it, one loading the next A
// row pair onto the A lane and one filling the next scale block into the
// scale buffer, both only in banks the B read leaves free. A six-cycle
// history of issued positions keeps the accumulator loop rules, so short
// passes get idle cycles and a GEMM of the same shape can follow at once. A
// STORE sends one READ a cycle while the result FIFO has credit.
module eland_staging_engine #(
  parameter int DOT_LENGTH = eland_pkg::DOT_LENGTH_BUILD,
  parameter int RESULT_CREDITS = 13
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         start,
  input  logic         start_resume,
  // waits are served by the controller before the start
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [101:0] start_command,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         stop,
  input  logic         special_valid,
  input  logic [2:0]   special_op,

  output logic         running,
  output logic         loop_empty,
  output logic         last_was_gemm,
  output logic [12:0]  last_shape,
  output logic         stall,
  output logic         gemm_last,
  output logic         store_last,
  output logic [9:0]   command_signals,
  output logic         saved_valid,
  output logic [7:0]   saved_tag,
  output logic [3:0]   saved_opcode,

  input  logic         fill_write_valid,
  input  logic [1:0]   fill_write_pair,
  input  logic [7:0]   fill_write_row,
  output logic         fill_write_take,

  output logic [7:0]   bank_ce_next,
  output logic [7:0]   bank_we_next,
  output logic [63:0]  bank_addr_next,

  output logic [2:0]   s1_op,
  output logic [3:0]   s1_target,
  output logic [2:0]   s1_row,
  output logic [4:0]   s1_column,
  output logic         s1_clear,
  output logic [1:0]   s1_a_format,
  output logic [1:0]   s1_b_format,
  output logic         s1_sparse,
  output logic         s1_a_select,
  output logic [2:0]   s1_b_bank,
  output logic         s1_b_scale_set,
  output logic [3:0]   s1_a_load,
  output logic         s1_a_buffer,
  output logic [2:0]   s1_a_bank,
  output logic         s1_scale_write,
  output logic         s1_scale_write_set,
  output logic [1:0]   s1_scale_write_group,
  output logic [2:0]   s1_scale_bank,
  output logic         s1_read_valid,
  output logic [1:0]   s1_read_subcore,
  output logic [7:0]   s1_read_tag,
  output logic         s1_read_last,

  input  logic         credit_return
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_GEMM = 2'd1;
  localparam logic [1:0] MODE_STORE = 2'd2;
  localparam int TIMER_WIDTH = $clog2(eland_pkg::ACC_WRITE_LATENCY + 1);
  localparam int CREDIT_WIDTH = $clog2(RESULT_CREDITS + 1);
  localparam int HISTORY = 6;
  localparam int CONTEXT_WIDTH = 113;
  // a scale block holds 2^(BLOCK_SHIFT - sparse - fp4) chunks
  localparam logic [1:0] BLOCK_SHIFT = (DOT_LENGTH == 4) ? 2'd3 : 2'd2;

  // command and position
  logic [1:0]  mode;
  logic [3:0]  opcode;
  logic [7:0]  tag;
  logic [9:0]  signals;
  logic [2:0]  row_last;
  logic [4:0]  column_last;
  logic [6:0]  chunk_last;
  logic [1:0]  a_format;
  logic [1:0]  b_format;
  logic        sparse;
  logic        accumulate;
  logic [6:0]  kc;
  logic [2:0]  rp;
  logic [4:0]  cp;
  logic [8:0]  beat;
  logic [10:0] b_pointer;
  logic [10:0] b_chunk_pointer;
  logic [10:0] a_row_pointer;
  logic [10:0] scale_block_pointer;
  logic        a_select;
  logic        scale_set;

  // saved context
  logic [CONTEXT_WIDTH-1:0] context_now;
  logic [CONTEXT_WIDTH-1:0] context_fresh;
  logic [CONTEXT_WIDTH-1:0] context_saved;
  logic [CONTEXT_WIDTH-1:0] context_load;

  assign context_now = {opcode, tag, signals, row_last, column_last, chunk_last, a_format, b_format,
                        sparse, accumulate, kc, rp, cp, beat, b_pointer, b_chunk_pointer,
                        a_row_pointer, scale_block_pointer, a_select, scale_set};
  assign context_fresh = {start_command[3:0], start_command[11:4], start_command[47:38],
                          start_command[83:81], start_command[88:84], start_command[95:89],
                          start_command[97:96], start_command[99:98], start_command[100],
                          start_command[101], 7'd0, 3'd0, 5'd0, 9'd0, start_command[69:59],
                          start_command[69:59], start_command[58:48], start_command[80:70],
                          1'b0, 1'b0};
  assign context_load = start_resume ? context_saved : context_fresh;

  // the stopped command, or the one starting in the same cycle as the stop
  always_ff @(posedge clk) begin
    if (stop) begin
      context_saved <= start ? context_load : context_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      saved_valid <= 1'b0;
    end else if (stop) begin
      saved_valid <= start || mode != MODE_IDLE;
    end
  end

  assign saved_opcode = context_saved[CONTEXT_WIDTH-1 -: 4];
  assign saved_tag = context_saved[CONTEXT_WIDTH-5 -: 8];

  // the loaded command, by field
  logic [3:0]  load_opcode;
  logic [7:0]  load_tag;
  logic [9:0]  load_signals;
  logic [2:0]  load_row_last;
  logic [4:0]  load_column_last;
  logic [6:0]  load_chunk_last;
  logic [1:0]  load_a_format;
  logic [1:0]  load_b_format;
  logic        load_sparse;
  logic        load_accumulate;
  logic [6:0]  load_kc;
  logic [2:0]  load_rp;
  logic [4:0]  load_cp;
  logic [8:0]  load_beat;
  logic [10:0] load_b_pointer;
  logic [10:0] load_b_chunk_pointer;
  logic [10:0] load_a_row_pointer;
  logic [10:0] load_scale_block_pointer;
  logic        load_a_select;
  logic        load_scale_set;
  logic [1:0]  load_block_shift;
  logic [6:0]  load_chunk_mask;

  assign {load_opcode, load_tag, load_signals, load_row_last, load_column_last, load_chunk_last,
          load_a_format, load_b_format, load_sparse, load_accumulate, load_kc, load_rp, load_cp,
          load_beat, load_b_pointer, load_b_chunk_pointer, load_a_row_pointer,
          load_scale_block_pointer, load_a_select, load_scale_set} = context_load;
  assign load_block_shift = BLOCK_SHIFT - {1'b0, load_sparse} - {1'b0, load_a_format == eland_pkg::FORMAT_E2M1};
  assign load_chunk_mask = 7'((8'd1 << load_block_shift) - 8'd1);

  // derived sizes
  logic [1:0]  block_shift;
  logic [6:0]  chunk_mask;
  logic [7:0]  chunks_per_block;
  logic [1:0]  group_last;
  logic [10:0] b_step;

  assign block_shift = BLOCK_SHIFT - {1'b0, sparse} - {1'b0, a_format == eland_pkg::FORMAT_E2M1};
  assign chunks_per_block = 8'd1 << block_shift;
  assign chunk_mask = 7'(chunks_per_block - 8'd1);
  assign group_last = column_last[4:3];
  assign b_step = sparse ? 11'd2 : 11'd1;

  // fetcher state
  logic [1:0]  a_count;
  logic [3:0]  a_fetched;
  logic        a_buffer;
  logic [6:0]  a_fetch_chunk;
  logic [2:0]  a_fetch_row;
  logic        a_fetch_done;
  logic [1:0]  scale_count;
  logic [3:0]  scale_fetched;
  logic        scale_fetch_set;
  logic [7:0]  scale_fetch_chunk;
  logic        scale_fetch_done;

  // issue history, newest first
  logic [HISTORY-1:0] history_valid;
  logic [2:0]         history_rp [HISTORY];
  logic [4:0]         history_cp [HISTORY];

  logic [TIMER_WIDTH-1:0]  loop_timer;
  logic [CREDIT_WIDTH-1:0] credits;

  // issue decision
  logic is_gemm;
  logic is_store;
  logic operands_ready;
  logic history_hit;
  logic mac_issue;
  logic read_issue;
  logic column_end;
  logic row_end;
  logic chunk_end;
  logic block_end;

  assign is_gemm = mode == MODE_GEMM;
  assign is_store = mode == MODE_STORE;
  assign operands_ready = a_count != 2'd0 && scale_count != 2'd0;

  // A value is read again 7 or more cycles later, and its word 6 or more
  // cycles later unless by its partner in the next cycle, so no read meets
  // the write of an earlier update. The check is made a cycle ahead for each
  // position the loop can move to, and the one taken is registered, so the
  // issue decision starts from a flop.
  function automatic logic history_hit_shifted(input logic [2:0] next_rp, input logic [4:0] next_cp);
    history_hit_shifted = 1'b0;
    // entry k is entry k + 1 by the time the check is used
    for (int k = 0; k < HISTORY - 1; k++) begin
      if (history_valid[k] && history_rp[k] == next_rp && history_cp[k][4:1] == next_cp[4:1]) begin
        if (history_cp[k][0] == next_cp[0] || k <= 3) begin
          history_hit_shifted = 1'b1;
        end
      end
    end
  endfunction

  logic [2:0] rp_advanced;
  logic [4:0] cp_advanced;
  logic       hit_after_start;
  logic       hit_after_issue;
  logic       hit_after_idle;

  assign cp_advanced = column_end ? 5'd0 : cp + 5'd1;
  assign rp_advanced = !column_end ? rp : (row_end ? 3'd0 : rp + 3'd1);
  assign hit_after_start = history_hit_shifted(load_rp, load_cp) || (mac_issue && load_rp == rp && load_cp == cp);
  assign hit_after_issue = history_hit_shifted(rp_advanced, cp_advanced) || (rp_advanced == rp && cp_advanced == cp);
  assign hit_after_idle = history_hit_shifted(rp, cp);

  always_ff @(posedge clk) begin
    if (reset) begin
      history_hit <= 1'b0;
    end else if (start) begin
      history_hit <= hit_after_start;
    end else if (mac_issue) begin
      history_hit <= hit_after_issue;
    end else begin
      history_hit <= hit_after_idle;
    end
  end

  assign mac_issue = is_gemm && !stop && operands_ready && !history_hit;
  assign read_issue = is_store && !stop && credits != '0;
  assign column_end = cp == column_last;
  assign row_end = rp == row_last;
  assign chunk_end = kc == chunk_last;
  assign block_end = chunk_end || (kc & chunk_mask) == chunk_mask;
  assign gemm_last = mac_issue && column_end && row_end && chunk_end;
  assign store_last = read_issue && beat == 9'd511;
  assign command_signals = signals;

  // B banks, claimed whenever operands are ready so the fetchers avoid them.
  // The banks of the next B slot are decoded into b_mask as the pointer moves,
  // so the fetch picks below start from a register.
  logic [7:0]  b_second_row;
  logic [10:0] b_pointer_next;
  logic        sparse_next;
  logic [7:0]  b_first_next;
  logic [7:0]  b_mask;
  logic [7:0]  b_banks;
  logic [7:0]  b_read;

  assign b_second_row = b_pointer[10:3] + 8'(b_pointer[2:0] == 3'd7);

  always_comb begin
    if (start) begin
      b_pointer_next = load_b_pointer;
    end else if (mac_issue && column_end && !row_end) begin
      b_pointer_next = b_chunk_pointer;
    end else if (mac_issue) begin
      b_pointer_next = b_pointer + b_step;
    end else begin
      b_pointer_next = b_pointer;
    end
  end

  assign sparse_next = start ? load_sparse : sparse;
  assign b_first_next = 8'(1 << b_pointer_next[2:0]);

  always_ff @(posedge clk) begin
    b_mask <= sparse_next ? (b_first_next | {b_first_next[6:0], b_first_next[7]}) : b_first_next;
  end

  assign b_banks = (is_gemm && operands_ready) ? b_mask : 8'd0;
  assign b_read = mac_issue ? b_banks : 8'd0;

  // A fetcher: one slot of the next row pair per cycle. A slot moves by eight
  // words, so its two banks are fixed for the whole command and are decoded
  // once at the start. The pick is one-hot, lowest slot first.
  logic [10:0] a_slot_word [4];
  logic [10:0] a_slot_next_word [4];
  logic [7:0]  a_slot_mask [4];
  logic [7:0]  a_slot_first [4];
  logic [3:0]  a_candidate;
  logic [3:0]  a_pick_onehot;
  logic        a_fetch_active;
  logic        a_one_left;
  logic        a_fetch;
  logic [10:0] a_word0;
  logic [10:0] a_word1;
  logic [7:0]  a_pick_mask;
  logic [7:0]  a_pick_first;
  logic [7:0]  a_banks;
  logic        a_row_complete;

  for (genvar s = 0; s < 4; s++) begin : g_a_slot
    logic [2:0] load_bank;

    assign load_bank = load_a_row_pointer[2:0] + 3'(2 * s);

    always_ff @(posedge clk) begin
      if (start) begin
        a_slot_word[s] <= load_a_row_pointer + 11'(2 * s);
        a_slot_next_word[s] <= load_a_row_pointer + 11'(2 * s + 1);
        a_slot_first[s] <= 8'(1 << load_bank);
        a_slot_mask[s] <= 8'(1 << load_bank) | 8'(1 << (load_bank + 3'd1));
      end else if (a_row_complete) begin
        a_slot_word[s] <= a_slot_word[s] + 11'd8;
        a_slot_next_word[s] <= a_slot_next_word[s] + 11'd8;
      end
    end

    assign a_candidate[s] = !a_fetched[s] && (a_slot_mask[s] & b_banks) == 8'd0;
  end

  assign a_pick_onehot = a_candidate & (~a_candidate + 4'd1);

  always_comb begin
    a_word0 = 11'd0;
    a_word1 = 11'd0;
    a_pick_mask = 8'd0;
    a_pick_first = 8'd0;
    for (int s = 0; s < 4; s++) begin
      a_word0 = a_word0 | ({11{a_pick_onehot[s]}} & a_slot_word[s]);
      a_word1 = a_word1 | ({11{a_pick_onehot[s]}} & a_slot_next_word[s]);
      a_pick_mask = a_pick_mask | ({8{a_pick_onehot[s]}} & a_slot_mask[s]);
      a_pick_first = a_pick_first | ({8{a_pick_onehot[s]}} & a_slot_first[s]);
    end
  end

  // the row pair is complete when the last missing slot is fetched
  assign a_one_left = a_fetched == 4'b1110 || a_fetched == 4'b1101 || a_fetched == 4'b1011 || a_fetched == 4'b0111;
  assign a_fetch_active = is_gemm && !stop && !a_fetch_done && a_count != 2'd2;
  assign a_fetch = a_fetch_active && a_candidate != 4'd0;
  assign a_banks = a_fetch ? a_pick_mask : 8'd0;
  assign a_row_complete = a_fetch && a_one_left;

  // Scale fetcher: one word of the next block per cycle. It picks beside the
  // B read in parallel with the A fetcher and gives way if both pick a bank.
  // Each word's bank is kept one-hot, and so is whether it shares a bank with
  // each A slot, so giving way needs only the two picks.
  logic        scale_fetch_active;
  logic        scale_wanted;
  logic [10:0] scale_slot_word [4];
  logic [10:0] scale_slot_step [4];
  logic [7:0]  scale_slot_mask [4];
  logic [3:0]  scale_clash [4];
  logic [3:0]  scale_needed;
  logic [3:0]  scale_left;
  logic [3:0]  scale_candidate;
  logic [3:0]  scale_pick_onehot;
  logic [1:0]  scale_pick;
  logic        scale_one_left;
  logic        scale_give_way;
  logic        scale_fetch;
  logic [10:0] scale_word;
  logic [7:0]  scale_pick_mask;
  logic [7:0]  scale_banks;
  logic        scale_block_complete;
  logic [7:0]  scale_next_chunk;

  assign scale_needed = 4'((5'd2 << group_last) - 5'd1);

  for (genvar g = 0; g < 4; g++) begin : g_scale_word
    logic [10:0] load_word;
    logic [7:0]  load_mask;
    logic [7:0]  step_mask;

    assign load_word = load_scale_block_pointer + 11'(g);
    assign load_mask = 8'(1 << load_word[2:0]);
    assign scale_slot_step[g] = scale_slot_word[g] + {9'd0, group_last} + 11'd1;
    assign step_mask = 8'(1 << scale_slot_step[g][2:0]);

    always_ff @(posedge clk) begin
      if (start) begin
        scale_slot_word[g] <= load_word;
        scale_slot_mask[g] <= load_mask;
      end else if (scale_block_complete) begin
        scale_slot_word[g] <= scale_slot_step[g];
        scale_slot_mask[g] <= step_mask;
      end
    end

    // bit s: this word shares a bank with A slot s
    for (genvar s = 0; s < 4; s++) begin : g_clash
      logic [2:0] load_bank;

      assign load_bank = load_a_row_pointer[2:0] + 3'(2 * s);

      always_ff @(posedge clk) begin
        if (start) begin
          scale_clash[g][s] <= (load_mask & (8'(1 << load_bank) | 8'(1 << (load_bank + 3'd1)))) != 8'd0;
        end else if (scale_block_complete) begin
          scale_clash[g][s] <= (step_mask & a_slot_mask[s]) != 8'd0;
        end
      end
    end

    assign scale_left[g] = scale_needed[g] && !scale_fetched[g];
    assign scale_candidate[g] = scale_left[g] && (scale_slot_mask[g] & b_banks) == 8'd0;
  end

  assign scale_pick_onehot = scale_candidate & (~scale_candidate + 4'd1);
  assign scale_pick = {scale_pick_onehot[3] | scale_pick_onehot[2], scale_pick_onehot[3] | scale_pick_onehot[1]};

  always_comb begin
    scale_word = 11'd0;
    scale_pick_mask = 8'd0;
    scale_give_way = 1'b0;
    for (int g = 0; g < 4; g++) begin
      scale_word = scale_word | ({11{scale_pick_onehot[g]}} & scale_slot_word[g]);
      scale_pick_mask = scale_pick_mask | ({8{scale_pick_onehot[g]}} & scale_slot_mask[g]);
      scale_give_way = scale_give_way | (scale_pick_onehot[g] && (scale_clash[g] & a_pick_onehot) != 4'd0);
    end
  end

  // the block is complete when the last word it needs is fetched
  assign scale_one_left = scale_left == 4'b0001 || scale_left == 4'b0010 || scale_left == 4'b0100
                        || scale_left == 4'b1000;
  assign scale_fetch_active = is_gemm && !stop && !scale_fetch_done && scale_count != 2'd2;
  assign scale_wanted = scale_fetch_active && scale_candidate != 4'd0;
  assign scale_fetch = scale_wanted && !(a_fetch && scale_give_way);
  assign scale_banks = scale_fetch ? scale_pick_mask : 8'd0;
  assign scale_block_complete = scale_fetch && scale_one_left;
  assign scale_next_chunk = scale_fetch_chunk + chunks_per_block;

  // Fill write into the two banks of its beat. It keeps clear of every bank
  // the fetchers may still pick, so it does not wait for their choice.
  logic [7:0] a_possible;
  logic [7:0] scale_possible;
  logic [7:0] fill_banks;
  logic [7:0] fill_write;

  always_comb begin
    a_possible = 8'd0;
    scale_possible = 8'd0;
    for (int s = 0; s < 4; s++) begin
      if (a_fetch_active && !a_fetched[s]) begin
        a_possible = a_possible | a_slot_mask[s];
      end
      if (scale_fetch_active && scale_left[s]) begin
        scale_possible = scale_possible | scale_slot_mask[s];
      end
    end
  end

  assign fill_banks = 8'(2'b11 << {fill_write_pair, 1'b0});
  assign fill_write_take = fill_write_valid && (fill_banks & (b_banks | a_possible | scale_possible)) == 8'd0;
  assign fill_write = fill_write_take ? fill_banks : 8'd0;

  // Bank requests, registered in each bank's wrapper. The four claims on a
  // bank are disjoint, so the address is an AND-OR.
  for (genvar k = 0; k < 8; k++) begin : g_bank_request
    logic [7:0] b_address;
    logic [7:0] a_address;

    assign b_address = (b_pointer[2:0] == 3'(k)) ? b_pointer[10:3] : b_second_row;
    assign a_address = a_pick_first[k] ? a_word0[10:3] : a_word1[10:3];
    assign bank_addr_next[8*k +: 8] = ({8{b_banks[k]}} & b_address)
                                    | ({8{a_banks[k]}} & a_address)
                                    | ({8{scale_banks[k]}} & scale_word[10:3])
                                    | ({8{fill_write[k]}} & fill_write_row);
  end

  assign bank_ce_next = b_read | a_banks | scale_banks | fill_write;
  assign bank_we_next = fill_write;

  // S1 issue fields
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_op <= eland_pkg::OP_IDLE;
      s1_a_load <= 4'd0;
      s1_scale_write <= 1'b0;
      s1_read_valid <= 1'b0;
    end else begin
      if (special_valid) begin
        s1_op <= special_op;
      end else if (mac_issue) begin
        s1_op <= eland_pkg::OP_MAC;
      end else if (read_issue) begin
        s1_op <= eland_pkg::OP_READ;
      end else begin
        s1_op <= eland_pkg::OP_IDLE;
      end
      s1_a_load <= a_fetch ? a_pick_onehot : 4'd0;
      s1_scale_write <= scale_fetch;
      s1_read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_target <= is_store ? 4'(1 << beat[8:7]) : 4'hF;
    s1_row <= is_store ? beat[6:4] : rp;
    s1_column <= is_store ? {beat[3:0], 1'b0} : cp;
    s1_clear <= !accumulate && kc == 7'd0;
    s1_a_format <= a_format;
    s1_b_format <= b_format;
    s1_sparse <= sparse;
    s1_a_select <= a_select;
    s1_b_bank <= b_pointer[2:0];
    s1_b_scale_set <= scale_set;
    s1_a_buffer <= a_buffer;
    s1_a_bank <= a_word0[2:0];
    s1_scale_write_set <= scale_fetch_set;
    s1_scale_write_group <= scale_pick;
    s1_scale_bank <= scale_word[2:0];
    s1_read_subcore <= beat[8:7];
    s1_read_tag <= tag;
    s1_read_last <= beat == 9'd511;
  end

  // command and loop position
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_IDLE;
    end else if (stop) begin
      mode <= MODE_IDLE;
    end else if (start) begin
      mode <= (load_opcode == eland_pkg::OPCODE_STORE) ? MODE_STORE : MODE_GEMM;
    end else if (gemm_last || store_last) begin
      mode <= MODE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    b_pointer <= b_pointer_next;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      opcode <= load_opcode;
      tag <= load_tag;
      signals <= load_signals;
      row_last <= load_row_last;
      column_last <= load_column_last;
      chunk_last <= load_chunk_last;
      a_format <= load_a_format;
      b_format <= load_b_format;
      sparse <= load_sparse;
      accumulate <= load_accumulate;
      kc <= load_kc;
      rp <= load_rp;
      cp <= load_cp;
      beat <= load_beat;
      b_chunk_pointer <= load_b_chunk_pointer;
      a_row_pointer <= load_a_row_pointer;
      scale_block_pointer <= load_scale_block_pointer;
      a_select <= load_a_select;
      scale_set <= load_scale_set;
    end else begin
      if (read_issue) begin
        beat <= beat + 9'd1;
      end
      if (mac_issue) begin
        if (!column_end) begin
          cp <= cp + 5'd1;
        end else begin
          cp <= 5'd0;
          a_select <= !a_select;
          a_row_pointer <= a_row_pointer + 11'd8;
          if (!row_end) begin
            rp <= rp + 3'd1;
          end else begin
            rp <= 3'd0;
            kc <= kc + 7'd1;
            b_chunk_pointer <= b_pointer + b_step;
            if (block_end) begin
              scale_set <= !scale_set;
              scale_block_pointer <= scale_block_pointer + {9'd0, group_last} + 11'd1;
            end
          end
        end
      end
    end
  end

  // fetchers
  logic sweep_end;
  logic block_issue_end;

  assign sweep_end = mac_issue && column_end;
  assign block_issue_end = sweep_end && row_end && block_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_count <= 2'd0;
      scale_count <= 2'd0;
      a_fetched <= 4'd0;
      scale_fetched <= 4'd0;
      a_fetch_done <= 1'b1;
      scale_fetch_done <= 1'b1;
    end else if (start) begin
      a_count <= 2'd0;
      scale_count <= 2'd0;
      a_fetched <= 4'd0;
      scale_fetched <= 4'd0;
      a_fetch_done <= 1'b0;
      scale_fetch_done <= 1'b0;
    end else begin
      a_count <= a_count + {1'b0, a_row_complete} - {1'b0, sweep_end};
      scale_count <= scale_count + {1'b0, scale_block_complete} - {1'b0, block_issue_end};
      if (a_row_complete) begin
        a_fetched <= 4'd0;
        a_fetch_done <= a_fetch_chunk == chunk_last && a_fetch_row == row_last;
      end else if (a_fetch) begin
        a_fetched <= a_fetched | a_pick_onehot;
      end
      if (scale_block_complete) begin
        scale_fetched <= 4'd0;
        scale_fetch_done <= scale_next_chunk > {1'b0, chunk_last};
      end else if (scale_fetch) begin
        scale_fetched <= scale_fetched | scale_pick_onehot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      a_buffer <= load_a_select;
      a_fetch_chunk <= load_kc;
      a_fetch_row <= load_rp;
      scale_fetch_set <= load_scale_set;
      scale_fetch_chunk <= {1'b0, load_kc & ~load_chunk_mask};
    end else begin
      if (a_row_complete) begin
        a_buffer <= !a_buffer;
        if (a_fetch_row == row_last) begin
          a_fetch_row <= 3'd0;
          a_fetch_chunk <= a_fetch_chunk + 7'd1;
        end else begin
          a_fetch_row <= a_fetch_row + 3'd1;
        end
      end
      if (scale_block_complete) begin
        scale_fetch_set <= !scale_fetch_set;
        scale_fetch_chunk <= scale_next_chunk;
      end
    end
  end

  // history, loop timer and credits
  logic [TIMER_WIDTH-1:0] loop_timer_next;

  always_comb begin
    if (mac_issue) begin
      loop_timer_next = TIMER_WIDTH'(eland_pkg::ACC_WRITE_LATENCY);
    end else if (loop_timer != '0) begin
      loop_timer_next = loop_timer - 1'b1;
    end else begin
      loop_timer_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], mac_issue};
    end
  end

  always_ff @(posedge clk) begin
    history_rp[0] <= rp;
    history_cp[0] <= cp;
    for (int k = 1; k < HISTORY; k++) begin
      history_rp[k] <= history_rp[k-1];
      history_cp[k] <= history_cp[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_timer <= '0;
      loop_empty <= 1'b1;
      credits <= CREDIT_WIDTH'(RESULT_CREDITS);
      stall <= 1'b0;
    end else begin
      loop_timer <= loop_timer_next;
      loop_empty <= loop_timer_next == '0;
      credits <= credits - CREDIT_WIDTH'(read_issue) + CREDIT_WIDTH'(credit_return);
      stall <= is_gemm && !stop && !operands_ready;
    end
  end

  assign running = mode != MODE_IDLE;

  // shape of the last GEMM, for back-to-back issue
  always_ff @(posedge clk) begin
    if (reset) begin
      last_was_gemm <= 1'b0;
    end else if (start) begin
      last_was_gemm <= load_opcode == eland_pkg::OPCODE_GEMM;
    end
  end

  assign last_shape = {row_last, column_last, sparse, a_format, b_format};

endmodule
