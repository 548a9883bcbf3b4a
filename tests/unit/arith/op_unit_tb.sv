// Vector testbench for atu_op_unit, one operation a cycle.
module op_unit_tb;

  logic        clk;
  logic [3:0]  op;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] compare;
  logic [31:0] result;

  atu_op_unit dut (
    .clk     (clk),
    .op      (op),
    .a       (a),
    .b       (b),
    .compare (compare),
    .result  (result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  string       path;
  int          file;
  int          count;
  int          fields;
  int          errors = 0;
  int          checked = 0;
  logic [3:0]  next_op;
  logic [31:0] next_a;
  logic [31:0] next_b;
  logic [31:0] next_compare;
  logic [31:0] next_expected;
  logic [31:0] expected;
  logic [3:0]  expected_op;
  logic [31:0] expected_a;
  logic [31:0] expected_b;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL op_unit: no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL op_unit: cannot open %s", path);
    end
    fields = $fscanf(file, "%h\n", count);
    if (fields != 1 || count == 0) begin
      $fatal(1, "FAIL op_unit: no vectors in %s", path);
    end

    // Inputs change on the falling edge. The result of the previous vector
    // is checked there, one cycle after its inputs.
    for (int i = 0; i <= count; i++) begin
      @(negedge clk);
      if (i > 0) begin
        checked++;
        if (result !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH op %0d a %08h b %08h: got %08h, expected %08h",
                     expected_op, expected_a, expected_b, result, expected);
          end
        end
      end
      if (i < count) begin
        fields = $fscanf(file, "%h %h %h %h %h\n", next_op, next_a, next_b, next_compare, next_expected);
        if (fields != 5) begin
          $fatal(1, "FAIL op_unit: vector %0d unreadable", i);
        end
        op = next_op;
        a = next_a;
        b = next_b;
        compare = next_compare;
        expected = next_expected;
        expected_op = next_op;
        expected_a = next_a;
        expected_b = next_b;
      end
    end

    if (errors == 0 && checked == count) begin
      $display("PASS op_unit: %0d vectors", checked);
    end else begin
      $fatal(1, "FAIL op_unit: %0d of %0d vectors wrong", errors, checked);
    end
    $finish;
  end

endmodule
