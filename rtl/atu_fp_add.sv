// Two-stage IEEE binary32 adder, round to nearest even, subnormals kept.
module atu_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // STAGE 1: ORDER AND ALIGN

  // unpack
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_normal;
  logic        b_normal;
  logic [7:0]  a_scale;        // exponent with subnormals taken as 1
  logic [7:0]  b_scale;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_normal = |a_exponent;
  assign b_normal = |b_exponent;
  assign a_scale = {a_exponent[7:1], a_exponent[0] | ~a_normal};
  assign b_scale = {b_exponent[7:1], b_exponent[0] | ~b_normal};
  assign a_significand = {a_normal, a[22:0]};
  assign b_significand = {b_normal, b[22:0]};
  assign a_nan = (&a_exponent) & (|a[22:0]);
  assign b_nan = (&b_exponent) & (|b[22:0]);
  assign a_infinite = (&a_exponent) & ~(|a[22:0]);
  assign b_infinite = (&b_exponent) & ~(|b[22:0]);

  // order by exponent
  logic        swap;
  logic        subtract;
  logic        same_scale;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  big_scale;
  logic [23:0] big_significand;
  logic [23:0] small_significand;

  assign swap = a_exponent < b_exponent;
  assign subtract = a[31] ^ b[31];
  assign same_scale = a_scale == b_scale;
  assign a_minus_b = a_scale - b_scale;
  assign b_minus_a = b_scale - a_scale;
  assign big_scale = swap ? b_scale : a_scale;
  assign big_significand = swap ? b_significand : a_significand;
  assign small_significand = swap ? a_significand : b_significand;

  // align
  logic [7:0]  distance;
  logic        far;
  logic [26:0] shifted;
  logic        lost;

  assign distance = swap ? b_minus_a : a_minus_b;
  assign far = |distance[7:5];

  atu_align u_align (
    .significand (small_significand),
    .distance    (distance[4:0]),
    .shifted     (shifted),
    .lost        (lost)
  );

  // equal exponents
  // With equal exponents the second significand can be the larger, and the
  // difference would go negative. The operands are then exchanged, which
  // needs no shift.
  logic [23:0] a_minus_b_significand;
  logic [24:0] b_minus_a_significand;
  logic        reverse;

  assign a_minus_b_significand = a_significand - b_significand;
  assign b_minus_a_significand = {1'b0, b_significand} - {1'b0, a_significand};
  assign reverse = subtract & same_scale & ~b_minus_a_significand[24];

  // operands of the sum
  logic [23:0] augend;
  logic [26:0] addend;
  logic        sign;

  always_comb begin
    if (reverse) begin
      augend = b_significand;
      addend = {a_significand, 3'b000};
    end else if (far) begin
      augend = big_significand;
      addend = {26'd0, |small_significand};
    end else begin
      augend = big_significand;
      addend = {shifted[26:1], shifted[0] | lost};
    end
  end

  assign sign = (reverse | swap) ? b[31] : a[31];

  // leading zeros of a cancellation
  // Only exponents at most one apart can cancel. Their exact difference is
  // formed here again from the inputs, in both orders, and counted, so the
  // second stage only shifts. The limit bit sits where the exponent would
  // reach 1, so the count stops there and a tiny result comes out as a
  // subnormal.
  logic [24:0] a_twice_minus_b;
  logic [24:0] b_twice_minus_a;
  logic [27:0] near_total;
  logic [31:0] search;
  logic [4:0]  leading;

  assign a_twice_minus_b = {a_significand, 1'b0} - {1'b0, b_significand};
  assign b_twice_minus_a = {b_significand, 1'b0} - {1'b0, a_significand};

  always_comb begin
    if (!same_scale && swap) begin
      near_total = {1'b0, b_twice_minus_a, 2'b00};
    end else if (!same_scale) begin
      near_total = {1'b0, a_twice_minus_b, 2'b00};
    end else if (reverse) begin
      near_total = {1'b0, b_minus_a_significand[23:0], 3'b000};
    end else begin
      near_total = {1'b0, a_minus_b_significand, 3'b000};
    end
  end

  always_comb begin
    search = {near_total, 4'b1111};
    for (int i = 0; i < 27; i++) begin
      if (big_scale == 8'(27 - i)) begin
        search[i + 4] = 1'b1;
      end
    end
  end

  atu_leading_zeros u_leading_zeros (
    .value (search),
    .count (leading)
  );

  // specials
  logic        nan_result;
  logic        infinite_result;
  logic        zero_result;

  assign nan_result = a_nan | b_nan | (a_infinite & b_infinite & subtract);
  assign infinite_result = a_infinite | b_infinite;
  assign zero_result = subtract & (a[30:0] == b[30:0]);

  // STAGE REGISTER
  logic [23:0] augend_q;
  logic [26:0] addend_q;
  logic        subtract_q;
  logic [7:0]  scale_q;
  logic [4:0]  leading_q;
  logic        sign_q;
  logic        nan_q;
  logic        infinite_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    augend_q <= augend;
    addend_q <= addend;
    subtract_q <= subtract;
    scale_q <= big_scale;
    leading_q <= leading;
    sign_q <= sign;
    nan_q <= nan_result;
    infinite_q <= infinite_result;
    zero_q <= zero_result;
  end

  // STAGE 2: ADD, NORMALIZE, ROUND, PACK

  // add or subtract
  logic [27:0] total;

  assign total = {1'b0, augend_q, 3'b000} + ({1'b0, addend_q} ^ {28{subtract_q}}) + {27'd0, subtract_q};

  // A carry out, a sum already normalized and a sum one place short need
  // rounding and at most a one-place shift. A deeper cancellation needs the
  // full shift but is exact. The shapes are formed side by side and picked
  // last.

  // carry out, exponent up by one
  // An overflow to infinity is folded in here, because the largest exponent
  // is known from the register long before the sum.
  logic        carry;
  logic [7:0]  carry_exponent;
  logic        carry_round;
  logic [30:0] carry_value;

  assign carry = total[27];
  assign carry_exponent = scale_q + 8'd1;
  assign carry_round = total[3] & ((|total[2:0]) | total[4]);

  always_comb begin
    if (scale_q == 8'd254) begin
      carry_value = {8'hFF, 23'd0};
    end else begin
      carry_value = {carry_exponent, total[26:4]} + {30'd0, carry_round};
    end
  end

  // already normalized, or subnormal at the smallest exponent
  logic        plain;
  logic        plain_round;
  logic [30:0] plain_value;

  assign plain = total[26] | (scale_q == 8'd1);
  assign plain_round = total[2] & ((|total[1:0]) | total[3]);
  assign plain_value = {total[26] ? scale_q : 8'd0, total[25:3]} + {30'd0, plain_round};

  // one place short after a subtraction, or subnormal
  logic        short;
  logic        short_round;
  logic [30:0] short_value;

  assign short = total[25] | (scale_q == 8'd2);
  assign short_round = total[1] & (total[0] | total[2]);
  assign short_value = {total[25] ? scale_q - 8'd1 : 8'd0, total[24:2]} + {30'd0, short_round};

  // cancellation
  logic [23:0] normalized;
  logic [7:0]  cancel_exponent;
  logic [30:0] cancel_value;

  assign normalized = 24'((total << leading_q) >> 4);
  assign cancel_exponent = carry_exponent - {3'd0, leading_q};
  assign cancel_value = {normalized[23] ? cancel_exponent : 8'd0, normalized[22:0]};

  // result
  // Specials depend on the register alone, and the shape, which comes last
  // out of the adder, drives the final select.
  logic [30:0] magnitude;
  logic        special;
  logic [31:0] special_value;

  always_comb begin
    if (carry) begin
      magnitude = carry_value;
    end else if (plain) begin
      magnitude = plain_value;
    end else if (short) begin
      magnitude = short_value;
    end else begin
      magnitude = cancel_value;
    end
  end

  assign special = nan_q | infinite_q | zero_q;

  always_comb begin
    if (nan_q) begin
      special_value = atu_pkg::FP_CANONICAL_NAN;
    end else if (infinite_q) begin
      special_value = {sign_q, 8'hFF, 23'd0};
    end else begin
      special_value = 32'd0;
    end
  end

  assign sum = special ? special_value : {sign_q, magnitude};

endmodule
