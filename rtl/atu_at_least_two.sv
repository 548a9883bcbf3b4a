// Flags a 16-bit word with at least one and with at least two bits set.
module atu_at_least_two (
  input  logic [15:0] value,
  output logic        at_least_one,
  output logic        at_least_two
);

  // PAIRS
  logic [7:0] pair_any;
  logic [7:0] pair_two;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_any[i] = value[2 * i] | value[2 * i + 1];
      pair_two[i] = value[2 * i] & value[2 * i + 1];
    end
  end

  // NIBBLES
  logic [3:0] nibble_any;
  logic [3:0] nibble_two;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      nibble_any[i] = pair_any[2 * i] | pair_any[2 * i + 1];
      nibble_two[i] = pair_two[2 * i] | pair_two[2 * i + 1] | (pair_any[2 * i] & pair_any[2 * i + 1]);
    end
  end

  // BYTES
  logic [1:0] byte_any;
  logic [1:0] byte_two;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      byte_any[i] = nibble_any[2 * i] | nibble_any[2 * i + 1];
      byte_two[i] = nibble_two[2 * i] | nibble_two[2 * i + 1] | (nibble_any[2 * i] & nibble_any[2 * i + 1]);
    end
  end

  // WORD
  assign at_least_one = byte_any[0] | byte_any[1];
  assign at_least_two = byte_two[0] | byte_two[1] | (byte_any[0] & byte_any[1]);

endmodule
