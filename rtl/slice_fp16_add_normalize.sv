// FP16 adder normalization

module slice_fp16_add_normalize (
  input  logic        sum_sign,
  input  logic [4:0]  sum_exponent,
  input  logic [14:0] sum_magnitude,
  output logic        normal_zero,
  output logic        normal_sign,
  output logic [6:0]  normal_exponent,
  output logic [14:0] normal_magnitude
);

  logic [3:0]  leading_zeros;
  logic [14:0] shift8;
  logic [14:0] shift4;
  logic [14:0] shift2;

  // Shift out the leading zeros while counting them
  assign leading_zeros[3] = sum_magnitude[14:7] == 8'd0;
  assign shift8 = leading_zeros[3] ? {sum_magnitude[6:0], 8'd0} : sum_magnitude;
  assign leading_zeros[2] = shift8[14:11] == 4'd0;
  assign shift4 = leading_zeros[2] ? {shift8[10:0], 4'd0} : shift8;
  assign leading_zeros[1] = shift4[14:13] == 2'd0;
  assign shift2 = leading_zeros[1] ? {shift4[12:0], 2'd0} : shift4;
  assign leading_zeros[0] = !shift2[14];
  assign normal_magnitude = leading_zeros[0] ? {shift2[13:0], 1'b0} : shift2;

  // Adjust the exponent, counted from one place above the larger operand
  assign normal_exponent = {2'd0, sum_exponent} + 7'd1 - {3'd0, leading_zeros};
  assign normal_zero = sum_magnitude == 15'd0;
  assign normal_sign = sum_sign;

endmodule
