// Segmented reduction of the two banks' groups on the tree inputs.
module atu_tree
  import atu_pkg::*;
(
  input  logic                      clk,
  input  logic [3:0]                op,
  input  logic [TREE_INPUTS*32-1:0] value,
  input  logic [TREE_INPUTS-1:0]    occupied,
  input  logic [TREE_INPUTS-1:0]    bank,
  input  logic                      lower_bank,   // bank whose group starts at input 0
  output logic [63:0]               bank_value     // TREE_STAGES cycles after the inputs
);

  // A node that does not combine is given a load, which returns its first
  // operand, so the node itself forms the pass-through.

  logic mergeable;

  always_comb begin
    case (op)
      OP_ADD, OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX, OP_AND, OP_OR, OP_XOR: mergeable = 1'b1;
      OP_FADD, OP_FMIN, OP_FMAX: mergeable = 1'b1;
      default: mergeable = 1'b0;
    endcase
  end

  // LEVEL 1, INPUTS 0 AND 1
  logic        low_pair;
  logic [31:0] low_pair_result;

  assign low_pair = occupied[0] & occupied[1] & (bank[0] == bank[1]) & mergeable;

  atu_op_unit u_low_pair (
    .clk     (clk),
    .op      (low_pair ? op : OP_LOAD),
    .a       (value[31:0]),
    .b       (value[63:32]),
    .compare (32'd0),
    .result  (low_pair_result)
  );

  // The high group's result stays on its own register chain, and the two
  // groups are put in bank order at the output register.
  logic [31:0] lower_result;
  logic [31:0] upper_result;
  logic        lower_bank_last;

  if (TREE_INPUTS == 2) begin : g_two

    // ONE LEVEL
    logic [31:0] upper_q;
    logic        lower_bank_q;

    always_ff @(posedge clk) begin
      upper_q <= value[63:32];
      lower_bank_q <= lower_bank;
    end

    assign lower_result = low_pair_result;
    assign upper_result = upper_q;
    assign lower_bank_last = lower_bank_q;

  end else begin : g_deep

    // TWO LEVELS
    // Level 2 adds input 2 or the sum of inputs 2 and 3 to the low pair when
    // they belong to the low group.
    logic        join_groups;
    logic [31:0] right_result;
    logic [3:0]  op_q;
    logic        join_groups_q;
    logic        lower_bank_q;
    logic [3:0]  op_level_2;
    logic        join_groups_level_2;
    logic        lower_bank_level_2;
    logic [31:0] left_level_2;
    logic [31:0] right_level_2;
    logic [31:0] upper_level_2;

    assign join_groups = occupied[0] & occupied[2] & (bank[2] == bank[0]) & mergeable;

    if (TREE_INPUTS == 3) begin : g_three

      // input 2 alone
      logic [31:0] third_q;

      always_ff @(posedge clk) begin
        third_q <= value[95:64];
      end

      assign right_result = third_q;
      assign upper_level_2 = right_level_2;

    end else begin : g_four

      // LEVEL 1, INPUTS 2 AND 3
      logic        high_pair;
      logic [31:0] high_pair_result;
      logic        high_pair_q;
      logic        high_pair_level_2;
      logic [31:0] fourth_q;
      logic [31:0] fourth_level_2;

      assign high_pair = occupied[2] & occupied[3] & (bank[2] == bank[3]) & mergeable;

      atu_op_unit u_high_pair (
        .clk     (clk),
        .op      (high_pair ? op : OP_LOAD),
        .a       (value[95:64]),
        .b       (value[127:96]),
        .compare (32'd0),
        .result  (high_pair_result)
      );

      // A lone high lane sits on input 3.
      always_ff @(posedge clk) begin
        high_pair_q <= high_pair;
        high_pair_level_2 <= high_pair_q;
        fourth_q <= value[127:96];
        fourth_level_2 <= fourth_q;
      end

      assign right_result = high_pair_result;
      assign upper_level_2 = high_pair_level_2 ? right_level_2 : fourth_level_2;

    end

    // level 1 results and control
    always_ff @(posedge clk) begin
      op_q <= op;
      join_groups_q <= join_groups;
      lower_bank_q <= lower_bank;
      op_level_2 <= op_q;
      join_groups_level_2 <= join_groups_q;
      lower_bank_level_2 <= lower_bank_q;
      left_level_2 <= low_pair_result;
      right_level_2 <= right_result;
    end

    // LEVEL 2
    logic [31:0] join_result;
    logic [31:0] upper_q;
    logic        lower_bank_final;

    atu_op_unit u_join (
      .clk     (clk),
      .op      (join_groups_level_2 ? op_level_2 : OP_LOAD),
      .a       (left_level_2),
      .b       (right_level_2),
      .compare (32'd0),
      .result  (join_result)
    );

    always_ff @(posedge clk) begin
      upper_q <= upper_level_2;
      lower_bank_final <= lower_bank_level_2;
    end

    assign lower_result = join_result;
    assign upper_result = upper_q;
    assign lower_bank_last = lower_bank_final;

  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (lower_bank_last) begin
      bank_value <= {lower_result, upper_result};
    end else begin
      bank_value <= {upper_result, lower_result};
    end
  end

endmodule
