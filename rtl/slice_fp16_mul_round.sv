// FP16 multiplier rounding

module slice_fp16_mul_round (
  input  logic        product_zero,
  input  logic        product_sign,
  input  logic [5:0]  product_exponent,
  input  logic [21:0] product_sum,
  input  logic [21:0] product_carry,
  output logic [15:0] result
);

  // Rounding is injected before the carry-propagate add: half an ulp is added
  // for each possible normalization in two parallel adders, and an exact tie
  // clears the last bit. The product of two significands is below 2^22, so
  // neither sum overflows.
  logic [21:0] high_sum;
  logic [21:0] high_carry;
  logic [21:0] low_sum;
  logic [21:0] low_carry;
  logic [21:0] high_total;
  logic [21:0] low_total;
  logic        high;
  logic [10:0] kept;
  logic        tie;
  logic [9:0]  rounded;
  logic [6:0]  biased;
  logic        flush;
  logic        saturate;
  logic [4:0]  exponent;

  // Add half an ulp at bit 10 and at bit 9
  assign high_sum = product_sum ^ product_carry ^ 22'h000400;
  assign high_carry = ((product_sum & product_carry) | ((product_sum ^ product_carry) & 22'h000400)) << 1;
  assign low_sum = product_sum ^ product_carry ^ 22'h000200;
  assign low_carry = ((product_sum & product_carry) | ((product_sum ^ product_carry) & 22'h000200)) << 1;

  slice_fp16_prefix_add #(.WIDTH(22)) u_high (
    .operand_a (high_sum),
    .operand_b (high_carry),
    .carry_in  (1'b0),
    .sum       (high_total),
    .carry_out ()
  );

  slice_fp16_prefix_add #(.WIDTH(22)) u_low (
    .operand_a (low_sum),
    .operand_b (low_carry),
    .carry_in  (1'b0),
    .sum       (low_total),
    .carry_out ()
  );

  // A product that reaches 2^21 after rounding at bit 9 is normalized at bit 10
  assign high = low_total[21];
  assign kept = high ? high_total[21:11] : low_total[20:10];
  assign tie = high ? high_total[10:0] == 11'd0 : low_total[9:0] == 10'd0;

  // Remove the bias that the exponent sum holds twice
  assign biased = {1'b0, product_exponent} + {6'd0, high};
  assign flush = product_zero || biased <= 7'd15;
  assign saturate = biased >= 7'd46;
  assign exponent = 5'(biased - 7'd15);

  // Flush, saturate or pack
  assign rounded = {kept[9:1], kept[0] && !tie};
  assign result = flush ? 16'h0000 : saturate ? {product_sign, 15'h7BFF} : {product_sign, exponent, rounded};

endmodule
