// Two-stage atomic ALU shared by the reduction tree nodes and the bank ALUs.
module atu_op_unit (
  input  logic        clk,
  input  logic [3:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] compare,
  output logic [31:0] result
);

  import atu_pkg::*;

  // FLOATING-POINT ADD
  logic [31:0] float_sum;

  atu_fp_add u_fp_add (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (float_sum)
  );

  // ORDERING
  // Signed, unsigned and FP32 min and max share one unsigned comparator. The
  // FP32 key inverts negative values and sets the sign of positive ones,
  // which puts -0 just below +0.
  logic        signed_order;
  logic        float_order;
  logic [31:0] a_key;
  logic [31:0] b_key;
  logic        a_less;
  logic [31:0] minimum;
  logic [31:0] maximum;
  logic        float_nan;

  assign signed_order = (op == OP_SMIN) | (op == OP_SMAX);
  assign float_order = (op == OP_FMIN) | (op == OP_FMAX);

  always_comb begin
    a_key = a;
    b_key = b;
    if (signed_order) begin
      a_key[31] = ~a[31];
      b_key[31] = ~b[31];
    end else if (float_order) begin
      a_key = a[31] ? ~a : {1'b1, a[30:0]};
      b_key = b[31] ? ~b : {1'b1, b[30:0]};
    end
  end

  assign a_less = a_key < b_key;
  assign minimum = a_less ? a : b;
  assign maximum = a_less ? b : a;
  assign float_nan = ((&a[30:23]) & (|a[22:0])) | ((&b[30:23]) & (|b[22:0]));

  // INTEGER RESULT
  logic [31:0] integer_result;

  always_comb begin
    case (op)
      OP_ADD: integer_result = a + b;
      OP_SMIN: integer_result = minimum;
      OP_SMAX: integer_result = maximum;
      OP_UMIN: integer_result = minimum;
      OP_UMAX: integer_result = maximum;
      OP_AND: integer_result = a & b;
      OP_OR: integer_result = a | b;
      OP_XOR: integer_result = a ^ b;
      OP_XCHG: integer_result = b;
      OP_FMIN: integer_result = float_nan ? FP_CANONICAL_NAN : minimum;
      OP_FMAX: integer_result = float_nan ? FP_CANONICAL_NAN : maximum;
      OP_CAS: integer_result = (a == compare) ? b : a;
      default: integer_result = a;
    endcase
  end

  // STAGE REGISTER
  logic [31:0] integer_result_q;
  logic        float_add_q;

  always_ff @(posedge clk) begin
    integer_result_q <= integer_result;
    float_add_q <= op == OP_FADD;
  end

  // STAGE 2
  assign result = float_add_q ? float_sum : integer_result_q;

endmodule
