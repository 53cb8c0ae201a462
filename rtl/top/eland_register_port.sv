// Register port: carries a four-phase request from reg_clk into the core
// domain and its acknowledge back. The reg side captures the address, direction
// and write data when the request starts and holds them until the acknowledge
// has fallen, so the core can sample them after its synchronized request rises.
// Read data wait in a core register that reg_clk samples after the
// synchronized acknowledge.
module eland_register_port (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // no register takes more than eight bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [7:0]  access_wdata,
  input  logic [31:0] access_rdata
);

  localparam logic [2:0] REG_SETTLE = 3'd0;
  localparam logic [2:0] REG_IDLE = 3'd1;
  localparam logic [2:0] REG_REQUEST = 3'd2;
  localparam logic [2:0] REG_ACKED = 3'd3;
  localparam logic [2:0] REG_RELEASE = 3'd4;

  // reg_clk side
  logic [2:0]  reg_state;
  logic [1:0]  settle_count;
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [7:0]  request_wdata;
  logic        ack_sync;

  // core side
  logic        request_sync;
  logic        request_seen;
  logic        core_ack;
  logic [31:0] core_rdata;

  eland_sync u_ack_sync (
    .clk   (reg_clk),
    .reset (reg_reset),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // After a reset of this side alone the core may still hold the acknowledge
  // of an abandoned request. We wait a few cycles for it to show through the
  // synchronizer and then for it to fall before starting a new request.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_state <= REG_SETTLE;
      settle_count <= 2'd3;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (reg_state)
        REG_SETTLE: begin
          if (settle_count != 2'd0) begin
            settle_count <= settle_count - 2'd1;
          end else if (!ack_sync) begin
            reg_state <= REG_IDLE;
          end
        end
        REG_IDLE: begin
          if (reg_req) begin
            request <= 1'b1;
            reg_state <= REG_REQUEST;
          end
        end
        REG_REQUEST: begin
          if (ack_sync) begin
            reg_ack <= 1'b1;
            reg_state <= REG_ACKED;
          end
        end
        REG_ACKED: begin
          if (!reg_req) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_state <= REG_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  // request fields, held from the start of a request to the end of the handshake
  always_ff @(posedge reg_clk) begin
    if (reg_state == REG_IDLE && reg_req) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_state == REG_REQUEST && ack_sync) begin
      reg_rdata <= core_rdata;
    end
  end

  // core-domain handshake
  // A core reset leaves the request synchronizer and an acknowledge that has
  // been given alone. The register side may already be sampling that
  // acknowledge, so the read data must stay put and the request must not be
  // served a second time. A request not yet acknowledged is served after the
  // reset.
  eland_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      core_ack <= 1'b0;
    end else if (core_reset) begin
      request_seen <= core_ack;
      access_valid <= 1'b0;
    end else begin
      request_seen <= 1'b1;
      access_valid <= !request_seen;
      if (access_valid) begin
        core_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync && !request_seen) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && !core_reset) begin
      core_rdata <= access_rdata;
    end
  end

  // read data crossing
`ifndef SYNTHESIS
  // reg_rdata is loaded on the reg_clk edge that raises reg_ack, and the
  // waived crossing relies on core_rdata being held then. We check one edge
  // later that core_rdata was the same at that edge as at the edge before.
  logic        reg_ack_before;
  logic [31:0] core_rdata_taken;
  logic [31:0] core_rdata_before;

  always @(posedge reg_clk) begin : read_data_held
    if (!reg_reset && reg_ack && !reg_ack_before) begin
      assert (core_rdata_taken == core_rdata_before)
        else $error("register port: reg_rdata taken from core_rdata %08h, which was %08h a reg_clk cycle before",
                    core_rdata_taken, core_rdata_before);
    end
    reg_ack_before <= reg_ack;
    core_rdata_taken <= core_rdata;
    core_rdata_before <= core_rdata_taken;
  end
`endif

endmodule
