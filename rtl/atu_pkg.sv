// Shared sizes, op codes and pipeline depths of the atomic unit.
package atu_pkg;

  // SIZES
  localparam int LANES = 16;
  localparam int PARTITIONS = 8;
  localparam int BANKS = 16;
  localparam int INDEX_BITS = 10;
  localparam int ROW_BITS = 8;
  localparam int TAG_BITS = 8;
  localparam int PADDR_BITS = 12;

  // REDUCTION TREE
  // TREE_INPUTS is the sizing parameter; 2 to 4 keep compare-and-swap within its latency.
  localparam int TREE_INPUTS = 2;
  localparam int TREE_LEVELS = (TREE_INPUTS <= 2) ? 1 : 2;
  localparam int TREE_STAGES = 2 * TREE_LEVELS;

  // PIPELINE DEPTHS
  // From the issue register edge to the partition result register, and to the ret_ register.
  localparam int RESULT_DELAY = 4 + TREE_STAGES;
  localparam int RETURN_DELAY = 5 + TREE_STAGES;

  // OP CODES
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SMIN = 4'd1;
  localparam logic [3:0] OP_SMAX = 4'd2;
  localparam logic [3:0] OP_UMIN = 4'd3;
  localparam logic [3:0] OP_UMAX = 4'd4;
  localparam logic [3:0] OP_AND = 4'd5;
  localparam logic [3:0] OP_OR = 4'd6;
  localparam logic [3:0] OP_XOR = 4'd7;
  localparam logic [3:0] OP_XCHG = 4'd8;
  localparam logic [3:0] OP_FADD = 4'd9;
  localparam logic [3:0] OP_FMIN = 4'd10;
  localparam logic [3:0] OP_FMAX = 4'd11;
  localparam logic [3:0] OP_CAS = 4'd12;
  localparam logic [3:0] OP_LOAD = 4'd13;

  localparam logic [31:0] FP_CANONICAL_NAN = 32'h7FC0_0000;

endpackage
