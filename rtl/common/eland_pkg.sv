// Shared sizes, codes and partition latencies
package eland_pkg;

  // dot-product length of this build, the default of both levels
  localparam int DOT_LENGTH_BUILD = 4;

  // issue operations
  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_MAC = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_DRAIN = 3'd3;
  localparam logic [2:0] OP_RELOAD = 3'd4;
  localparam logic [2:0] OP_ABORT = 3'd5;

  // element formats
  localparam logic [1:0] FORMAT_E4M3 = 2'd0;
  localparam logic [1:0] FORMAT_E5M2 = 2'd1;
  localparam logic [1:0] FORMAT_E2M1 = 2'd2;

  // command opcodes
  localparam logic [3:0] OPCODE_SYNC = 4'd0;
  localparam logic [3:0] OPCODE_GEMM = 4'd1;
  localparam logic [3:0] OPCODE_STORE = 4'd2;

  // partition latencies at its pins, set by the sub-core pipeline
  localparam int ACC_WRITE_LATENCY = 11;
  localparam int READ_LATENCY = 3;

  localparam int SCAN_CHAINS_SUBCORE = 8;
  localparam int SCAN_CHAINS_TOP = 8;

endpackage
