// Bank decode and same-dword grouping of the head request into the group register.
module atu_group
  import atu_pkg::*;
#(
  parameter int GROUP_LANES = atu_pkg::TREE_INPUTS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // HEAD BEAT
  input  logic                                  head_valid,
  output logic                                  head_pop,
  input  logic [3:0]                            head_op,
  input  logic                                  head_return,
  input  logic [LANES-1:0]                      head_mask,
  input  logic [LANES-1:0][INDEX_BITS+3:0]      head_dword,
  input  logic [LANES-1:0][LANES-1:0]           head_same_dword,
  input  logic [LANES-1:0][31:0]                head_data,
  input  logic [TAG_BITS-1:0]                   head_tag,
  input  logic                                  head_last,

  // SERIALIZER
  input  logic                                  pass_last,          // current request issues its last pass
  output logic                                  load,
  output logic [LANES-1:0]                      load_mask,
  output logic [LANES-1:0]                      load_macro,

  // GROUP REGISTER
  output logic                                  group_valid,
  output logic [3:0]                            group_op,
  output logic                                  group_return,
  output logic [TAG_BITS-1:0]                   group_tag,
  output logic [LANES-1:0][INDEX_BITS-1:0]      group_index,
  output logic [LANES-1:0][3:0]                 group_bank,
  output logic [LANES-1:0][LANES-1:0]           group_same_bank,    // earlier lanes in the same bank
  output logic [LANES-1:0][LANES-1:0]           group_member,       // the lane and earlier lanes of its group
  output logic [LANES-1:0][LANES-1:0]           group_clash,        // earlier partners too large to share the tree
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
  logic                                   staging_clock;
  logic                                   first_beat;
  logic                                   request_beat;

  assign first_beat = head_valid & !head_last & !staged_valid;
  assign request_beat = head_valid & (head_last | staged_valid);

  atu_clock_gate u_staging_clock_gate (
    .clk         (clk),
    .enable      (first_beat),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staged_op <= head_op;
    staged_return <= head_return;
    staged_mask <= head_mask;
    staged_dword <= head_dword;
    staged_tag <= head_tag;
    staged_compare <= head_data;
  end

  // SOURCE REQUEST
  logic [3:0]                             source_op;
  logic                                   source_return;
  logic [LANES-1:0]                       source_mask;
  logic [LANES-1:0][INDEX_BITS+3:0]       source_dword;
  logic [TAG_BITS-1:0]                    source_tag;
  logic [LANES-1:0][INDEX_BITS-1:0]       source_index;
  logic [LANES-1:0][3:0]                  source_bank;

  assign source_op = staged_valid ? staged_op : head_op;
  assign source_mask = staged_valid ? staged_mask : head_mask;
  assign source_dword = staged_valid ? staged_dword : head_dword;
  assign source_tag = staged_valid ? staged_tag : head_tag;
  assign source_return = (staged_valid ? staged_return : head_return)
                         | (source_op == OP_XCHG)
                         | (source_op == OP_CAS);

  for (genvar k = 0; k < LANES; k++) begin : g_source
    assign source_index[k] = source_dword[k][INDEX_BITS+3:4];
    assign source_bank[k] = source_dword[k][3:0];
    assign load_macro[k] = source_dword[k][4];
  end

  // LOAD AND DROP
  // A non-returning request without lanes has no effect, so it leaves without a pass.
  logic drop;

  assign drop = request_beat & !source_return & (source_mask == '0);
  assign load = request_beat & !drop & (!group_valid | pass_last);
  assign load_mask = source_mask;
  assign head_pop = first_beat | drop | load;

  // RANK AND GROUP
  // Grouping reads the head beat alone. A two-beat request is a compare-and-swap,
  // which returns and never uses it.
  logic [LANES-1:0][COUNT_BITS-1:0]  rank;
  logic [LANES-1:0][COUNT_BITS-1:0]  total;
  logic [LANES-1:0][COUNT_BITS-1:0]  group_number;
  logic [LANES-1:0][COUNT_BITS-1:0]  remaining;
  logic [LANES-1:0][GROUP_LANES-1:0] size;                          // one-hot, bit 0 for one lane

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam logic [LANES-1:0] LOWER = (LANES'(1) << k) - LANES'(1);

    assign rank[k] = count_ones(head_same_dword[k] & LOWER);
    assign total[k] = count_ones(head_same_dword[k]);
    assign group_number[k] = rank[k] / COUNT_BITS'(GROUP_LANES);
    assign remaining[k] = total[k] - group_number[k] * COUNT_BITS'(GROUP_LANES);

    for (genvar s = 0; s < GROUP_LANES - 1; s++) begin : g_size
      assign size[k][s] = (remaining[k] == COUNT_BITS'(s + 1));
    end
    assign size[k][GROUP_LANES-1] = (remaining[k] >= COUNT_BITS'(GROUP_LANES));
  end

  // LANE PAIRS
  // Returning and two-beat requests go one lane a bank, so their lanes get no group
  // members and no clashes.
  logic                        single;
  logic [LANES-1:0][LANES-1:0] same_bank;
  logic [LANES-1:0][LANES-1:0] member;
  logic [LANES-1:0][LANES-1:0] clash;

  assign single = source_return | staged_valid;

  // Every relation looks at earlier lanes only. The serializer picks the lowest lane
  // of a bank, and a group goes with its lowest lane, so later lanes never decide.
  for (genvar k = 0; k < LANES; k++) begin : g_row
    for (genvar j = 0; j < LANES; j++) begin : g_column
      if (j < k) begin : g_earlier
        logic partner;
        logic oversize;

        assign partner = (head_dword[k][3:1] == head_dword[j][3:1]) & (head_dword[k][0] != head_dword[j][0]);
        assign oversize = too_large(size[k], size[j]);

        assign same_bank[k][j] = (source_bank[k] == source_bank[j]);
        assign member[k][j] = !single & head_same_dword[k][j] & (group_number[k] == group_number[j]);
        assign clash[k][j] = !single & partner & oversize;
      end else begin : g_later
        assign same_bank[k][j] = 1'b0;
        assign member[k][j] = (j == k);
        assign clash[k][j] = 1'b0;
      end
    end
  end

  // GROUP REGISTER
  // The load enable comes at the end of the serializer's pending-lane loop, so it
  // drives clock gates instead of the enables of about 1,800 flops.
  logic group_clock;
  logic compare_load;
  logic compare_clock;

  atu_clock_gate u_group_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_op <= source_op;
    group_return <= source_return;
    group_tag <= source_tag;
    group_index <= source_index;
    group_bank <= source_bank;
    group_same_bank <= same_bank;
    group_member <= member;
    group_clash <= clash;
    group_operand <= head_data;
  end

  // Compare values change only with a compare-and-swap to keep the issue bus quiet.
  assign compare_load = load & staged_valid;

  atu_clock_gate u_compare_clock_gate (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (scan_en),
    .gated_clk   (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    group_compare <= staged_compare;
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

  // GROUP FIT
  function automatic logic too_large(input logic [GROUP_LANES-1:0] first_size,
                                     input logic [GROUP_LANES-1:0] second_size);
    too_large = 1'b0;
    for (int a = 0; a < GROUP_LANES; a++) begin
      for (int b = 0; b < GROUP_LANES; b++) begin
        if (a + b + 2 > GROUP_LANES) begin
          too_large = too_large | (first_size[a] & second_size[b]);
        end
      end
    end
  endfunction

  // ONES COUNT
  // A balanced adder tree, since a running sum would put sixteen adders in series.
  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [LANES-1:0] lanes);
    logic [15:0] pairs;                                               // eight 2-bit sums
    logic [11:0] quads;                                               // four 3-bit sums
    logic [7:0]  octets;                                              // two 4-bit sums
    for (int i = 0; i < 8; i++) begin
      pairs[2*i +: 2] = {1'b0, lanes[2*i]} + {1'b0, lanes[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[3*i +: 3] = {1'b0, pairs[4*i +: 2]} + {1'b0, pairs[4*i+2 +: 2]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[4*i +: 4] = {1'b0, quads[6*i +: 3]} + {1'b0, quads[6*i+3 +: 3]};
    end
    return {1'b0, octets[3:0]} + {1'b0, octets[7:4]};
  endfunction

endmodule
