// Shared sizes and field positions of Lautaret-ZLS
package zls_pkg;

  // Partition queue
  localparam int QUEUE_DEPTH = 13;

  // Dispatch operation kinds
  localparam logic [1:0] KIND_QUAD = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;
  localparam logic [1:0] KIND_RESOLVE = 2'd3;

  // Dispatch operation fields
  localparam int OP_WIDTH = 261;
  localparam int OP_KIND = 0;
  localparam int OP_PART = 2;
  localparam int OP_SLOT = 4;
  localparam int OP_QUAD = 6;
  localparam int OP_COVERAGE = 14;
  localparam int OP_DATA = 18;
  localparam int OP_SREF = 146;
  localparam int OP_DEPTH_FUNC = 178;
  localparam int OP_DEPTH_TEST = 181;
  localparam int OP_DEPTH_WRITE = 182;
  localparam int OP_BOUNDS_TEST = 183;
  localparam int OP_STENCIL_TEST = 184;
  localparam int OP_BOUNDS_MIN = 185;
  localparam int OP_BOUNDS_MAX = 209;
  localparam int OP_STENCIL_FUNC = 233;
  localparam int OP_FAIL_OP = 236;
  localparam int OP_ZFAIL_OP = 239;
  localparam int OP_ZPASS_OP = 242;
  localparam int OP_COMPARE_MASK = 245;
  localparam int OP_WRITE_MASK = 253;

  // Return lanes
  localparam int INV_WIDTH = 14;
  localparam int RES_WIDTH = 128;

  // Tile commands
  localparam logic [2:0] CMD_CLEAR = 3'd1;
  localparam logic [2:0] CMD_RESTORE = 3'd2;
  localparam logic [2:0] CMD_RESOLVE = 3'd3;
  localparam logic [2:0] CMD_DISCARD = 3'd4;

endpackage
