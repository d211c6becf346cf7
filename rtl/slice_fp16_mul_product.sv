// FP16 multiplier partial product tree

module slice_fp16_mul_product (
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic        product_zero,
  output logic        product_sign,
  output logic [5:0]  product_exponent,
  output logic [21:0] product_sum,
  output logic [21:0] product_carry
);

  logic [10:0] significand_a;
  logic [10:0] significand_b;
  logic [21:0] partial [11];
  logic [21:0] level1 [8];
  logic [21:0] level2 [6];
  logic [21:0] level3 [4];
  logic [21:0] level4 [3];
  logic [21:0] level5 [2];

  // Carry-save add three rows
  function automatic logic [43:0] compress(input logic [21:0] x, input logic [21:0] y, input logic [21:0] z);
    logic [21:0] bit_sum;
    logic [21:0] bit_carry;
    bit_sum = x ^ y ^ z;
    bit_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {bit_carry, bit_sum};
  endfunction

  // Combine sign, exponent and zero
  assign product_zero = (operand_a[14:10] == 5'd0) || (operand_b[14:10] == 5'd0);
  assign product_sign = operand_a[15] ^ operand_b[15];
  assign product_exponent = {1'b0, operand_a[14:10]} + {1'b0, operand_b[14:10]};

  // Form the partial products
  assign significand_a = {1'b1, operand_a[9:0]};
  assign significand_b = {1'b1, operand_b[9:0]};

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      partial[i] = significand_b[i] ? {11'd0, significand_a} << i : 22'd0;
    end
  end

  // Reduce eleven rows to two
  assign {level1[1], level1[0]} = compress(partial[0], partial[1], partial[2]);
  assign {level1[3], level1[2]} = compress(partial[3], partial[4], partial[5]);
  assign {level1[5], level1[4]} = compress(partial[6], partial[7], partial[8]);
  assign level1[6] = partial[9];
  assign level1[7] = partial[10];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

  // Leave the carries unresolved for the rounding stage
  assign product_sum = level5[0];
  assign product_carry = level5[1];

endmodule
