`timescale 1ns/1ps

// Shifts a pseudo-random pattern into one scan chain and compares what leaves it.
module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int LENGTH = 1,                   // flops from scan_in to scan_out
  parameter bit INVERTED = 1'b0,              // odd number of inversions along the chain
  parameter int PATTERN_BITS = 256
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed
);

  logic pattern [PATTERN_BITS];
  logic [15:0] lfsr;
  int shifts = 0;
  int driven = 0;
  int mismatches = 0;
  int first_mismatch = -1;

  // x^16 + x^14 + x^13 + x^11 + 1
  task automatic drive_next();
    scan_in = lfsr[0];
    if (driven < PATTERN_BITS) begin
      pattern[driven] = lfsr[0];
    end
    lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
    driven++;
  endtask

  // The first bit is driven at once, because the clock may rise before it first falls.
  initial begin
    done = 1'b0;
    passed = 1'b0;
    lfsr = 16'h0001 + 16'(CHAIN) * 16'h03C5;
    drive_next();
  end

  always @(posedge clock) begin
    shifts <= shifts + 1;
  end

  // SHIFT AND COMPARE
  // Bit n is driven after n shifts, enters at shift n + 1 and stands at scan_out after shift n + LENGTH.
  always @(negedge clock) begin
    if (!done) begin
      if (LENGTH < 1) begin
        $display("CHAIN %0d: no flops found, FAIL", CHAIN);
        done = 1'b1;
      end else begin
        if (shifts >= LENGTH) begin
          if (scan_out !== (pattern[shifts - LENGTH] ^ INVERTED)) begin
            mismatches++;
            if (first_mismatch < 0) begin
              first_mismatch = shifts;
            end
          end
          if (shifts - LENGTH == PATTERN_BITS - 1) begin
            passed = (mismatches == 0);
            done = 1'b1;
            if (passed) begin
              $display("CHAIN %0d: %0d flops, %0s, %0d bits out as shifted in, PASS",
                       CHAIN, LENGTH, INVERTED ? "inverting" : "not inverting", PATTERN_BITS);
            end else begin
              $display("CHAIN %0d: %0d flops, %0s, %0d of %0d bits wrong, first after shift %0d, FAIL",
                       CHAIN, LENGTH, INVERTED ? "inverting" : "not inverting", mismatches, PATTERN_BITS,
                       first_mismatch);
            end
          end
        end

        if (driven == shifts) begin
          drive_next();
        end
      end
    end
  end

endmodule
