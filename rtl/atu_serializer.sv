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

  // The phase of the cycle is the inverse of the one just issued, so issue_phase
  // also serves as the phase flop and toggles from the first cycle after reset.
  logic             phase;
  logic [LANES-1:0] pending;

  assign phase = !issue_phase;

  // FIRST LANE OF EACH BANK
  // Every step works on lanes, not banks, with the bank relations precomputed in
  // the group register, to keep the pending-lane loop short.
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] first;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      candidate[k] = pending[k] & (group_index[k][0] == phase);
    end

    for (int k = 0; k < LANES; k++) begin
      first[k] = candidate[k];
      for (int j = 0; j < k; j++) begin
        first[k] = first[k] & !(candidate[j] & group_same_bank[k][j]);
      end
    end
  end

  // PARTITION FIT
  // A group waits when the other bank of its partition sends a lower first lane
  // and the two groups do not fit on the tree together.
  logic [LANES-1:0] go;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      go[k] = first[k];
      for (int j = 0; j < k; j++) begin
        go[k] = go[k] & !(first[j] & group_clash[k][j]);
      end
    end
  end

  // GROUPS
  logic [LANES-1:0] selected;
  logic [PARTITIONS-1:0][2*LANES-1:0] select;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      selected[k] = |(go & group_member[k]);
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < LANES; k++) begin
        select[p][k] = selected[k] & (group_bank[k] == 4'(2*p));
        select[p][LANES+k] = selected[k] & (group_bank[k] == 4'(2*p+1));
      end
    end
  end

  // PENDING LANES
  logic [LANES-1:0] remaining;
  logic             pass_valid;

  // A returning request without lanes is the one case of a pass with no lane.
  assign remaining = pending & ~selected;
  assign pass_last = group_valid & (remaining == '0);
  assign pass_valid = group_valid & ((selected != '0) | (pending == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      issue_valid <= 1'b0;
      issue_phase <= 1'b0;
    end else begin
      pending <= load ? load_mask : remaining;
      issue_valid <= pass_valid;
      issue_phase <= phase;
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
