// Bank decode and same-dword grouping of the head request into the group register.
module atu_group
  import atu_pkg::*;
#(
  parameter int GROUP_LANES = atu_pkg::TREE_INPUTS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // HEAD BEAT
  input  logic                                  head_valid,
  output logic                                  head_pop,
  input  logic [3:0]                            head_op,
  input  logic                                  head_return,
  input  logic [LANES-1:0]                      head_mask,
  input  logic [LANES-1:0][INDEX_BITS+3:0]      head_dword,
  input  logic [LANES-1:0][31:0]                head_data,
  input  logic [TAG_BITS-1:0]                   head_tag,
  input  logic                                  head_last,

  // SERIALIZER
  input  logic                                  pass_last,          // current request issues its last pass
  output logic                                  load,
  output logic [LANES-1:0]                      load_mask,

  // GROUP REGISTER
  output logic                                  group_valid,
  output logic [3:0]                            group_op,
  output logic                                  group_return,
  output logic [TAG_BITS-1:0]                   group_tag,
  output logic [LANES-1:0][INDEX_BITS-1:0]      group_index,
  output logic [LANES-1:0][3:0]                 group_bank,
  output logic [LANES-1:0][LANES-1:0]           group_same_bank,
  output logic [LANES-1:0][LANES-1:0]           group_member,       // lanes of one group
  output logic [LANES-1:0][LANES-1:0]           group_clash,        // groups too large to share a partition
  output logic [LANES-1:0][31:0]                group_operand,
  output logic [LANES-1:0][31:0]                group_compare
);

  localparam int COUNT_BITS = 5;                                        // counts 0 to 16

  // COMPARE STAGING
  // A beat with req_last = 0 is a compare-and-swap first beat. It defines the request,
  // so every field but the data of the second beat comes from here.
  logic                                   staged_valid;
  logic [3:0]                             staged_op;
  logic                                   staged_return;
  logic [LANES-1:0]                       staged_mask;
  logic [LANES-1:0][INDEX_BITS+3:0]       staged_dword;
  logic [TAG_BITS-1:0]                    staged_tag;
  logic [LANES-1:0][31:0]                 staged_compare;

  logic first_beat;
  logic request_beat;

  assign first_beat = head_valid & !head_last & !staged_valid;
  assign request_beat = head_valid & (head_last | staged_valid);

  always_ff @(posedge clk) begin
    if (first_beat) begin
      staged_op <= head_op;
      staged_return <= head_return;
      staged_mask <= head_mask;
      staged_dword <= head_dword;
      staged_tag <= head_tag;
      staged_compare <= head_data;
    end
  end

  // SOURCE REQUEST
  logic [3:0]                             source_op;
  logic                                   source_return;
  logic [LANES-1:0]                       source_mask;
  logic [LANES-1:0][INDEX_BITS+3:0]       source_dword;
  logic [TAG_BITS-1:0]                    source_tag;

  assign source_op = staged_valid ? staged_op : head_op;
  assign source_mask = staged_valid ? staged_mask : head_mask;
  assign source_dword = staged_valid ? staged_dword : head_dword;
  assign source_tag = staged_valid ? staged_tag : head_tag;
  assign source_return = (staged_valid ? staged_return : head_return)
                         | (source_op == OP_XCHG)
                         | (source_op == OP_CAS);

  // LOAD AND DROP
  // A non-returning request without lanes has no effect, so it leaves without a pass.
  logic drop;

  assign drop = request_beat & !source_return & (source_mask == '0);
  assign load = request_beat & !drop & (!group_valid | pass_last);
  assign load_mask = source_mask;
  assign head_pop = first_beat | drop | load;

  // SAME DWORD
  logic [LANES-1:0][LANES-1:0] same_dword;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      same_dword[k][k] = source_mask[k];
      for (int j = 0; j < k; j++) begin
        same_dword[k][j] = source_mask[k] & source_mask[j] & (source_dword[k] == source_dword[j]);
        same_dword[j][k] = same_dword[k][j];
      end
    end
  end

  // RANK AND GROUP
  logic [LANES-1:0][COUNT_BITS-1:0]  rank;
  logic [LANES-1:0][COUNT_BITS-1:0]  total;
  logic [LANES-1:0][COUNT_BITS-1:0]  group_number;
  logic [LANES-1:0][COUNT_BITS-1:0]  remaining;
  logic [LANES-1:0][GROUP_LANES-1:0] size;                          // one-hot, bit 0 for one lane
  logic [LANES-1:0][GROUP_LANES-1:0] overflow;                      // partner sizes that do not fit

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      rank[k] = '0;
      total[k] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (j < k) begin
          rank[k] = rank[k] + COUNT_BITS'(same_dword[k][j]);
        end
        total[k] = total[k] + COUNT_BITS'(same_dword[k][j]);
      end
      group_number[k] = rank[k] / COUNT_BITS'(GROUP_LANES);
      remaining[k] = total[k] - group_number[k] * COUNT_BITS'(GROUP_LANES);

      for (int s = 0; s < GROUP_LANES - 1; s++) begin
        size[k][s] = (remaining[k] == COUNT_BITS'(s + 1));
      end
      size[k][GROUP_LANES-1] = (remaining[k] >= COUNT_BITS'(GROUP_LANES));

      for (int b = 0; b < GROUP_LANES; b++) begin
        overflow[k][b] = |(size[k] >> (GROUP_LANES - 1 - b));
      end
    end
  end

  // LANE PAIRS
  // A returning request goes one lane a bank, so no lane has group members or clashes.
  logic [LANES-1:0][LANES-1:0] same_bank;
  logic [LANES-1:0][LANES-1:0] member;
  logic [LANES-1:0][LANES-1:0] clash;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        logic partner;
        logic oversize;

        partner = (source_dword[k][3:1] == source_dword[j][3:1]) & (source_dword[k][0] != source_dword[j][0]);
        oversize = |(overflow[k] & size[j]);

        same_bank[k][j] = (source_dword[k][3:0] == source_dword[j][3:0]);
        member[k][j] = !source_return & same_dword[k][j] & (group_number[k] == group_number[j]);
        clash[k][j] = !source_return & partner & oversize;
      end
      member[k][k] = 1'b1;
    end
  end

  // GROUP REGISTER
  always_ff @(posedge clk) begin
    if (load) begin
      group_op <= source_op;
      group_return <= source_return;
      group_tag <= source_tag;
      for (int k = 0; k < LANES; k++) begin
        group_index[k] <= source_dword[k][INDEX_BITS+3:4];
        group_bank[k] <= source_dword[k][3:0];
      end
      group_same_bank <= same_bank;
      group_member <= member;
      group_clash <= clash;
      group_operand <= head_data;
    end

    // Compare values change only with a compare-and-swap to keep the issue bus quiet.
    if (load && staged_valid) begin
      group_compare <= staged_compare;
    end
  end

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      staged_valid <= first_beat | (staged_valid & !head_pop);
      group_valid <= load | (group_valid & !pass_last);
    end
  end

endmodule
