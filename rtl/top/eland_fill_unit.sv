// Fill unit: takes beats from the fill port into a four-beat buffer and writes
// them into the staging banks when the engine leaves their two banks free.
// fill_ready is registered, so it is computed one cycle ahead and counts a
// beat in the buffer until the cycle after it is written. A first beat that
// waits on a semaphore is checked once it has been captured for two cycles.
// The count is subtracted when the wait is granted, and the beat is taken in
// the next cycle.
module eland_fill_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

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

  output logic         wait_valid,
  output logic [3:0]   wait_index,
  output logic [7:0]   wait_count,
  input  logic         wait_grant,

  output logic         write_valid,
  output logic [1:0]   write_pair,
  output logic [7:0]   write_row,
  input  logic         write_take,
  output logic [255:0] write_data,

  output logic         signal_valid,
  output logic [3:0]   signal_index
);

  localparam int DEPTH = 4;
  localparam int ENTRY_WIDTH = 256 + 10 + 1 + 4;

  logic                   take;
  logic                   expect_first;
  logic                   granted;
  logic                   check_valid;
  logic [2:0]             count;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [ENTRY_WIDTH-1:0] entry_d;
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [14:0]            head;

  assign take = fill_valid && fill_ready;

  // buffer entries
  assign entry_d = {fill_signal_semaphore, fill_last && fill_signal_valid, fill_addr, fill_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    eland_hold_register #(
      .WIDTH (ENTRY_WIDTH)
    ) u_entry (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (take && write_pointer == 2'(i)),
      .d       (entry_d),
      .q       (entry[i])
    );
  end

  assign head = entry[read_pointer][ENTRY_WIDTH-1:256];
  assign write_valid = count != 3'd0;
  assign write_pair = head[1:0];
  assign write_row = head[9:2];

  // First-beat wait check on the captured beat. The semaphores compare one
  // cycle ahead, so the beat is checked once it has been captured twice.
  logic check_settled;

  assign wait_valid = check_valid && check_settled && !granted;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_settled <= 1'b0;
    end else begin
      check_valid <= fill_valid && expect_first && fill_wait_valid && !granted && !take;
      check_settled <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_index <= fill_wait_semaphore;
    wait_count <= fill_wait_count;
  end

  // transfer state and registered ready
  logic       granted_next;
  logic       space_next;
  logic       pass_next;

  assign granted_next = !take && (granted || (wait_valid && wait_grant));
  assign space_next = (count + {2'b00, take}) < 3'(DEPTH);

  always_comb begin
    if (take) begin
      pass_next = !fill_last;
    end else if (expect_first) begin
      pass_next = granted_next || (fill_valid && !fill_wait_valid);
    end else begin
      pass_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
      granted <= 1'b0;
      fill_ready <= 1'b0;
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (take) begin
        expect_first <= fill_last;
        write_pointer <= write_pointer + 2'd1;
      end
      granted <= granted_next;
      fill_ready <= space_next && pass_next;
      count <= count + {2'b00, take} - {2'b00, write_take};
      if (write_take) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // The bank's input register takes the write data from the head entry in
  // the cycle the engine takes the beat.
  assign write_data = entry[read_pointer][255:0];

  // signal once the beat is in the banks
  logic       signal_pending;
  logic [3:0] signal_pending_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      signal_pending <= 1'b0;
      signal_valid <= 1'b0;
    end else begin
      signal_pending <= write_take && head[10];
      signal_valid <= signal_pending;
    end
  end

  always_ff @(posedge clk) begin
    signal_pending_index <= head[14:11];
    signal_index <= signal_pending_index;
  end

endmodule
