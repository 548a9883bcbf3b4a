// Pass selection from the group register into the issue register.
module atu_serializer
  import atu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // GROUP REGISTER
  input  logic                                      group_valid,
  input  logic                                      load,
  input  logic [LANES-1:0]                          load_mask,
  input  logic [LANES-1:0]                          load_macro,
  input  logic [3:0]                                group_op,
  input  logic                                      group_return,
  input  logic [TAG_BITS-1:0]                       group_tag,
  input  logic [LANES-1:0][INDEX_BITS-1:0]          group_index,
  input  logic [LANES-1:0][3:0]                     group_bank,
  input  logic [LANES-1:0][LANES-1:0]               group_same_bank,
  input  logic [LANES-1:0][LANES-1:0]               group_member,
  input  logic [LANES-1:0][LANES-1:0]               group_clash,
  input  logic [LANES-1:0][31:0]                    group_operand,
  input  logic [LANES-1:0][31:0]                    group_compare,
  output logic                                      pass_last,

  // ISSUE REGISTER
  output logic                                      issue_valid,
  output logic                                      issue_phase,
  output logic [3:0]                                issue_op,
  output logic                                      issue_return,
  output logic [LANES-1:0][INDEX_BITS-1:0]          issue_index,
  output logic [LANES-1:0][31:0]                    issue_operand,
  output logic [LANES-1:0][31:0]                    issue_compare,
  output logic [PARTITIONS-1:0][2*LANES-1:0]        issue_select,
  output logic [TAG_BITS-1:0]                       issue_tag,
  output logic                                      issue_last
);

  // PENDING LANES BY MACRO
  // Pending lanes are kept apart by macro, those of this cycle's macro in one register
  // and the others in a second, so the candidates come straight from a flop.
  logic [LANES-1:0] pending_now;
  logic [LANES-1:0] pending_next;

  // FIRST LANE OF EACH BANK
  // Every step works on lanes, not banks, with the bank relations precomputed in
  // the group register, to keep the pending-lane loop short.
  logic [LANES-1:0]                   first;
  logic [LANES-1:0]                   go;
  logic [LANES-1:0]                   selected;
  logic [PARTITIONS-1:0][2*LANES-1:0] select;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign first[k] = pending_now[k] & !(|(pending_now & group_same_bank[k]));

    // A group waits when the other bank of its partition sends a lower first lane
    // and the two groups do not fit on the tree together.
    assign go[k] = first[k] & !(|(first & group_clash[k]));

    assign selected[k] = |(go & group_member[k]);

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
      assign select[p][k] = selected[k] & (group_bank[k] == 4'(2*p));
      assign select[p][LANES+k] = selected[k] & (group_bank[k] == 4'(2*p+1));
    end
  end

  // PASS END
  // A returning request without lanes is the one case of a pass with no lane.
  // This cycle serves macro !issue_phase, so the next one serves macro issue_phase.
  logic [LANES-1:0] remaining;
  logic [LANES-1:0] next_macro;
  logic             pass_valid;

  assign remaining = pending_now & ~selected;
  assign pass_last = group_valid & (remaining == '0) & (pending_next == '0);
  assign pass_valid = group_valid & ((selected != '0) | ((pending_now | pending_next) == '0));
  assign next_macro = ~(load_macro ^ {LANES{issue_phase}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_now <= '0;
      pending_next <= '0;
      issue_valid <= 1'b0;
      issue_phase <= 1'b0;
    end else begin
      pending_now <= load ? load_mask & next_macro : pending_next;
      pending_next <= load ? load_mask & ~next_macro : remaining;
      issue_valid <= pass_valid;
      issue_phase <= !issue_phase;
    end
  end

  // ISSUE FIELDS
  // Every lane carries its own request values, also when not selected, so that
  // the broadcast bus toggles only when a new request arrives.
  always_ff @(posedge clk) begin
    issue_op <= group_op;
    issue_return <= group_return;
    issue_index <= group_index;
    issue_operand <= group_operand;
    issue_compare <= group_compare;
    issue_select <= select;
    issue_tag <= group_tag;
    issue_last <= pass_last;
  end

endmodule
