// Accumulator loop of one dot-product unit around its own accumulator SRAM.
// An update reads its word in the cycle the unit rounds the product, adds the new value into one
// half in the FP32 adder and writes that half back with a mask. The SRAM samples the write five
// edges after the read, so a read six cycles after the first one sees the new value. The read
// and write ports are shared with READ, drain and reload, which never overlap updates.
module eland_accumulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic [6:0]  request_address,
  input  logic        request_half,
  input  logic        request_clear,
  input  logic        value_valid,
  input  logic [31:0] value,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // update pipeline, stage 1 is the cycle after the SRAM read
  logic [5:1]      stage_valid;
  logic [5:1][6:0] stage_address;
  logic [5:1]      stage_half;
  logic            stage1_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_address <= {stage_address[4:1], request_address};
    stage_half <= {stage_half[4:1], request_half};
    stage1_clear <= request_clear;
  end

  // SRAM ports
  logic        ram_read_enable;
  logic [6:0]  ram_read_address;
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;
  logic [31:0] sum;
  logic        update_half;

  assign update_half = stage_half[5];

  // A clearing update skips the read and adds -0, which returns the new value unchanged.
  assign ram_read_enable = (request_valid & ~request_clear) | read_enable;
  assign ram_read_address = request_valid ? request_address : read_address;

  // reload writes whole words
  assign ram_write_enable = write_enable | stage_valid[5];
  assign ram_write_address = write_enable ? write_address : stage_address[5];
  assign ram_write_data = write_enable ? write_data : {sum, sum};
  assign ram_write_mask = write_enable ? '1 : {{32{update_half}}, {32{~update_half}}};

  acc_ram u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (read_data),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .write_mask    (ram_write_mask)
  );

  // FP32 add
  logic [31:0] old_value;

  assign old_value = stage1_clear ? 32'h8000_0000
                   : stage_half[1] ? read_data[63:32] : read_data[31:0];

  eland_fp32_adder u_adder (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_valid[4:1]),
    .x            (value),
    .y            (old_value),
    .sum          (sum)
  );

  // loop spacing rules, kept by the top
`ifndef SYNTHESIS
  // Flops start at random in gate-level runs, so the checks wait for the
  // first reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (value_valid == stage_valid[1])
        else $error("accumulator: product and update pipeline out of step");
      assert (!(request_valid && read_enable))
        else $error("accumulator read port: update and READ or drain in one cycle");
      assert (!(stage_valid[5] && write_enable))
        else $error("accumulator write port: update and reload in one cycle");
      assert (!(ram_read_enable && ram_write_enable && ram_read_address == ram_write_address))
        else $error("accumulator word %0d read in the cycle it is written", ram_read_address);
      for (int stage = 1; stage <= 5; stage++) begin
        assert (!(request_valid && stage_valid[stage] && stage_address[stage] == request_address
                  && stage_half[stage] == request_half))
          else $error("accumulator value %0d.%0d updated again within 6 cycles", request_address,
                      request_half);
      end
    end
  end
`endif

endmodule
