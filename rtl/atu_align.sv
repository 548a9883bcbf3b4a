// Right shift of a significand with guard and round bits and a sticky flag.
module atu_align (
  input  logic [23:0] significand,
  input  logic [4:0]  distance,
  output logic [26:0] shifted,     // significand, guard, round, sticky position
  output logic        lost          // a one was shifted out
);

  // Stages take the low distance bits first, because a subtractor delivers
  // those first.
  logic [26:0] stage [6];
  logic [5:0]  dropped;

  assign stage[0] = {significand, 3'b000};
  assign dropped[0] = 1'b0;

  for (genvar k = 0; k < 5; k++) begin : g_stage
    assign stage[k + 1] = distance[k] ? stage[k] >> (1 << k) : stage[k];
    assign dropped[k + 1] = dropped[k] | (distance[k] & (|(stage[k] & ((27'd1 << (1 << k)) - 27'd1))));
  end

  assign shifted = stage[5];
  assign lost = dropped[5];

endmodule
