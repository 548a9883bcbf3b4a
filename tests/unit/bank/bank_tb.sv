// Bank testbench that preloads both macros, plays a pass stream and prints pre-op values and final rows.
module bank_tb;
  import atu_pkg::*;

  localparam int MAX_LINES = 65536;

  // STIMULUS
  // Line layout from the most significant bit: valid, phase, op, return, index, value, compare, lane.
  logic [87:0] stimulus [MAX_LINES];
  logic [63:0] contents [512];
  string       stimulus_file;
  string       contents_file;
  int          line_count;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_mode = 1'b1;

  always #625 clk = ~clk;

  // BANK INPUTS
  logic                  early_valid = 1'b0;
  logic                  early_phase = 1'b0;
  logic [INDEX_BITS-1:0] early_index = '0;
  logic [3:0]            early_op = '0;
  logic                  early_return = 1'b0;
  logic [31:0]           early_value = '0;
  logic [31:0]           early_compare = '0;
  logic [3:0]            early_lane = '0;
  logic                  pass_valid = 1'b0;
  logic [3:0]            pass_op = '0;
  logic                  pass_return = 1'b0;
  logic [INDEX_BITS-1:0] pass_index = '0;
  logic [31:0]           pass_value = '0;
  logic [31:0]           pass_compare = '0;
  logic [3:0]            pass_lane = '0;

  // LINE NUMBERS ALONG THE PIPELINE
  int early_line = -1;
  int pass_line = -1;
  int access_line = -1;

  // BANK AND MACROS
  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_addr;
  logic [1:0][63:0] macro_wd;
  logic [1:0][63:0] macro_rd;
  logic             answer_valid;
  logic [3:0]       answer_lane;
  logic [31:0]      answer_value;
  logic             bist_ce = 1'b0;
  logic             bist_we = 1'b0;
  logic [7:0]       bist_addr = '0;
  logic [1:0][63:0] bist_wd = '0;

  atu_bank u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .early_valid  (early_valid),
    .early_phase  (early_phase),
    .early_row    (early_index[INDEX_BITS-1:2]),
    .pass_valid   (pass_valid),
    .pass_op      (pass_op),
    .pass_return  (pass_return),
    .pass_index   (pass_index),
    .pass_value   (pass_value),
    .pass_compare (pass_compare),
    .pass_lane    (pass_lane),
    .macro_ce     (macro_ce),
    .macro_we     (macro_we),
    .macro_addr   (macro_addr),
    .macro_wd     (macro_wd),
    .macro_rd     (macro_rd),
    .answer_valid (answer_valid),
    .answer_lane  (answer_lane),
    .answer_value (answer_value)
  );

  atu_sram u_sram_0 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .ce         (macro_ce[0]),
    .we         (macro_we[0]),
    .addr       (macro_addr[0]),
    .wd         (macro_wd[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wd    (bist_wd[0]),
    .rd_out     (macro_rd[0])
  );

  atu_sram u_sram_1 (
    .clk        (clk),
    .mbist_mode (mbist_mode),
    .ce         (macro_ce[1]),
    .we         (macro_we[1]),
    .addr       (macro_addr[1]),
    .wd         (macro_wd[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wd    (bist_wd[1]),
    .rd_out     (macro_rd[1])
  );

  // PASS PIPELINE AND ANSWER LOG
  // The pass reaches the bank one cycle after its early copy, as atu_reduce delivers it in the partition.
  always @(posedge clk) begin
    pass_valid <= early_valid;
    pass_op <= early_op;
    pass_return <= early_return;
    pass_index <= early_index;
    pass_value <= early_value;
    pass_compare <= early_compare;
    pass_lane <= early_lane;
    pass_line <= early_line;
    access_line <= pass_line;

    if (access_line >= 0 && (stimulus[access_line][84] || answer_valid)) begin
      $display("ANSWER %0d %0d %0d %08x", access_line, answer_valid, answer_lane, answer_value);
    end
  end

  // SEQUENCE
  // The bench drives and samples at the falling edge, away from the edges that the bank uses.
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
    $readmemh(contents_file, contents);
    $readmemh(stimulus_file, stimulus, 0, line_count - 1);

    // preload through the BIST port while the bank is in reset
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      bist_ce = 1'b1;
      bist_we = 1'b1;
      bist_addr = 8'(row);
      bist_wd[0] = contents[row];
      bist_wd[1] = contents[256 + row];
    end
    @(negedge clk);
    bist_ce = 1'b0;
    bist_we = 1'b0;
    repeat (2) @(negedge clk);
    mbist_mode = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // pass stream
    for (int line = 0; line < line_count; line++) begin
      @(negedge clk);
      {early_valid, early_phase, early_op, early_return, early_index, early_value, early_compare, early_lane} = stimulus[line][84:0];
      early_line = line;
    end
    @(negedge clk);
    early_valid = 1'b0;
    early_line = -1;

    // read back every row
    repeat (8) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    mbist_mode = 1'b1;
    for (int row = 0; row <= 256; row++) begin
      @(negedge clk);
      if (row >= 1) begin
        $display("ROW %0d %016x %016x", row - 1, macro_rd[0], macro_rd[1]);
      end
      bist_ce = row < 256;
      bist_addr = 8'(row);
    end
    $display("DONE");
    $finish;
  end

endmodule
