// Packs each bank's selected lanes onto the reduction tree inputs.
module atu_compact
  import atu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // captured pass
  input  logic                          pass_valid,
  input  logic                          pass_phase,
  input  logic [3:0]                    pass_op,
  input  logic                          pass_return,
  input  logic [LANES*INDEX_BITS-1:0]   pass_index,
  input  logic [LANES*32-1:0]           pass_operand,
  input  logic [LANES*32-1:0]           pass_compare,
  input  logic [2*LANES-1:0]            pass_select,

  // tree inputs
  output logic                          compact_valid,
  output logic                          compact_phase,
  output logic [3:0]                    compact_op,
  output logic                          compact_return,
  output logic [TREE_INPUTS*32-1:0]     tree_value,
  output logic [TREE_INPUTS-1:0]        tree_occupied,
  output logic [TREE_INPUTS-1:0]        tree_bank,       // bank of the lane on each input
  output logic                          lower_bank,      // bank whose group starts at input 0

  // per-bank side information
  output logic [1:0]                    bank_valid,
  output logic [2*INDEX_BITS-1:0]       bank_index,
  output logic [63:0]                   bank_compare,
  output logic [7:0]                    bank_lane
);

  localparam int RANK_BITS = (TREE_INPUTS <= 2) ? 1 : 2;   // width of an input number

  // SELECTED LANES
  logic [LANES-1:0] select [2];
  logic [1:0]       any_lane;
  logic [1:0]       two_lanes;
  logic             swap_groups;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      select[bank] = pass_select[bank * LANES +: LANES] & {LANES{pass_valid}};
    end
  end

  atu_at_least_two u_count_bank_0 (
    .value        (select[0]),
    .at_least_one (any_lane[0]),
    .at_least_two (two_lanes[0])
  );

  atu_at_least_two u_count_bank_1 (
    .value        (select[1]),
    .at_least_one (any_lane[1]),
    .at_least_two (two_lanes[1])
  );

  // Bank 1 takes the low inputs only when its group is strictly larger.
  // Both groups together hold at most four lanes, so it is enough to know
  // whether each holds one lane or two.
  assign swap_groups = any_lane[1] & (~any_lane[0] | (~two_lanes[0] & two_lanes[1]));

  // RANKS
  // Ranks are only as wide as an input number. The pass rules keep each
  // group within the tree, so no rank of a selected lane overflows.
  logic [RANK_BITS-1:0] below [2][LANES];
  logic [RANK_BITS-1:0] above [2][LANES];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      below[bank][0] = '0;
      for (int lane = 1; lane < LANES; lane++) begin
        below[bank][lane] = below[bank][lane - 1] + RANK_BITS'(select[bank][lane - 1]);
      end
      above[bank][LANES - 1] = '0;
      for (int lane = LANES - 2; lane >= 0; lane--) begin
        above[bank][lane] = above[bank][lane + 1] + RANK_BITS'(select[bank][lane + 1]);
      end
    end
  end

  // tree input of each lane
  // The low group counts up from input 0. The high group counts down from
  // the top input, which puts it on the top inputs in lane order.
  logic [RANK_BITS-1:0]   position [2][LANES];
  logic [TREE_INPUTS-1:0] pick [LANES];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (swap_groups == (bank == 1)) begin
          position[bank][lane] = below[bank][lane];
        end else begin
          position[bank][lane] = RANK_BITS'(TREE_INPUTS - 1) - above[bank][lane];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int input_number = 0; input_number < TREE_INPUTS; input_number++) begin
        pick[lane][input_number] = (select[0][lane] && position[0][lane] == RANK_BITS'(input_number))
                                 || (select[1][lane] && position[1][lane] == RANK_BITS'(input_number));
      end
    end
  end

  // TREE INPUTS
  // Unused inputs are zero, so lanes outside the pass do not toggle the tree.
  logic [TREE_INPUTS*32-1:0] value;
  logic [TREE_INPUTS-1:0]    occupied;
  logic [TREE_INPUTS-1:0]    in_bank_1;

  always_comb begin
    value = '0;
    occupied = '0;
    in_bank_1 = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int input_number = 0; input_number < TREE_INPUTS; input_number++) begin
        if (pick[lane][input_number]) begin
          value[input_number * 32 +: 32] = value[input_number * 32 +: 32] | pass_operand[lane * 32 +: 32];
          occupied[input_number] = 1'b1;
          in_bank_1[input_number] = in_bank_1[input_number] | select[1][lane];
        end
      end
    end
  end

  // FIRST LANE OF EACH BANK
  // Every lane of a bank carries the same index, so the first lane's index is
  // the bank's. The compare value is only needed for compare-and-swap and is
  // kept at zero otherwise.
  logic [LANES-1:0]      first [2];
  logic [INDEX_BITS-1:0] first_index [2];
  logic [31:0]           first_compare [2];
  logic [3:0]            first_lane [2];
  logic                  swap_op;

  assign swap_op = pass_op == OP_CAS;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      first[bank] = select[bank] & ~(select[bank] - LANES'(1));
      first_index[bank] = '0;
      first_compare[bank] = '0;
      first_lane[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (first[bank][lane]) begin
          first_index[bank] = first_index[bank] | pass_index[lane * INDEX_BITS +: INDEX_BITS];
          first_lane[bank] = first_lane[bank] | 4'(lane);
          if (swap_op) begin
            first_compare[bank] = first_compare[bank] | pass_compare[lane * 32 +: 32];
          end
        end
      end
    end
  end

  // REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_valid <= 1'b0;
      tree_occupied <= '0;
      bank_valid <= '0;
    end else begin
      compact_valid <= pass_valid;
      tree_occupied <= occupied;
      bank_valid <= any_lane;
    end
  end

  always_ff @(posedge clk) begin
    compact_phase <= pass_phase;
    compact_op <= pass_op;
    compact_return <= pass_return;
    tree_value <= value;
    tree_bank <= in_bank_1;
    lower_bank <= swap_groups;
    bank_index <= {first_index[1], first_index[0]};
    bank_compare <= {first_compare[1], first_compare[0]};
    bank_lane <= {first_lane[1], first_lane[0]};
  end

endmodule
