// Top level of the atomic unit: request front end, eight partitions and the return link.
module atu
  import atu_pkg::*;
(
  // CORE REQUEST LINK
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [3:0]              req_op,
  input  logic                    req_return,
  input  logic [LANES-1:0]        req_mask,
  input  logic [16*LANES-1:0]     req_addr,
  input  logic [32*LANES-1:0]     req_data,
  input  logic [TAG_BITS-1:0]     req_tag,
  input  logic                    req_last,

  // RETURN LINK
  output logic                    ret_valid,
  output logic [LANES-1:0]        ret_lane_mask,
  output logic [32*LANES-1:0]     ret_data,
  output logic [TAG_BITS-1:0]     ret_tag,
  output logic                    ret_last,

  // APB
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic [PADDR_BITS-1:0]   paddr,
  input  logic                    psel,
  input  logic                    penable,
  input  logic                    pwrite,
  input  logic [31:0]             pwdata,
  output logic [31:0]             prdata,
  output logic                    pready,
  output logic                    pslverr,

  // TEST
  input  logic                    mbist_mode,
  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  // CLOCKS
  logic core_clock;
  logic apb_clock;

  atu_clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clock)
  );

  atu_clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (apb_clock)
  );

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;

  atu_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  atu_reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_n_in  (presetn),
    .rst_n_out (apb_reset_n)
  );

  // One reset flop per partition, placed next to it, gives the synchronous reset
  // a full cycle to reach the far partitions.
  logic [PARTITIONS-1:0] partition_reset_n;

  always_ff @(posedge core_clock) begin
    partition_reset_n <= {PARTITIONS{core_reset_n}};
  end

  // REQUEST BUFFER
  logic                               head_valid;
  logic                               head_pop;
  logic [3:0]                         head_op;
  logic                               head_return;
  logic [LANES-1:0]                   head_mask;
  logic [LANES-1:0][INDEX_BITS+3:0]   head_dword;
  logic [LANES-1:0][LANES-1:0]        head_same_dword;
  logic [LANES-1:0][31:0]             head_data;
  logic [TAG_BITS-1:0]                head_tag;
  logic                               head_last;

  atu_request_buffer u_request_buffer (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .mbist_mode      (mbist_mode),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_op          (req_op),
    .req_return      (req_return),
    .req_mask        (req_mask),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_tag         (req_tag),
    .req_last        (req_last),
    .head_valid      (head_valid),
    .head_pop        (head_pop),
    .head_op         (head_op),
    .head_return     (head_return),
    .head_mask       (head_mask),
    .head_dword      (head_dword),
    .head_same_dword (head_same_dword),
    .head_data       (head_data),
    .head_tag        (head_tag),
    .head_last       (head_last)
  );

  // GROUPING
  logic                                 pass_last;
  logic                                 load;
  logic [LANES-1:0]                     load_mask;
  logic [LANES-1:0]                     load_macro;
  logic                                 group_valid;
  logic [3:0]                           group_op;
  logic                                 group_return;
  logic [TAG_BITS-1:0]                  group_tag;
  logic [LANES-1:0][INDEX_BITS-1:0]     group_index;
  logic [LANES-1:0][3:0]                group_bank;
  logic [LANES-1:0][LANES-1:0]          group_same_bank;
  logic [LANES-1:0][LANES-1:0]          group_member;
  logic [LANES-1:0][LANES-1:0]          group_clash;
  logic [LANES-1:0][31:0]               group_operand;
  logic [LANES-1:0][31:0]               group_compare;

  atu_group u_group (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_pop        (head_pop),
    .head_op         (head_op),
    .head_return     (head_return),
    .head_mask       (head_mask),
    .head_dword      (head_dword),
    .head_same_dword (head_same_dword),
    .head_data       (head_data),
    .head_tag        (head_tag),
    .head_last       (head_last),
    .pass_last       (pass_last),
    .load            (load),
    .load_mask       (load_mask),
    .load_macro      (load_macro),
    .group_valid     (group_valid),
    .group_op        (group_op),
    .group_return    (group_return),
    .group_tag       (group_tag),
    .group_index     (group_index),
    .group_bank      (group_bank),
    .group_same_bank (group_same_bank),
    .group_member    (group_member),
    .group_clash     (group_clash),
    .group_operand   (group_operand),
    .group_compare   (group_compare)
  );

  // SERIALIZER
  logic                                 issue_valid;
  logic                                 issue_phase;
  logic [3:0]                           issue_op;
  logic                                 issue_return;
  logic [LANES-1:0][INDEX_BITS-1:0]     issue_index;
  logic [LANES-1:0][31:0]               issue_operand;
  logic [LANES-1:0][31:0]               issue_compare;
  logic [PARTITIONS-1:0][2*LANES-1:0]   issue_select;
  logic [TAG_BITS-1:0]                  issue_tag;
  logic                                 issue_last;

  atu_serializer u_serializer (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .group_valid     (group_valid),
    .load            (load),
    .load_mask       (load_mask),
    .load_macro      (load_macro),
    .group_op        (group_op),
    .group_return    (group_return),
    .group_tag       (group_tag),
    .group_index     (group_index),
    .group_bank      (group_bank),
    .group_same_bank (group_same_bank),
    .group_member    (group_member),
    .group_clash     (group_clash),
    .group_operand   (group_operand),
    .group_compare   (group_compare),
    .pass_last       (pass_last),
    .issue_valid     (issue_valid),
    .issue_phase     (issue_phase),
    .issue_op        (issue_op),
    .issue_return    (issue_return),
    .issue_index     (issue_index),
    .issue_operand   (issue_operand),
    .issue_compare   (issue_compare),
    .issue_select    (issue_select),
    .issue_tag       (issue_tag),
    .issue_last      (issue_last)
  );

  // PARTITIONS
  logic                                 mbist_start;
  logic [PARTITIONS-1:0]                partition_done;
  logic [PARTITIONS-1:0]                partition_fail;
  logic [PARTITIONS-1:0][LANES-1:0]     result_lane_mask;
  logic [PARTITIONS-1:0][32*LANES-1:0]  result_data;

  // Top chain 2p+c enters partition p on its chain 2c and leaves from its chain 2c+1.
  logic [PARTITIONS-1:0][3:0]           partition_scan_in;
  logic [PARTITIONS-1:0][3:0]           partition_scan_out;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_scan
    for (genvar c = 0; c < 2; c++) begin : g_chain
      assign partition_scan_in[p][2*c] = scan_in[2*p+c];
      assign partition_scan_in[p][2*c+1] = partition_scan_out[p][2*c];
      assign scan_out[2*p+c] = partition_scan_out[p][2*c+1];
    end
  end

  atu_partition u_partition_0 (
    .clk              (core_clock),
    .rst_n            (partition_reset_n[0]),
    .issue_valid      (issue_valid),
    .issue_phase      (issue_phase),
    .issue_op         (issue_op),
    .issue_return     (issue_return),
    .issue_index      (issue_index),
    .issue_operand    (issue_operand),
    .issue_compare    (issue_compare),
    .issue_select     (issue_select[0]),
    .result_valid     (),
    .result_lane_mask (result_lane_mask[0]),
    .result_data      (result_data[0]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (partition_done[0]),
    .mbist_fail       (partition_fail[0]),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[0]),
    .scan_out         (partition_scan_out[0])
  );

  atu_partition u_partition_1 (
    .clk              (core_clock),
    .rst_n            (partition_reset_n[1]),
    .issue_valid      (issue_valid),
    .issue_phase      (issue_phase),
    .issue_op         (issue_op),
    .issue_return     (issue_return),
    .issue_index      (issue_index),
    .issue_operand    (issue_operand),
    .issue_compare    (issue_compare),
    .issue_select     (issue_select[1]),
    .result_valid     (),
    .result_lane_mask (result_lane_mask[1]),
    .result_data      (result_data[1]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (partition_done[1]),
    .mbist_fail       (partition_fail[1]),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[1]),
    .scan_out         (partition_scan_out[1])
  );

  atu_partition u_partition_2 (
    .clk              (core_clock),
    .rst_n            (partition_reset_n[2]),
    .issue_valid      (issue_valid),
    .issue_phase      (issue_phase),
    .issue_op         (issue_op),
    .issue_return     (issue_return),
    .issue_index      (issue_index),
    .issue_operand    (issue_operand),
    .issue_compare    (issue_compare),
    .issue_select     (issue_select[2]),
    .result_valid     (),
    .result_lane_mask (result_lane_mask[2]),
    .result_data      (result_data[2]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (partition_done[2]),
    .mbist_fail       (partition_fail[2]),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[2]),
    .scan_out         (partition_scan_out[2])
  );

  atu_partition u_partition_3 (
    .clk              (core_clock),
    .rst_n            (partition_reset_n[3]),
    .issue_valid      (issue_valid),
    .issue_phase      (issue_phase),
    .issue_op         (issue_op),
    .issue_return     (issue_return),
    .issue_index      (issue_index),
    .issue_operand    (issue_operand),
    .issue_compare    (issue_compare),
    .issue_select     (issue_select[3]),
    .result_valid     (),
    .result_lane_mask (result_lane_mask[3]),
    .result_data      (result_data[3]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (partition_done[3]),
    .mbist_fail       (partition_fail[3]),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[3]),
    .scan_out         (partition_scan_out[3])
  );

  atu_partition u_partition_4 (
    .clk              (core_clock),
    .rst_n            (partition_reset_n[4]),
    .issue_valid      (issue_valid),
    .issue_phase      (issue_phase),
    .issue_op         (issue_op),
    .issue_return     (issue_return),
    .issue_index      (issue_index),
    .issue_operand    (issue_operand),
    .issue_compare    (issue_compare),
    .issue_select     (issue_select[4]),
    .result_valid     (),
    .result_lane_mask (result_lane_mask[4]),
    .result_data      (result_data[4]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (partition_done[4]),
    .mbist_fail       (partition_fail[4]),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[4]),
    .scan_out         (partition_scan_out[4])
  );

  atu_partition u_partition_5 (
    .clk              (core_clock),
    .rst_n            (partition_reset_n[5]),
    .issue_valid      (issue_valid),
    .issue_phase      (issue_phase),
    .issue_op         (issue_op),
    .issue_return     (issue_return),
    .issue_index      (issue_index),
    .issue_operand    (issue_operand),
    .issue_compare    (issue_compare),
    .issue_select     (issue_select[5]),
    .result_valid     (),
    .result_lane_mask (result_lane_mask[5]),
    .result_data      (result_data[5]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (partition_done[5]),
    .mbist_fail       (partition_fail[5]),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[5]),
    .scan_out         (partition_scan_out[5])
  );

  atu_partition u_partition_6 (
    .clk              (core_clock),
    .rst_n            (partition_reset_n[6]),
    .issue_valid      (issue_valid),
    .issue_phase      (issue_phase),
    .issue_op         (issue_op),
    .issue_return     (issue_return),
    .issue_index      (issue_index),
    .issue_operand    (issue_operand),
    .issue_compare    (issue_compare),
    .issue_select     (issue_select[6]),
    .result_valid     (),
    .result_lane_mask (result_lane_mask[6]),
    .result_data      (result_data[6]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (partition_done[6]),
    .mbist_fail       (partition_fail[6]),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[6]),
    .scan_out         (partition_scan_out[6])
  );

  atu_partition u_partition_7 (
    .clk              (core_clock),
    .rst_n            (partition_reset_n[7]),
    .issue_valid      (issue_valid),
    .issue_phase      (issue_phase),
    .issue_op         (issue_op),
    .issue_return     (issue_return),
    .issue_index      (issue_index),
    .issue_operand    (issue_operand),
    .issue_compare    (issue_compare),
    .issue_select     (issue_select[7]),
    .result_valid     (),
    .result_lane_mask (result_lane_mask[7]),
    .result_data      (result_data[7]),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (partition_done[7]),
    .mbist_fail       (partition_fail[7]),
    .scan_en          (scan_en),
    .scan_in          (partition_scan_in[7]),
    .scan_out         (partition_scan_out[7])
  );

  // RETURN
  atu_return u_return (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .issue_valid      (issue_valid),
    .issue_return     (issue_return),
    .issue_tag        (issue_tag),
    .issue_last       (issue_last),
    .result_lane_mask (result_lane_mask),
    .result_data      (result_data),
    .ret_valid        (ret_valid),
    .ret_lane_mask    (ret_lane_mask),
    .ret_data         (ret_data),
    .ret_tag          (ret_tag),
    .ret_last         (ret_last)
  );

  // MEMORY BIST
  logic bist_run;
  logic bist_done;
  logic bist_fail;
  logic core_alive;

  atu_mbist_control u_mbist_control (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .mbist_mode     (mbist_mode),
    .bist_run       (bist_run),
    .mbist_start    (mbist_start),
    .partition_done (partition_done),
    .partition_fail (partition_fail),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .core_alive     (core_alive)
  );

  atu_apb u_apb (
    .pclk       (apb_clock),
    .rst_n      (apb_reset_n),
    .core_rst_n (rst_n),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .bist_run   (bist_run),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .core_alive (core_alive)
  );

endmodule
