// Command queue: eight entries, with the head decoded into its own register
// one cycle after it reaches the front. Only bits [101:0] are stored, together
// with one bit that records whether any reserved bit was set. While the
// controller discards, every command is taken and dropped.
module eland_command_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  input  logic         discarding,
  input  logic         discarding_next,
  input  logic         flush,
  input  logic         pop,

  output logic         accepted,
  output logic [3:0]   count,
  output logic         head_valid,
  output logic [101:0] head_command,
  output logic         head_malformed
);

  localparam int DEPTH = 8;

  logic         store;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [102:0] entry [DEPTH];
  logic [3:0]   count_next;

  assign accepted = cmd_valid && cmd_ready;
  assign store = accepted && !discarding && !flush;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    eland_hold_register #(
      .WIDTH (103)
    ) u_entry (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (store && write_pointer == 3'(i)),
      .d       ({|cmd_data[127:102], cmd_data[101:0]}),
      .q       (entry[i])
    );
  end

  assign count_next = flush ? 4'd0 : count + {3'd0, store} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      cmd_ready <= 1'b0;
    end else begin
      count <= count_next;
      cmd_ready <= discarding_next || count_next != 4'(DEPTH);
      if (flush) begin
        read_pointer <= write_pointer;
      end else begin
        if (store) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 3'd1;
        end
      end
    end
  end

  // head decode
  logic [102:0] next_head;
  logic [3:0]   opcode;
  logic [1:0]   a_format;
  logic [1:0]   b_format;
  logic         bad_opcode;
  logic         bad_waits;
  logic         bad_formats;

  assign next_head = entry[read_pointer];
  assign opcode = next_head[3:0];
  assign a_format = next_head[97:96];
  assign b_format = next_head[99:98];
  assign bad_opcode = opcode > eland_pkg::OPCODE_STORE;
  assign bad_waits = next_head[12] && next_head[25] && next_head[16:13] == next_head[29:26];
  assign bad_formats = opcode == eland_pkg::OPCODE_GEMM
                     && (a_format == 2'd3 || b_format == 2'd3
                         || (a_format == eland_pkg::FORMAT_E2M1) != (b_format == eland_pkg::FORMAT_E2M1));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (flush || pop) begin
      head_valid <= 1'b0;
    end else if (count != 4'd0) begin
      head_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid) begin
      head_command <= next_head[101:0];
      head_malformed <= next_head[102] || bad_opcode || bad_waits || bad_formats;
    end
  end

endmodule
