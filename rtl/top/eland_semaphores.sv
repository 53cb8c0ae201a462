// Sixteen 8-bit semaphores with the same-cycle order of register write, command wait, fill wait and signals
module eland_semaphores #(
  parameter int SIGNALS = 7
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [15:0]          write_select,
  input  logic [7:0]           write_value,

  input  logic                 wait0_enable,
  input  logic [3:0]           wait0_index,
  input  logic [7:0]           wait0_count,
  input  logic                 wait1_enable,
  input  logic [3:0]           wait1_index,
  input  logic [7:0]           wait1_count,
  output logic                 command_wait_met,
  input  logic                 command_take,

  input  logic                 fill_wait_valid,
  input  logic [3:0]           fill_wait_index,
  input  logic [7:0]           fill_wait_count,
  output logic                 fill_grant,

  input  logic [SIGNALS-1:0]   signal_valid,
  input  logic [4*SIGNALS-1:0] signal_index,

  output logic [127:0]         values,
  output logic                 overflow
);

  logic [7:0]  value [16];
  logic [15:0] blocked;
  logic [7:0]  command_count [16];
  for (genvar i = 0; i < 16; i++) begin : g_view
    assign blocked[i] = write_select[i];
    assign command_count[i] = ((wait0_enable && wait0_index == 4'(i)) ? wait0_count : 8'd0)
                            | ((wait1_enable && wait1_index == 4'(i)) ? wait1_count : 8'd0);
    assign values[8*i +: 8] = value[i];
  end

  // Waits are compared one cycle ahead. A result is used only if its
  // semaphore was neither written nor decreased in that cycle, because
  // signals can only raise a value, so the check stays true.
  logic [15:0] touched;
  logic        wait0_ahead;
  logic        wait1_ahead;
  logic        fill_alone_ahead;
  logic        fill_after_command_ahead;
  logic [7:0]  fill_value;
  logic [8:0]  fill_need_with_wait0;
  logic [8:0]  fill_need_with_wait1;
  logic        fill_meets_wait0;
  logic        fill_meets_wait1;

  // The fill's need with either command wait is summed beside the value
  // lookup rather than after it. A head with both waits on one semaphore is
  // malformed and never taken, so at most one of them applies.
  assign fill_value = value[fill_wait_index];
  assign fill_need_with_wait0 = {1'b0, fill_wait_count} + {1'b0, wait0_count};
  assign fill_need_with_wait1 = {1'b0, fill_wait_count} + {1'b0, wait1_count};
  assign fill_meets_wait0 = wait0_enable && wait0_index == fill_wait_index;
  assign fill_meets_wait1 = wait1_enable && wait1_index == fill_wait_index;

  always_ff @(posedge clk) begin
    wait0_ahead <= value[wait0_index] >= wait0_count;
    wait1_ahead <= value[wait1_index] >= wait1_count;
    fill_alone_ahead <= fill_value >= fill_wait_count;
    if (fill_meets_wait0) begin
      fill_after_command_ahead <= {1'b0, fill_value} >= fill_need_with_wait0;
    end else if (fill_meets_wait1) begin
      fill_after_command_ahead <= {1'b0, fill_value} >= fill_need_with_wait1;
    end else begin
      fill_after_command_ahead <= fill_value >= fill_wait_count;
    end
  end

  logic wait0_met;
  logic wait1_met;
  logic fill_check;

  assign wait0_met = !wait0_enable || (wait0_ahead && !touched[wait0_index] && !blocked[wait0_index]);
  assign wait1_met = !wait1_enable || (wait1_ahead && !touched[wait1_index] && !blocked[wait1_index]);
  assign command_wait_met = wait0_met && wait1_met;

  // the fill is checked against the value left by the command
  assign fill_check = command_take ? fill_after_command_ahead : fill_alone_ahead;
  assign fill_grant = fill_wait_valid && !touched[fill_wait_index] && !blocked[fill_wait_index] && fill_check;

  // The subtractions of a take or grant are registered and applied in the
  // next cycle, together with the signals counted in the cycle before. A
  // register write in that cycle replaces them. Waits on a semaphore with a
  // subtraction in flight are held by touched until the value shows it.
  logic [15:0] pending;
  logic [15:0] overflow_each;

  for (genvar i = 0; i < 16; i++) begin : g_update
    logic       command_here;
    logic       fill_here;
    logic [8:0] subtract_both;
    logic [8:0] subtract_next;
    logic [8:0] subtract;
    logic [2:0] counted;
    logic [2:0] increments;
    logic [9:0] result;

    assign command_here = command_take && command_count[i] != 8'd0;
    assign fill_here = fill_grant && fill_wait_index == 4'(i);
    assign subtract_both = {1'b0, command_count[i]} + {1'b0, fill_wait_count};

    always_comb begin
      case ({command_here, fill_here})
        2'b10: subtract_next = {1'b0, command_count[i]};
        2'b01: subtract_next = {1'b0, fill_wait_count};
        2'b11: subtract_next = subtract_both;
        default: subtract_next = 9'd0;
      endcase
    end

    always_comb begin
      counted = 3'd0;
      for (int s = 0; s < SIGNALS; s++) begin
        if (signal_valid[s] && signal_index[4*s +: 4] == 4'(i)) begin
          counted = counted + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        subtract <= 9'd0;
        increments <= 3'd0;
        pending[i] <= 1'b0;
      end else begin
        subtract <= subtract_next;
        increments <= counted;
        pending[i] <= command_here || fill_here;
      end
    end

    always_comb begin
      if (blocked[i]) begin
        result = {2'b00, write_value} + {7'd0, increments};
      end else begin
        result = {2'b00, value[i]} + {7'd0, increments} - {1'b0, subtract};
      end
    end

    assign overflow_each[i] = result > 10'd255;

    always_ff @(posedge clk) begin
      if (reset) begin
        value[i] <= 8'd0;
      end else if (overflow_each[i]) begin
        value[i] <= 8'd255;
      end else begin
        value[i] <= result[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        touched[i] <= 1'b1;
      end else begin
        touched[i] <= blocked[i] || command_here || fill_here || pending[i];
      end
    end
  end

  logic [15:0] overflow_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_seen <= 16'd0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_each;
      overflow <= |overflow_seen;
    end
  end

endmodule
