// Checks the access order and result timing of one BIST controller against March C-.
module tb_march_checker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       done,
  input  logic       fail,
  input  logic       ce,
  input  logic       we,
  input  logic [7:0] addr,
  input  logic       write_one
);

  localparam int ACCESSES = 10 * 256;
  localparam int START_TO_DONE = ACCESSES + 4;   // edges from the edge that samples start

  int index;                       // accesses since the last start
  int edges;                       // edges since the last start
  int runs_completed;
  int errors;
  logic done_before;
  logic fail_before;

  // Access n of a run: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  task automatic expected_access(input int n, output logic write, output logic value,
                                 output logic [7:0] row);
    int element;
    int step;
    element = (n < 256) ? 0 : (n < 2304) ? 1 + (n - 256) / 512 : 5;
    case (element)
      0: step = n;
      5: step = n - 2304;
      default: step = (n - 256 - 512 * (element - 1)) / 2;
    endcase
    write = (element == 0) || ((element != 5) && (((n - 256) % 2) == 1));
    case (element)
      0: value = 1'b0;
      1: value = write;
      2: value = !write;
      3: value = write;
      4: value = !write;
      default: value = 1'b0;
    endcase
    row = (element == 3 || element == 4) ? 8'(255 - step) : 8'(step);
  endtask

  initial begin
    index = ACCESSES;
    edges = 0;
    runs_completed = 0;
    errors = 0;
  end

  // ACCESS ORDER
  always @(posedge clk) begin
    logic write;
    logic value;
    logic [7:0] row;
    if (!rst_n) begin
      index = ACCESSES;
    end else begin
      if (ce) begin
        if (index >= ACCESSES) begin
          errors++;
          $display("%t %m: access outside a run (addr %0d)", $time, addr);
        end else begin
          expected_access(index, write, value, row);
          if (we !== write || addr !== row || (write && write_one !== value)) begin
            errors++;
            $display("%t %m: access %0d is we=%b addr=%0d value=%b, expected we=%b addr=%0d value=%b",
                     $time, index, we, addr, write_one, write, row, value);
          end
          index++;
          if (index == ACCESSES) begin
            runs_completed++;
          end
        end
      end
      if (start) begin
        index = 0;
        edges = 0;
      end else begin
        edges++;
      end
    end
  end

  // RESULT TIMING
  always @(negedge clk) begin
    if (done && !done_before) begin
      if (fail !== fail_before) begin
        errors++;
        $display("%t %m: fail changed on the edge that raised done", $time);
      end
      if (index != ACCESSES) begin
        errors++;
        $display("%t %m: done after %0d accesses", $time, index);
      end
      if (edges != START_TO_DONE) begin
        errors++;
        $display("%t %m: done %0d edges after start", $time, edges);
      end
    end
    done_before = done;
    fail_before = fail;
  end

endmodule
