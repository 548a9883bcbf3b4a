// Vector testbench for atu_reduce, one pass a cycle with resets.
module reduce_tb;

  import atu_pkg::*;

  logic                        clk;
  logic                        rst_n;
  logic                        pass_valid;
  logic                        pass_phase;
  logic [3:0]                  pass_op;
  logic                        pass_return;
  logic [LANES*INDEX_BITS-1:0] pass_index;
  logic [LANES*32-1:0]         pass_operand;
  logic [LANES*32-1:0]         pass_compare;
  logic [2*LANES-1:0]          pass_select;
  logic                        out_valid;
  logic                        out_phase;
  logic [3:0]                  out_op;
  logic                        out_return;
  logic [1:0]                  bank_valid;
  logic [2*INDEX_BITS-1:0]     bank_index;
  logic [63:0]                 bank_value;
  logic [63:0]                 bank_compare;
  logic [7:0]                  bank_lane;

  atu_reduce dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pass_valid   (pass_valid),
    .pass_phase   (pass_phase),
    .pass_op      (pass_op),
    .pass_return  (pass_return),
    .pass_index   (pass_index),
    .pass_operand (pass_operand),
    .pass_compare (pass_compare),
    .pass_select  (pass_select),
    .out_valid    (out_valid),
    .out_phase    (out_phase),
    .out_op       (out_op),
    .out_return   (out_return),
    .bank_valid   (bank_valid),
    .bank_index   (bank_index),
    .bank_value   (bank_value),
    .bank_compare (bank_compare),
    .bank_lane    (bank_lane)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // VECTORS
  string                       path;
  int                          file;
  int                          fields;
  int                          count;
  int                          inputs;
  int                          errors = 0;
  int                          passes = 0;
  int                          sums = 0;
  logic                        next_reset;
  logic                        next_valid;
  logic                        next_phase;
  logic [3:0]                  next_op;
  logic                        next_return;
  logic [2*LANES-1:0]          next_select;
  logic [LANES*INDEX_BITS-1:0] next_index;
  logic [LANES*32-1:0]         next_operand;
  logic [LANES*32-1:0]         next_compare;
  logic                        expect_valid;
  logic                        expect_phase;
  logic [3:0]                  expect_op;
  logic                        expect_return;
  logic [1:0]                  expect_bank_valid;
  logic [2*INDEX_BITS-1:0]     expect_index;
  logic [63:0]                 expect_value;
  logic [63:0]                 expect_compare;
  logic [7:0]                  expect_lane;
  logic [3:0]                  expect_check;   // value 0, value 1, compare 0, compare 1

  task automatic report(input string what, input logic [63:0] got, input logic [63:0] want, input int cycle);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH cycle %0d %s: got %0h, expected %0h", cycle, what, got, want);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    pass_valid = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL reduce: no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL reduce: cannot open %s", path);
    end
    fields = $fscanf(file, "%h %h\n", count, inputs);
    if (fields != 2 || count == 0) begin
      $fatal(1, "FAIL reduce: no vectors in %s", path);
    end
    if (inputs != TREE_INPUTS) begin
      $fatal(1, "FAIL reduce: vectors for %0d tree inputs, design has %0d", inputs, TREE_INPUTS);
    end

    // Each line drives one cycle and holds what the outputs must show in it.
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge clk);
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       next_reset, next_valid, next_phase, next_op, next_return, next_select,
                       next_index, next_operand, next_compare,
                       expect_valid, expect_phase, expect_op, expect_return, expect_bank_valid,
                       expect_index, expect_value, expect_compare, expect_lane, expect_check);
      if (fields != 19) begin
        $fatal(1, "FAIL reduce: line %0d unreadable", cycle + 2);
      end

      // CHECK
      if (out_valid !== expect_valid) begin
        report("out_valid", 64'(out_valid), 64'(expect_valid), cycle);
      end
      if (!expect_valid && bank_valid !== 2'b00) begin
        report("bank_valid", 64'(bank_valid), 64'd0, cycle);
      end
      if (expect_valid) begin
        passes++;
        if (out_phase !== expect_phase || out_op !== expect_op || out_return !== expect_return) begin
          report("phase, op, return", {58'd0, out_phase, out_op, out_return},
                 {58'd0, expect_phase, expect_op, expect_return}, cycle);
        end
        if (bank_valid !== expect_bank_valid) begin
          report("bank_valid", 64'(bank_valid), 64'(expect_bank_valid), cycle);
        end
        for (int bank = 0; bank < 2; bank++) begin
          if (expect_bank_valid[bank]) begin
            if (bank_index[bank * INDEX_BITS +: INDEX_BITS] !== expect_index[bank * INDEX_BITS +: INDEX_BITS]) begin
              report($sformatf("bank %0d index", bank), 64'(bank_index[bank * INDEX_BITS +: INDEX_BITS]),
                     64'(expect_index[bank * INDEX_BITS +: INDEX_BITS]), cycle);
            end
            if (bank_lane[bank * 4 +: 4] !== expect_lane[bank * 4 +: 4]) begin
              report($sformatf("bank %0d lane", bank), 64'(bank_lane[bank * 4 +: 4]),
                     64'(expect_lane[bank * 4 +: 4]), cycle);
            end
          end
          if (expect_check[bank]) begin
            sums++;
            if (bank_value[bank * 32 +: 32] !== expect_value[bank * 32 +: 32]) begin
              report($sformatf("bank %0d value, op %0d", bank, expect_op), 64'(bank_value[bank * 32 +: 32]),
                     64'(expect_value[bank * 32 +: 32]), cycle);
            end
          end
          if (expect_check[bank + 2] && bank_compare[bank * 32 +: 32] !== expect_compare[bank * 32 +: 32]) begin
            report($sformatf("bank %0d compare", bank), 64'(bank_compare[bank * 32 +: 32]),
                   64'(expect_compare[bank * 32 +: 32]), cycle);
          end
        end
      end

      // DRIVE
      rst_n = ~next_reset;
      pass_valid = next_valid;
      pass_phase = next_phase;
      pass_op = next_op;
      pass_return = next_return;
      pass_select = next_select;
      pass_index = next_index;
      pass_operand = next_operand;
      pass_compare = next_compare;
    end

    if (errors == 0 && passes > 0 && sums > 0) begin
      $display("PASS reduce: %0d cycles, %0d passes, %0d bank sums, TREE_INPUTS %0d", count, passes, sums, TREE_INPUTS);
    end else begin
      $fatal(1, "FAIL reduce: %0d mismatches over %0d passes", errors, passes);
    end
    $finish;
  end

endmodule
