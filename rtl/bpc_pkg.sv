// Shared constants
package bpc_pkg;

  // dispatch bus word kinds
  localparam logic [1:0] KIND_COEF = 2'd0;
  localparam logic [1:0] KIND_NODE = 2'd1;
  localparam logic [1:0] KIND_LOADED = 2'd2;

  // configuration reset values
  localparam logic [3:0] PLANES_RESET = 4'd12;
  localparam logic [15:0] BUDGET_RESET = 16'd2400;

  // segment header
  localparam int HEADER_BYTES = 12;
  localparam logic [7:0] SYNC_0 = 8'h1A;
  localparam logic [7:0] SYNC_1 = 8'hCF;

  // octree
  localparam int NODES = 73;
  localparam int NODE_WORDS = 10;
  localparam int STACK_DEPTH = 22;

  // lane block time bound, in clk cycles
  localparam int BLOCK_CYCLES_MAX = 15000;

endpackage
