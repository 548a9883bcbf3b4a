// Lane compaction and segmented reduction of one pass, with its side information delay-matched.
module atu_reduce
  import atu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // captured pass
  input  logic                        pass_valid,
  input  logic                        pass_phase,
  input  logic [3:0]                  pass_op,
  input  logic                        pass_return,
  input  logic [LANES*INDEX_BITS-1:0] pass_index,
  input  logic [LANES*32-1:0]         pass_operand,
  input  logic [LANES*32-1:0]         pass_compare,
  input  logic [2*LANES-1:0]          pass_select,

  // reduced pass, TREE_STAGES + 1 cycles later
  output logic                        out_valid,
  output logic                        out_phase,
  output logic [3:0]                  out_op,
  output logic                        out_return,
  output logic [1:0]                  bank_valid,
  output logic [2*INDEX_BITS-1:0]     bank_index,
  output logic [63:0]                 bank_value,
  output logic [63:0]                 bank_compare,
  output logic [7:0]                  bank_lane
);

  // COMPACTION
  logic                      compact_valid;
  logic                      compact_phase;
  logic [3:0]                compact_op;
  logic                      compact_return;
  logic [TREE_INPUTS*32-1:0] tree_value;
  logic [TREE_INPUTS-1:0]    tree_occupied;
  logic [TREE_INPUTS-1:0]    tree_bank;
  logic                      lower_bank;
  logic [1:0]                compact_bank_valid;
  logic [2*INDEX_BITS-1:0]   compact_bank_index;
  logic [63:0]               compact_bank_compare;
  logic [7:0]                compact_bank_lane;

  atu_compact u_compact (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_valid     (pass_valid),
    .pass_phase     (pass_phase),
    .pass_op        (pass_op),
    .pass_return    (pass_return),
    .pass_index     (pass_index),
    .pass_operand   (pass_operand),
    .pass_compare   (pass_compare),
    .pass_select    (pass_select),
    .compact_valid  (compact_valid),
    .compact_phase  (compact_phase),
    .compact_op     (compact_op),
    .compact_return (compact_return),
    .tree_value     (tree_value),
    .tree_occupied  (tree_occupied),
    .tree_bank      (tree_bank),
    .lower_bank     (lower_bank),
    .bank_valid     (compact_bank_valid),
    .bank_index     (compact_bank_index),
    .bank_compare   (compact_bank_compare),
    .bank_lane      (compact_bank_lane)
  );

  // TREE
  atu_tree u_tree (
    .clk        (clk),
    .op         (compact_op),
    .value      (tree_value),
    .occupied   (tree_occupied),
    .bank       (tree_bank),
    .lower_bank (lower_bank),
    .bank_value (bank_value)
  );

  // SIDE INFORMATION DELAY
  logic                    valid_delay [TREE_STAGES];
  logic [1:0]              bank_valid_delay [TREE_STAGES];
  logic                    phase_delay [TREE_STAGES];
  logic [3:0]              op_delay [TREE_STAGES];
  logic                    return_delay [TREE_STAGES];
  logic [2*INDEX_BITS-1:0] index_delay [TREE_STAGES];
  logic [63:0]             compare_delay [TREE_STAGES];
  logic [7:0]              lane_delay [TREE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TREE_STAGES; stage++) begin
        valid_delay[stage] <= 1'b0;
        bank_valid_delay[stage] <= '0;
      end
    end else begin
      valid_delay[0] <= compact_valid;
      bank_valid_delay[0] <= compact_bank_valid;
      for (int stage = 1; stage < TREE_STAGES; stage++) begin
        valid_delay[stage] <= valid_delay[stage - 1];
        bank_valid_delay[stage] <= bank_valid_delay[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    phase_delay[0] <= compact_phase;
    op_delay[0] <= compact_op;
    return_delay[0] <= compact_return;
    index_delay[0] <= compact_bank_index;
    compare_delay[0] <= compact_bank_compare;
    lane_delay[0] <= compact_bank_lane;
    for (int stage = 1; stage < TREE_STAGES; stage++) begin
      phase_delay[stage] <= phase_delay[stage - 1];
      op_delay[stage] <= op_delay[stage - 1];
      return_delay[stage] <= return_delay[stage - 1];
      index_delay[stage] <= index_delay[stage - 1];
      compare_delay[stage] <= compare_delay[stage - 1];
      lane_delay[stage] <= lane_delay[stage - 1];
    end
  end

  assign out_valid = valid_delay[TREE_STAGES - 1];
  assign bank_valid = bank_valid_delay[TREE_STAGES - 1];
  assign out_phase = phase_delay[TREE_STAGES - 1];
  assign out_op = op_delay[TREE_STAGES - 1];
  assign out_return = return_delay[TREE_STAGES - 1];
  assign bank_index = index_delay[TREE_STAGES - 1];
  assign bank_compare = compare_delay[TREE_STAGES - 1];
  assign bank_lane = lane_delay[TREE_STAGES - 1];

endmodule
