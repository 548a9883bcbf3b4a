// Two-entry buffer of request beats behind the request link.
module atu_request_buffer
  import atu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  mbist_mode,
  input  logic                                  scan_en,

  // REQUEST LINK
  input  logic                                  req_valid,
  output logic                                  req_ready,
  input  logic [3:0]                            req_op,
  input  logic                                  req_return,
  input  logic [LANES-1:0]                      req_mask,
  input  logic [16*LANES-1:0]                   req_addr,
  input  logic [32*LANES-1:0]                   req_data,
  input  logic [TAG_BITS-1:0]                   req_tag,
  input  logic                                  req_last,

  // HEAD BEAT
  output logic                                  head_valid,
  input  logic                                  head_pop,
  output logic [3:0]                            head_op,
  output logic                                  head_return,
  output logic [LANES-1:0]                      head_mask,
  output logic [LANES-1:0][INDEX_BITS+3:0]      head_dword,
  output logic [LANES-1:0][LANES-1:0]           head_same_dword,    // active lanes on one dword
  output logic [LANES-1:0][31:0]                head_data,
  output logic [TAG_BITS-1:0]                   head_tag,
  output logic                                  head_last
);

  // CONTROL
  logic ready;
  logic tail_valid;
  logic push;
  logic head_load;
  logic tail_load;
  logic tail_valid_next;

  assign push = req_valid & req_ready;
  assign head_load = (!head_valid | head_pop) & (tail_valid | push);
  assign tail_load = push & head_valid & !head_pop;
  assign tail_valid_next = !head_pop & (tail_valid | tail_load);

  // The synchronized reset asserts asynchronously, so gating with it drops req_ready
  // as soon as the reset starts rather than at the next edge.
  assign req_ready = ready & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= tail_valid | push | (head_valid & !head_pop);
      tail_valid <= tail_valid_next;
      ready <= !mbist_mode & !tail_valid_next;
    end
  end

  // INCOMING BEAT
  // Only the dword index of each address is kept, because addr[1:0] is ignored.
  // The lane pairs on one dword are compared here, a cycle ahead of the grouping.
  logic [LANES-1:0][INDEX_BITS+3:0] in_dword;
  logic [LANES-1:0][LANES-1:0]      in_same_dword;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign in_dword[k] = req_addr[16*k+2 +: INDEX_BITS+4];
    assign in_same_dword[k][k] = req_mask[k];

    for (genvar j = 0; j < k; j++) begin : g_pair
      assign in_same_dword[k][j] = req_mask[k] & req_mask[j] & (in_dword[k] == in_dword[j]);
      assign in_same_dword[j][k] = in_same_dword[k][j];
    end
  end

  // TAIL ENTRY
  // Both entries are clocked through gates in place of an enable on every flop.
  logic                              tail_clock;
  logic [3:0]                        tail_op;
  logic                              tail_return;
  logic [LANES-1:0]                  tail_mask;
  logic [LANES-1:0][INDEX_BITS+3:0]  tail_dword;
  logic [LANES-1:0][LANES-1:0]       tail_same_dword;
  logic [LANES-1:0][31:0]            tail_data;
  logic [TAG_BITS-1:0]               tail_tag;
  logic                              tail_last;

  atu_clock_gate u_tail_clock_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail_op <= req_op;
    tail_return <= req_return;
    tail_mask <= req_mask;
    tail_dword <= in_dword;
    tail_same_dword <= in_same_dword;
    tail_data <= req_data;
    tail_tag <= req_tag;
    tail_last <= req_last;
  end

  // HEAD ENTRY
  // The head is always the oldest beat, so the grouping reads it straight from flops.
  logic head_clock;

  atu_clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_op <= tail_valid ? tail_op : req_op;
    head_return <= tail_valid ? tail_return : req_return;
    head_mask <= tail_valid ? tail_mask : req_mask;
    head_dword <= tail_valid ? tail_dword : in_dword;
    head_same_dword <= tail_valid ? tail_same_dword : in_same_dword;
    head_data <= tail_valid ? tail_data : req_data;
    head_tag <= tail_valid ? tail_tag : req_tag;
    head_last <= tail_valid ? tail_last : req_last;
  end

endmodule
