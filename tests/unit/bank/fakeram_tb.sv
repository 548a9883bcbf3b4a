// Macro model testbench for write, hold and read fault behaviour on two instances.
module fakeram_tb;

  logic        clk = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wd = '0;
  logic [63:0] first_rd;
  logic [63:0] second_rd;

  // EXPECTED FAULT
  string       fault_path;
  int          fault_row;
  int          fault_bit;
  int          fault_count;
  bit          fault_on_second;
  int          passed;
  int          failed;
  int          fault_reads;

  always #625 clk = ~clk;

  fakeram_256x64 u_first (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (first_rd)
  );

  fakeram_256x64 u_second (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (second_rd)
  );

  task automatic access(input logic enable, input logic write, input int row, input logic [63:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = 8'(row);
    wd = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic expect_rows(input string what, input logic [63:0] first, input logic [63:0] second);
    if (first_rd === first && second_rd === second) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL %s: %016x %016x, expected %016x %016x", what, first_rd, second_rd, first, second);
    end
  endtask

  // Reads row R of both instances and expects bit B inverted in the second where the fault applies.
  task automatic expect_read(input string what, input int row, input logic [63:0] data);
    logic [63:0] second;
    access(1'b1, 1'b0, row, '0);
    second = data;
    if (fault_on_second && row == fault_row) begin
      fault_reads = fault_reads + 1;
      if (fault_count == 0 || fault_reads == fault_count) begin
        second[fault_bit] = ~second[fault_bit];
      end
    end
    expect_rows(what, data, second);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    fault_reads = 0;
    fault_row = -1;
    fault_bit = 0;
    fault_count = 0;
    fault_on_second = 1'b0;
    if ($value$plusargs("sram_fault_path=%s", fault_path)) begin
      void'($value$plusargs("sram_fault_row=%d", fault_row));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_count=%d", fault_count));
      fault_on_second = fault_path == "u_second";
    end

    // write overwrites the old contents
    access(1'b1, 1'b1, 5, 64'h0123_4567_89AB_CDEF);
    access(1'b1, 1'b1, 5, 64'hF0F0_0000_0000_0F0F);
    access(1'b1, 1'b1, 6, 64'h1111_2222_3333_4444);
    expect_read("overwrite", 5, 64'hF0F0_0000_0000_0F0F);
    expect_read("second row", 6, 64'h1111_2222_3333_4444);

    // rd_out holds while ce is low and during a write
    repeat (3) @(negedge clk);
    expect_rows("hold with ce low", 64'h1111_2222_3333_4444, 64'h1111_2222_3333_4444);
    access(1'b1, 1'b1, 7, 64'hDEAD_BEEF_DEAD_BEEF);
    expect_rows("hold during write", 64'h1111_2222_3333_4444, 64'h1111_2222_3333_4444);
    access(1'b0, 1'b0, 5, '0);
    expect_rows("hold after idle", 64'h1111_2222_3333_4444, 64'h1111_2222_3333_4444);

    // repeated reads of the fault row
    for (int i = 0; i < 4; i++) begin
      expect_read("repeat read", 5, 64'hF0F0_0000_0000_0F0F);
      expect_read("other row", 7, 64'hDEAD_BEEF_DEAD_BEEF);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
