// Blend of one color channel

module slice_color_channel (
  input  logic        clk_stage3,
  input  logic        clk_stage4,
  input  logic        clk_stage5,
  input  logic        clk_stage6,
  input  logic [15:0] source,
  input  logic [15:0] source_inverse,
  input  logic [15:0] source_alpha,
  input  logic [15:0] source_alpha_inverse,
  input  logic [15:0] destination,
  input  logic [15:0] destination_inverse,
  input  logic [15:0] destination_alpha,
  input  logic [15:0] destination_alpha_inverse,
  input  logic [9:0]  source_select,
  input  logic [9:0]  destination_select,
  input  logic        negate_source,
  input  logic        negate_destination,
  output logic [15:0] result
);

  logic [15:0] choice [10];
  logic [15:0] source_weight;
  logic [15:0] destination_weight;

  logic        source_zero;
  logic        source_sign;
  logic [5:0]  source_exponent;
  logic [21:0] source_sum;
  logic [21:0] source_carry;
  logic        destination_zero;
  logic        destination_sign;
  logic [5:0]  destination_exponent;
  logic [21:0] destination_sum;
  logic [21:0] destination_carry;

  logic        source_zero_3;
  logic        source_sign_3;
  logic [5:0]  source_exponent_3;
  logic [21:0] source_sum_3;
  logic [21:0] source_carry_3;
  logic        destination_zero_3;
  logic        destination_sign_3;
  logic [5:0]  destination_exponent_3;
  logic [21:0] destination_sum_3;
  logic [21:0] destination_carry_3;

  logic [15:0] source_term;
  logic [15:0] destination_term;
  logic [15:0] source_term_4;
  logic [15:0] destination_term_4;

  logic        sum_sign;
  logic [4:0]  sum_exponent;
  logic [14:0] sum_magnitude;
  logic        sum_sign_5;
  logic [4:0]  sum_exponent_5;
  logic [14:0] sum_magnitude_5;

  logic        normal_zero;
  logic        normal_sign;
  logic [6:0]  normal_exponent;
  logic [14:0] normal_magnitude;
  logic        normal_zero_6;
  logic        normal_sign_6;
  logic [6:0]  normal_exponent_6;
  logic [14:0] normal_magnitude_6;

  // Select the factors, one-hot by factor code
  assign choice[0] = 16'h0000;
  assign choice[1] = 16'h3C00;
  assign choice[2] = source;
  assign choice[3] = source_inverse;
  assign choice[4] = source_alpha;
  assign choice[5] = source_alpha_inverse;
  assign choice[6] = destination;
  assign choice[7] = destination_inverse;
  assign choice[8] = destination_alpha;
  assign choice[9] = destination_alpha_inverse;

  always_comb begin
    source_weight = 16'h0000;
    destination_weight = 16'h0000;
    for (int i = 1; i < 10; i++) begin
      source_weight = source_weight | (source_select[i] ? choice[i] : 16'h0000);
      destination_weight = destination_weight | (destination_select[i] ? choice[i] : 16'h0000);
    end
  end

  // Multiply, first half
  slice_fp16_mul_product u_source_product (
    .operand_a           (source),
    .operand_b           (source_weight),
    .product_zero        (source_zero),
    .product_sign        (source_sign),
    .product_exponent    (source_exponent),
    .product_sum         (source_sum),
    .product_carry       (source_carry)
  );

  slice_fp16_mul_product u_destination_product (
    .operand_a           (destination),
    .operand_b           (destination_weight),
    .product_zero        (destination_zero),
    .product_sign        (destination_sign),
    .product_exponent    (destination_exponent),
    .product_sum         (destination_sum),
    .product_carry       (destination_carry)
  );

  always_ff @(posedge clk_stage3) begin
    source_zero_3 <= source_zero;
    source_sign_3 <= source_sign;
    source_exponent_3 <= source_exponent;
    source_sum_3 <= source_sum;
    source_carry_3 <= source_carry;
    destination_zero_3 <= destination_zero;
    destination_sign_3 <= destination_sign;
    destination_exponent_3 <= destination_exponent;
    destination_sum_3 <= destination_sum;
    destination_carry_3 <= destination_carry;
  end

  // Multiply, second half
  slice_fp16_mul_round u_source_round (
    .product_zero        (source_zero_3),
    .product_sign        (source_sign_3),
    .product_exponent    (source_exponent_3),
    .product_sum         (source_sum_3),
    .product_carry       (source_carry_3),
    .result              (source_term)
  );

  slice_fp16_mul_round u_destination_round (
    .product_zero        (destination_zero_3),
    .product_sign        (destination_sign_3),
    .product_exponent    (destination_exponent_3),
    .product_sum         (destination_sum_3),
    .product_carry       (destination_carry_3),
    .result              (destination_term)
  );

  always_ff @(posedge clk_stage4) begin
    source_term_4 <= source_term;
    destination_term_4 <= destination_term;
  end

  // Align and add with the equation's signs
  slice_fp16_add_align u_align (
    .operand_a     ({source_term_4[15] ^ negate_source, source_term_4[14:0]}),
    .operand_b     ({destination_term_4[15] ^ negate_destination, destination_term_4[14:0]}),
    .sum_sign      (sum_sign),
    .sum_exponent  (sum_exponent),
    .sum_magnitude (sum_magnitude)
  );

  always_ff @(posedge clk_stage5) begin
    sum_sign_5 <= sum_sign;
    sum_exponent_5 <= sum_exponent;
    sum_magnitude_5 <= sum_magnitude;
  end

  // Normalize
  slice_fp16_add_normalize u_normalize (
    .sum_sign         (sum_sign_5),
    .sum_exponent     (sum_exponent_5),
    .sum_magnitude    (sum_magnitude_5),
    .normal_zero      (normal_zero),
    .normal_sign      (normal_sign),
    .normal_exponent  (normal_exponent),
    .normal_magnitude (normal_magnitude)
  );

  always_ff @(posedge clk_stage6) begin
    normal_zero_6 <= normal_zero;
    normal_sign_6 <= normal_sign;
    normal_exponent_6 <= normal_exponent;
    normal_magnitude_6 <= normal_magnitude;
  end

  // Round; the caller registers the result
  slice_fp16_add_round u_round (
    .normal_zero      (normal_zero_6),
    .normal_sign      (normal_sign_6),
    .normal_exponent  (normal_exponent_6),
    .normal_magnitude (normal_magnitude_6),
    .result           (result)
  );

endmodule
