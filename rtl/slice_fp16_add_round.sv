// FP16 adder rounding

module slice_fp16_add_round (
  input  logic        normal_zero,
  input  logic        normal_sign,
  input  logic [6:0]  normal_exponent,
  input  logic [14:0] normal_magnitude,
  output logic [15:0] result
);

  logic        round_up;
  logic [10:0] rounded;
  logic        carry;
  logic        flush;
  logic        flush_unless_carry;
  logic        saturate;
  logic        saturate_on_carry;
  logic [4:0]  exponent;
  logic [9:0]  mantissa;

  // Round to nearest, ties to even
  assign round_up = normal_magnitude[3] && (normal_magnitude[2:0] != 3'd0 || normal_magnitude[4]);

  slice_fp16_prefix_add #(.WIDTH(11)) u_increment (
    .operand_a (normal_magnitude[14:4]),
    .operand_b (11'd0),
    .carry_in  (round_up),
    .sum       (rounded),
    .carry_out (carry)
  );

  // Decide the range before the carry arrives
  assign flush_unless_carry = normal_exponent == 7'd0;
  assign flush = normal_zero || normal_exponent[6] || (flush_unless_carry && !carry);
  assign saturate_on_carry = normal_exponent == 7'd30;
  assign saturate = !normal_exponent[6] && (normal_exponent >= 7'd31 || (saturate_on_carry && carry));
  assign exponent = carry ? normal_exponent[4:0] + 5'd1 : normal_exponent[4:0];

  // Flush, saturate or pack
  assign mantissa = rounded[9:0];
  assign result = flush ? 16'h0000 : saturate ? {normal_sign, 15'h7BFF} : {normal_sign, exponent, mantissa};

endmodule
