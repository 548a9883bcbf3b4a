// Leading-zero count of a 32-bit word, built as a tree of halves.
module atu_leading_zeros (
  input  logic [31:0] value,
  output logic [4:0]  count     // 31 for a zero word
);

  // PAIRS
  logic [15:0] pair_zero;
  logic [15:0] pair_count;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_zero[i] = ~value[2 * i + 1] & ~value[2 * i];
      pair_count[i] = ~value[2 * i + 1];
    end
  end

  // NIBBLES
  logic [7:0]  nibble_zero;
  logic [1:0]  nibble_count [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      nibble_zero[i] = pair_zero[2 * i + 1] & pair_zero[2 * i];
      if (pair_zero[2 * i + 1]) begin
        nibble_count[i] = {1'b1, pair_count[2 * i]};
      end else begin
        nibble_count[i] = {1'b0, pair_count[2 * i + 1]};
      end
    end
  end

  // BYTES
  // The lowest byte needs no zero flag.
  logic [3:1]  byte_zero;
  logic [2:0]  byte_count [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (nibble_zero[2 * i + 1]) begin
        byte_count[i] = {1'b1, nibble_count[2 * i]};
      end else begin
        byte_count[i] = {1'b0, nibble_count[2 * i + 1]};
      end
    end
    for (int i = 1; i < 4; i++) begin
      byte_zero[i] = nibble_zero[2 * i + 1] & nibble_zero[2 * i];
    end
  end

  // HALVES
  logic        upper_zero;
  logic [3:0]  upper_count;
  logic [3:0]  lower_count;

  assign upper_zero = byte_zero[3] & byte_zero[2];
  assign upper_count = byte_zero[3] ? {1'b1, byte_count[2]} : {1'b0, byte_count[3]};
  assign lower_count = byte_zero[1] ? {1'b1, byte_count[0]} : {1'b0, byte_count[1]};

  // WORD
  assign count = upper_zero ? {1'b1, lower_count} : {1'b0, upper_count};

endmodule
