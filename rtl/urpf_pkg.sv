// Shared constants of the uRPF block
package urpf_pkg;

  // Each module uses only some of these
  /* verilator lint_off UNUSEDPARAM */

  // Response latency, acceptance cycle to response cycle
  localparam int LATENCY = 24;

  // Block shape
  localparam int PIPES = 4;
  localparam int LANES = 2;

  // Request fields
  localparam int ADDR_WIDTH = 32;
  localparam int PORT_WIDTH = 6;
  localparam int MODE_WIDTH = 2;
  localparam int TAG_WIDTH = 8;
  localparam int PIPE_WIDTH = 2;

  // Lookup modes
  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_LOOSE = 2'd1;
  localparam logic [1:0] MODE_STRICT = 2'd2;
  localparam logic [1:0] MODE_RESERVED = 2'd3;

  // Reserved cycle
  localparam int SLOT_WIDTH = 5;
  localparam logic [4:0] RESERVED_SLOT = 5'd31;

  // Table targets
  localparam int TARGET_WIDTH = 3;
  localparam logic [2:0] TARGET_ROOT = 3'd0;
  localparam logic [2:0] TARGET_L1 = 3'd1;
  localparam logic [2:0] TARGET_L2 = 3'd2;
  localparam logic [2:0] TARGET_L3 = 3'd3;
  localparam logic [2:0] TARGET_L4 = 3'd4;
  localparam logic [2:0] TARGET_RESULT = 3'd5;
  localparam logic [2:0] TARGET_BITMAP = 3'd6;
  localparam logic [2:0] TARGET_BAD = 3'd7;

  // Table commands
  localparam int OP_WIDTH = 2;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  // Table indices and data
  localparam int TABLE_INDEX_WIDTH = 11;
  localparam int WDATA_WIDTH = 128;
  localparam int ROOT_DEPTH = 2048;
  localparam int NODE_DEPTH = 256;
  localparam int RESULT_DEPTH = 256;
  localparam int BITMAP_DEPTH = 128;
  localparam int ROOT_WIDTH = 39;
  localparam int NODE_WIDTH = 128;
  localparam int RESULT_WIDTH = 64;
  localparam int BITMAP_WIDTH = 64;

  // Walk fields
  localparam int ROOT_INDEX_WIDTH = 11;
  localparam int NODE_PTR_WIDTH = 8;
  localparam int LEAF_INDEX_WIDTH = 11;
  localparam int BITMAP_INDEX_WIDTH = 7;
  localparam int STRIDE = 5;
  localparam int L4_STRIDE = 6;

  /* verilator lint_on UNUSEDPARAM */

endpackage
