// Result unit: collects READ data from the partition that was read, queues the
// beats and drives res_* from an output register. A delay line follows each
// READ from the engine to the cycle its data appear on result_*, so the
// partitions' own valid bits are not needed. The engine sends a READ only
// with a credit for a FIFO word, and the credit comes back as soon as the
// word moves to the output register.
module eland_result_unit #(
  parameter int DEPTH = 10,
  parameter int READ_DELAY = 6
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          read_valid,
  input  logic [1:0]    read_subcore,
  input  logic [7:0]    read_tag,
  input  logic          read_last,

  input  logic [1023:0] result_data,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [255:0]  res_data,
  output logic [7:0]    res_tag,
  output logic          res_last,

  output logic          credit_return,
  output logic          store_done
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int WORD_WIDTH = 256 + 8 + 1;

  // READ delay line
  logic [3:0] delay_select [READ_DELAY];
  logic [8:0] delay_info [READ_DELAY];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < READ_DELAY; i++) begin
        delay_select[i] <= 4'd0;
      end
    end else begin
      delay_select[0] <= read_valid ? 4'(1 << read_subcore) : 4'd0;
      for (int i = 1; i < READ_DELAY; i++) begin
        delay_select[i] <= delay_select[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_info[0] <= {read_last, read_tag};
    for (int i = 1; i < READ_DELAY; i++) begin
      delay_info[i] <= delay_info[i-1];
    end
  end

  // collector
  logic [3:0]            arriving;
  logic [255:0]          arriving_data;
  logic                  collected;
  logic [WORD_WIDTH-1:0] collected_word;

  assign arriving = delay_select[READ_DELAY-1];

  always_comb begin
    arriving_data = 256'd0;
    for (int s = 0; s < 4; s++) begin
      arriving_data = arriving_data | ({256{arriving[s]}} & result_data[256*s +: 256]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      collected <= 1'b0;
    end else begin
      collected <= |arriving;
    end
  end

  eland_hold_register #(
    .WIDTH (WORD_WIDTH)
  ) u_collector (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (|arriving),
    .d       ({delay_info[READ_DELAY-1], arriving_data}),
    .q       (collected_word)
  );

  // beat FIFO
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [WORD_WIDTH-1:0]    word [DEPTH];
  logic                     load_output;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    eland_hold_register #(
      .WIDTH (WORD_WIDTH)
    ) u_word (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (collected && write_pointer == POINTER_WIDTH'(i)),
      .d       (collected_word),
      .q       (word[i])
    );
  end

  assign load_output = count != '0 && (!res_valid || res_ready);
  assign credit_return = load_output;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (collected) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load_output) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(collected) - COUNT_WIDTH'(load_output);
    end
  end

  // output register
  eland_hold_register #(
    .WIDTH (WORD_WIDTH - 1)
  ) u_output (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (load_output),
    .d       (word[read_pointer][WORD_WIDTH-2:0]),
    .q       ({res_tag, res_data})
  );

  // res_last is reset with res_valid, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      store_done <= 1'b0;
    end else begin
      if (load_output) begin
        res_valid <= 1'b1;
        res_last <= word[read_pointer][WORD_WIDTH-1];
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
      store_done <= res_valid && res_ready && res_last;
    end
  end

endmodule
