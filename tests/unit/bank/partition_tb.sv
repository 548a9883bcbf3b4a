// Partition testbench that runs March C-, then plays a pass stream and prints results and final rows.
module partition_tb;
  import atu_pkg::*;

  localparam int MAX_LINES = 16384;
  localparam int LINE_BITS = 1224;
  localparam int BIST_TIMEOUT = 4000;

  // STIMULUS
  // Line layout from the most significant bit: valid, phase, op, return, select, index, operand, compare.
  logic [LINE_BITS-1:0] stimulus [MAX_LINES];
  logic [63:0]          contents [1024];
  string                stimulus_file;
  string                contents_file;
  int                   line_count;
  int                   reset_line;
  int                   issue_line = -1;
  int                   line_pipe [RESULT_DELAY];

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #625 clk = ~clk;

  // PARTITION
  logic                        issue_valid = 1'b0;
  logic                        issue_phase = 1'b0;
  logic [3:0]                  issue_op = '0;
  logic                        issue_return = 1'b0;
  logic [LANES*INDEX_BITS-1:0] issue_index = '0;
  logic [LANES*32-1:0]         issue_operand = '0;
  logic [LANES*32-1:0]         issue_compare = '0;
  logic [2*LANES-1:0]          issue_select = '0;
  logic                        result_valid;
  logic [LANES-1:0]            result_lane_mask;
  logic [LANES*32-1:0]         result_data;
  logic                        mbist_mode = 1'b1;
  logic                        mbist_start = 1'b0;
  logic                        mbist_done;
  logic                        mbist_fail;
  logic [3:0]                  scan_out;

  atu_partition u_partition (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue_valid      (issue_valid),
    .issue_phase      (issue_phase),
    .issue_op         (issue_op),
    .issue_return     (issue_return),
    .issue_index      (issue_index),
    .issue_operand    (issue_operand),
    .issue_compare    (issue_compare),
    .issue_select     (issue_select),
    .result_valid     (result_valid),
    .result_lane_mask (result_lane_mask),
    .result_data      (result_data),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .scan_en          (1'b0),
    .scan_in          (4'b0),
    .scan_out         (scan_out)
  );

  // RESULT LOG
  // The line number follows its pass, so that the result register is tagged with the line it answers.
  always @(posedge clk) begin
    line_pipe[0] <= issue_line;
    for (int i = 1; i < RESULT_DELAY; i++) begin
      line_pipe[i] <= line_pipe[i-1];
    end
    if (!mbist_mode && (result_valid || result_lane_mask != '0 || result_data != '0)) begin
      $display("RESULT %0d %0d %04x %0128x", line_pipe[RESULT_DELAY-1], result_valid, result_lane_mask, result_data);
    end
  end

  // MACRO CONTENTS
  // The bench reaches into the macro models, because the partition gives the macros only to its own BIST.
  task automatic load_rows();
    for (int row = 0; row < 256; row++) begin
      u_partition.u_sram_0_0.u_macro.mem[row] = contents[row];
      u_partition.u_sram_0_1.u_macro.mem[row] = contents[256 + row];
      u_partition.u_sram_1_0.u_macro.mem[row] = contents[512 + row];
      u_partition.u_sram_1_1.u_macro.mem[row] = contents[768 + row];
    end
  endtask

  task automatic print_rows();
    for (int row = 0; row < 256; row++) begin
      $display("ROW %0d %016x %016x %016x %016x", row,
               u_partition.u_sram_0_0.u_macro.mem[row], u_partition.u_sram_0_1.u_macro.mem[row],
               u_partition.u_sram_1_0.u_macro.mem[row], u_partition.u_sram_1_1.u_macro.mem[row]);
    end
  endtask

  // SEQUENCE
  // The bench drives at the falling edge, away from the edges that the partition uses.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "missing +stimulus=FILE");
    end
    if (!$value$plusargs("contents=%s", contents_file)) begin
      $fatal(1, "missing +contents=FILE");
    end
    if (!$value$plusargs("lines=%d", line_count) || line_count < 1 || line_count > MAX_LINES) begin
      $fatal(1, "missing or bad +lines=N");
    end
    if (!$value$plusargs("reset_line=%d", reset_line)) begin
      reset_line = -1;
    end
    $readmemh(contents_file, contents);
    $readmemh(stimulus_file, stimulus, 0, line_count - 1);

    // March C- on the four macros
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    for (int i = 0; i < BIST_TIMEOUT && !mbist_done; i++) begin
      @(negedge clk);
    end
    $display("BIST %0d %0d", mbist_done, mbist_fail);

    // functional mode, with the first pass captured as soon as the partition leaves reset
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    mbist_mode = 1'b0;
    load_rows();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int line = 0; line < line_count; line++) begin
      // reset in mid-traffic, and the next pass in the first cycle that the partition accepts
      if (line == reset_line) begin
        issue_valid = 1'b0;
        issue_select = '0;
        issue_line = -1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
      end
      {issue_valid, issue_phase, issue_op, issue_return, issue_select, issue_index, issue_operand, issue_compare} = stimulus[line][LINE_BITS-2:0];
      issue_line = line;
      @(negedge clk);
    end
    issue_valid = 1'b0;
    issue_select = '0;
    issue_line = -1;

    // drain the last writes
    repeat (RESULT_DELAY + 8) @(negedge clk);
    print_rows();
    $display("DONE");
    $finish;
  end

endmodule
