// Hardened partition holding two banks, their reduction tree and the memory BIST controller.
module atu_partition
  import atu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // issue bus
  input  logic                        issue_valid,
  input  logic                        issue_phase,
  input  logic [3:0]                  issue_op,
  input  logic                        issue_return,
  input  logic [LANES*INDEX_BITS-1:0] issue_index,
  input  logic [LANES*32-1:0]         issue_operand,
  input  logic [LANES*32-1:0]         issue_compare,
  input  logic [2*LANES-1:0]          issue_select,

  // result bus
  output logic                        result_valid,
  output logic [LANES-1:0]            result_lane_mask,
  output logic [LANES*32-1:0]         result_data,

  // memory BIST
  input  logic                        mbist_mode,
  input  logic                        mbist_start,
  output logic                        mbist_done,
  output logic                        mbist_fail,

  // scan
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  // RESET
  // The reset input is registered once at the partition edge, and this flop has no reset of its own.
  // So the earliest pass that the partition captures is launched one edge after rst_n is released.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CAPTURE
  logic                        capture_valid;
  logic                        capture_phase;
  logic [3:0]                  capture_op;
  logic                        capture_return;
  logic [LANES*INDEX_BITS-1:0] capture_index;
  logic [LANES*32-1:0]         capture_operand;
  logic [LANES*32-1:0]         capture_compare;
  logic [2*LANES-1:0]          capture_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_phase <= 1'b0;
    end else begin
      capture_valid <= issue_valid;
      capture_phase <= issue_phase;
    end
  end

  always_ff @(posedge clk) begin
    capture_op <= issue_op;
    capture_return <= issue_return;
    capture_index <= issue_index;
    capture_operand <= issue_operand;
    capture_compare <= issue_compare;
    capture_select <= issue_select;
  end

  // REDUCTION
  logic [3:0]               reduce_op;
  logic                     reduce_return;
  logic [1:0]               bank_valid;
  logic [2*INDEX_BITS-1:0]  bank_index;
  logic [63:0]              bank_value;
  logic [63:0]              bank_compare;
  logic [7:0]               bank_lane;

  // The banks take pass valid and phase from the early copy below, so out_valid and out_phase are left open.
  atu_reduce u_reduce (
    .clk          (clk),
    .rst_n        (reset_n),
    .pass_valid   (capture_valid),
    .pass_phase   (capture_phase),
    .pass_op      (capture_op),
    .pass_return  (capture_return),
    .pass_index   (capture_index),
    .pass_operand (capture_operand),
    .pass_compare (capture_compare),
    .pass_select  (capture_select),
    .out_valid    (),
    .out_phase    (),
    .out_op       (reduce_op),
    .out_return   (reduce_return),
    .bank_valid   (bank_valid),
    .bank_index   (bank_index),
    .bank_value   (bank_value),
    .bank_compare (bank_compare),
    .bank_lane    (bank_lane)
  );

  // EARLY BANK CONTROL
  // The banks must load their macro read inputs at the edge where atu_reduce registers its outputs,
  // so a copy of each bank's valid and row runs one cycle ahead of the tree.
  // Every lane selected for a bank carries the same index, so an AND-OR replaces a priority mux.
  logic [1:0]                                lookup_valid;
  logic [1:0][ROW_BITS-1:0]                  lookup_row;
  logic [TREE_STAGES-1:0]                    early_phase;
  logic [TREE_STAGES-1:0][1:0]               early_valid;
  logic [TREE_STAGES-1:0][1:0][ROW_BITS-1:0] early_row;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lookup_valid[b] = capture_valid && |capture_select[b*LANES +: LANES];
      lookup_row[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        lookup_row[b] = lookup_row[b] | ({ROW_BITS{capture_select[b*LANES+k]}} & capture_index[k*INDEX_BITS+2 +: ROW_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      early_valid <= '0;
      early_phase <= '0;
    end else begin
      early_valid[0] <= lookup_valid;
      early_phase[0] <= capture_phase;
      for (int s = 1; s < TREE_STAGES; s++) begin
        early_valid[s] <= early_valid[s-1];
        early_phase[s] <= early_phase[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    early_row[0] <= lookup_row;
    for (int s = 1; s < TREE_STAGES; s++) begin
      early_row[s] <= early_row[s-1];
    end
  end

  // BANKS
  logic [1:0][1:0]          macro_ce;
  logic [1:0][1:0]          macro_we;
  logic [1:0][1:0][7:0]     macro_addr;
  logic [1:0][1:0][63:0]    macro_wd;
  logic [1:0][1:0][63:0]    macro_rd;
  logic [1:0]               answer_valid;
  logic [1:0][3:0]          answer_lane;
  logic [1:0][31:0]         answer_value;

  atu_bank u_bank_0 (
    .clk          (clk),
    .rst_n        (reset_n),
    .early_valid  (early_valid[TREE_STAGES-1][0]),
    .early_phase  (early_phase[TREE_STAGES-1]),
    .early_row    (early_row[TREE_STAGES-1][0]),
    .pass_valid   (bank_valid[0]),
    .pass_op      (reduce_op),
    .pass_return  (reduce_return),
    .pass_index   (bank_index[INDEX_BITS-1:0]),
    .pass_value   (bank_value[31:0]),
    .pass_compare (bank_compare[31:0]),
    .pass_lane    (bank_lane[3:0]),
    .macro_ce     (macro_ce[0]),
    .macro_we     (macro_we[0]),
    .macro_addr   (macro_addr[0]),
    .macro_wd     (macro_wd[0]),
    .macro_rd     (macro_rd[0]),
    .answer_valid (answer_valid[0]),
    .answer_lane  (answer_lane[0]),
    .answer_value (answer_value[0])
  );

  atu_bank u_bank_1 (
    .clk          (clk),
    .rst_n        (reset_n),
    .early_valid  (early_valid[TREE_STAGES-1][1]),
    .early_phase  (early_phase[TREE_STAGES-1]),
    .early_row    (early_row[TREE_STAGES-1][1]),
    .pass_valid   (bank_valid[1]),
    .pass_op      (reduce_op),
    .pass_return  (reduce_return),
    .pass_index   (bank_index[2*INDEX_BITS-1:INDEX_BITS]),
    .pass_value   (bank_value[63:32]),
    .pass_compare (bank_compare[63:32]),
    .pass_lane    (bank_lane[7:4]),
    .macro_ce     (macro_ce[1]),
    .macro_we     (macro_we[1]),
    .macro_addr   (macro_addr[1]),
    .macro_wd     (macro_wd[1]),
    .macro_rd     (macro_rd[1]),
    .answer_valid (answer_valid[1]),
    .answer_lane  (answer_lane[1]),
    .answer_value (answer_value[1])
  );

  // MACROS
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wd;

  atu_sram u_sram_0_0 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .ce         (macro_ce[0][0]),
    .we         (macro_we[0][0]),
    .addr       (macro_addr[0][0]),
    .wd         (macro_wd[0][0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wd    (bist_wd),
    .rd_out     (macro_rd[0][0])
  );

  atu_sram u_sram_0_1 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .ce         (macro_ce[0][1]),
    .we         (macro_we[0][1]),
    .addr       (macro_addr[0][1]),
    .wd         (macro_wd[0][1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wd    (bist_wd),
    .rd_out     (macro_rd[0][1])
  );

  atu_sram u_sram_1_0 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .ce         (macro_ce[1][0]),
    .we         (macro_we[1][0]),
    .addr       (macro_addr[1][0]),
    .wd         (macro_wd[1][0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wd    (bist_wd),
    .rd_out     (macro_rd[1][0])
  );

  atu_sram u_sram_1_1 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .ce         (macro_ce[1][1]),
    .we         (macro_we[1][1]),
    .addr       (macro_addr[1][1]),
    .wd         (macro_wd[1][1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wd    (bist_wd),
    .rd_out     (macro_rd[1][1])
  );

  // RESULT REGISTER
  logic [LANES-1:0]    result_lane_next;
  logic [LANES*32-1:0] result_data_next;

  always_comb begin
    result_lane_next = '0;
    result_data_next = '0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < LANES; k++) begin
        if (answer_valid[b] && answer_lane[b] == 4'(k)) begin
          result_lane_next[k] = 1'b1;
          result_data_next[k*32 +: 32] = result_data_next[k*32 +: 32] | answer_value[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_lane_mask <= '0;
    end else begin
      result_valid <= |answer_valid;
      result_lane_mask <= result_lane_next;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= result_data_next;
  end

  // MEMORY BIST
  // The BIST clock also runs during reset, so that done and fail are cleared in functional mode too
  // and never stay unknown.
  logic mbist_clk;
  logic mbist_clock_enable;

  assign mbist_clock_enable = mbist_mode || !reset_n;

  atu_clock_gate u_mbist_clock_gate (
    .clk         (clk),
    .enable      (mbist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  atu_mbist u_mbist (
    .clk       (mbist_clk),
    .rst_n     (reset_n),
    .start     (mbist_start),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd),
    .bist_rd   (macro_rd)
  );

  // SCAN
  assign scan_out = '0;

endmodule
