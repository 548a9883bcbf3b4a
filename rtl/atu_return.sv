// Return delay line and merge of the partition results into the return link.
module atu_return
  import atu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // ISSUE REGISTER
  input  logic                                  issue_valid,
  input  logic                                  issue_return,
  input  logic [TAG_BITS-1:0]                   issue_tag,
  input  logic                                  issue_last,

  // PARTITION RESULTS
  input  logic [PARTITIONS-1:0][LANES-1:0]      result_lane_mask,
  input  logic [PARTITIONS-1:0][32*LANES-1:0]   result_data,

  // RETURN LINK
  output logic                                  ret_valid,
  output logic [LANES-1:0]                      ret_lane_mask,
  output logic [32*LANES-1:0]                   ret_data,
  output logic [TAG_BITS-1:0]                   ret_tag,
  output logic                                  ret_last
);

  // DELAY LINE
  // The ret_ register is the last of the RETURN_DELAY stages, one edge after the
  // partition result registers.
  localparam int STAGES = RETURN_DELAY - 1;

  logic [STAGES-1:0]                line_valid;
  logic [STAGES-1:0][TAG_BITS-1:0]  line_tag;
  logic [STAGES-1:0]                line_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[STAGES-2:0], issue_valid & issue_return};
    end
  end

  always_ff @(posedge clk) begin
    line_tag <= {line_tag[STAGES-2:0], issue_tag};
    line_last <= {line_last[STAGES-2:0], issue_last};
  end

  // RESULT MERGE
  // Partitions drive zeros in lanes they do not serve, so an OR merges them.
  logic [LANES-1:0]       merged_lane_mask;
  logic [32*LANES-1:0]    merged_data;

  always_comb begin
    merged_lane_mask = '0;
    merged_data = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      merged_lane_mask = merged_lane_mask | result_lane_mask[p];
      merged_data = merged_data | result_data[p];
    end
  end

  // RETURN REGISTER
  // The partitions follow the core reset two cycles late, so a pass issued before a
  // reset can still deliver its result after it. The control fields are qualified
  // with the delay line to keep such a result off the link.
  logic return_valid;

  assign return_valid = line_valid[STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_lane_mask <= '0;
      ret_tag <= '0;
      ret_last <= 1'b0;
    end else begin
      ret_valid <= return_valid;
      ret_lane_mask <= return_valid ? merged_lane_mask : '0;
      ret_tag <= return_valid ? line_tag[STAGES-1] : '0;
      ret_last <= return_valid & line_last[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= return_valid ? merged_data : '0;
  end

endmodule
