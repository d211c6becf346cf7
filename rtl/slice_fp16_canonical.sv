// FP16 canonical form

module slice_fp16_canonical (
  input  logic [15:0] operand,
  output logic [15:0] result
);

  logic zero_exponent;
  logic full_exponent;
  logic nonzero_mantissa;

  assign zero_exponent = operand[14:10] == 5'd0;
  assign full_exponent = operand[14:10] == 5'd31;
  assign nonzero_mantissa = operand[9:0] != 10'd0;

  // Flush zero, subnormal and NaN, clamp infinity
  assign result = (zero_exponent || (full_exponent && nonzero_mantissa)) ? 16'h0000 : full_exponent ? {operand[15], 15'h7BFF} : operand;

endmodule
