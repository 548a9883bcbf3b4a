// Two-flop synchronizer for a single-bit level, with an asynchronous clear.
module atu_sync_clear (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
