// FP16 adder alignment

module slice_fp16_add_align (
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic        sum_sign,
  output logic [4:0]  sum_exponent,
  output logic [14:0] sum_magnitude
);

  logic        a_larger;
  logic [4:0]  difference_ab;
  logic [4:0]  difference_ba;
  logic [10:0] significand_a;
  logic [10:0] significand_b;
  logic [4:0]  trailing_a;
  logic [4:0]  trailing_b;
  logic [24:0] shifted_a;
  logic [24:0] shifted_b;
  logic [13:0] aligned_a;
  logic [13:0] aligned_b;
  logic        subtract;
  logic [14:0] sum_ab;
  logic [14:0] sum_ba;

  // Shift in explicit mux stages. A shift operator here would let synthesis
  // share one shifter between both alignments and serialize it behind the compare.
  function automatic logic [24:0] shift_right(input logic [24:0] value, input logic [3:0] distance);
    logic [24:0] stage;
    stage = value;
    stage = distance[0] ? {1'd0, stage[24:1]} : stage;
    stage = distance[1] ? {2'd0, stage[24:2]} : stage;
    stage = distance[2] ? {4'd0, stage[24:4]} : stage;
    stage = distance[3] ? {8'd0, stage[24:8]} : stage;
    return stage;
  endfunction

  // Restore the hidden bits
  assign significand_a = {operand_a[14:10] != 5'd0, operand_a[9:0]};
  assign significand_b = {operand_b[14:10] != 5'd0, operand_b[9:0]};

  // Count trailing zeros so that the sticky bit needs no shifted copy.
  // A zero operand counts 31 so that it never sets the sticky bit.
  always_comb begin
    trailing_a = 5'd31;
    trailing_b = 5'd31;
    for (int i = 10; i >= 0; i--) begin
      if (significand_a[i]) begin
        trailing_a = 5'(i);
      end
      if (significand_b[i]) begin
        trailing_b = 5'(i);
      end
    end
  end

  // Align each operand to the other, with guard, round and sticky bits
  assign difference_ab = operand_a[14:10] - operand_b[14:10];
  assign difference_ba = operand_b[14:10] - operand_a[14:10];
  assign shifted_b = shift_right({significand_b, 14'd0}, difference_ab[3:0]);
  assign shifted_a = shift_right({significand_a, 14'd0}, difference_ba[3:0]);
  assign aligned_b = {difference_ab[4] ? 13'd0 : shifted_b[24:12], {1'b0, difference_ab} > {1'b0, trailing_b} + 6'd2};
  assign aligned_a = {difference_ba[4] ? 13'd0 : shifted_a[24:12], {1'b0, difference_ba} > {1'b0, trailing_a} + 6'd2};

  // Add or subtract both ways while the magnitude compare decides
  assign subtract = operand_a[15] ^ operand_b[15];

  slice_fp16_prefix_add #(.WIDTH(15)) u_add_ab (
    .operand_a ({1'b0, significand_a, 3'b000}),
    .operand_b ({1'b0, aligned_b} ^ {15{subtract}}),
    .carry_in  (subtract),
    .sum       (sum_ab),
    .carry_out ()
  );

  slice_fp16_prefix_add #(.WIDTH(15)) u_add_ba (
    .operand_a ({1'b0, significand_b, 3'b000}),
    .operand_b ({1'b0, aligned_a} ^ {15{subtract}}),
    .carry_in  (subtract),
    .sum       (sum_ba),
    .carry_out ()
  );

  // Keep the sum taken from the larger magnitude
  assign a_larger = operand_a[14:0] >= operand_b[14:0];
  assign sum_magnitude = a_larger ? sum_ab : sum_ba;
  assign sum_sign = a_larger ? operand_a[15] : operand_b[15];
  assign sum_exponent = a_larger ? operand_a[14:10] : operand_b[14:10];

endmodule
