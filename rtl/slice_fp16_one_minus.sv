// FP16 one minus

module slice_fp16_one_minus (
  input  logic [15:0] operand,
  output logic [15:0] result
);

  // The result is one minus the canonical form of the operand. Each exponent
  // range has its own short path, computed in parallel, so that no full
  // adder sits in series.
  logic        sign;
  logic [4:0]  exponent;
  logic [9:0]  mantissa;
  logic [10:0] significand;
  logic        flushed;
  logic        infinite;

  logic [25:0] below_shifted;
  logic [10:0] below_integer;
  logic        below_round;
  logic [10:0] below_operand;
  logic [10:0] below_sum;
  logic        below_carry;
  logic [15:0] below_negative;
  logic [15:0] below_positive;
  logic [15:0] below_result;

  logic        near_half;
  logic [10:0] near_value;
  logic [3:0]  near_zeros;
  logic [10:0] near_shift8;
  logic [10:0] near_shift4;
  logic [10:0] near_shift2;
  logic [10:0] near_normalized;
  logic [4:0]  near_exponent;
  logic [15:0] near_result;

  logic [3:0]  above_scale;
  logic [11:0] above_step;
  logic [11:0] above_doubled;
  logic [12:0] above_sum;
  logic [11:0] above_difference;
  logic [10:0] above_kept;
  logic        above_guard;
  logic        above_sticky;
  logic [4:0]  above_exponent;
  logic [10:0] above_rounded;
  logic        above_carry;
  logic [15:0] above_negative_result;
  logic [10:0] above_halved;
  logic [10:0] above_even;
  logic [15:0] above_positive_result;

  assign sign = operand[15];
  assign exponent = operand[14:10];
  assign mantissa = operand[9:0];
  assign significand = {1'b1, mantissa};

  // Detect the special operands
  assign flushed = exponent == 5'd0 || (exponent == 5'd31 && mantissa != 10'd0);
  assign infinite = exponent == 5'd31 && mantissa == 10'd0;

  // Below one in magnitude: the operand shifts into the result's units, by
  // 15 - exponent for a sum and 14 - exponent for a difference. The first is
  // the complement of the exponent, the second starts one place higher.
  assign below_shifted = (sign ? {1'b0, significand, 14'd0} : {significand, 15'd0}) >> ~exponent[3:0];
  assign below_integer = below_shifted[24:14];
  assign below_round = below_shifted[13] && (below_shifted[12:0] != 13'd0 || below_shifted[14]);

  // Add for a negative operand, subtract through the complement for a positive one
  assign below_operand = sign ? below_integer : ~below_integer;

  slice_fp16_prefix_add #(.WIDTH(11)) u_below_add (
    .operand_a (below_operand),
    .operand_b (11'd0),
    .carry_in  (sign ? below_round : !below_round),
    .sum       (below_sum),
    .carry_out (below_carry)
  );

  assign below_negative = below_sum[10] ? 16'h4000 : {6'b001111, below_sum[9:0]};
  assign below_positive = below_carry ? 16'h3C00 : {6'b001110, below_sum[9:0]};
  assign below_result = sign ? below_negative : below_positive;

  // Positive operand in [0.5, 2): the difference is exact
  assign near_half = exponent == 5'd14;

  slice_fp16_prefix_add #(.WIDTH(11)) u_near_negate (
    .operand_a ({1'b0, near_half ? ~mantissa : mantissa}),
    .operand_b (11'd0),
    .carry_in  (near_half),
    .sum       (near_value),
    .carry_out ()
  );

  assign near_zeros[3] = near_value[10:3] == 8'd0;
  assign near_shift8 = near_zeros[3] ? {near_value[2:0], 8'd0} : near_value;
  assign near_zeros[2] = near_shift8[10:7] == 4'd0;
  assign near_shift4 = near_zeros[2] ? {near_shift8[6:0], 4'd0} : near_shift8;
  assign near_zeros[1] = near_shift4[10:9] == 2'd0;
  assign near_shift2 = near_zeros[1] ? {near_shift4[8:0], 2'd0} : near_shift4;
  assign near_zeros[0] = !near_shift2[10];
  assign near_normalized = near_zeros[0] ? {near_shift2[9:0], 1'b0} : near_shift2;
  assign near_exponent = (near_half ? 5'd14 : 5'd15) - {1'b0, near_zeros};
  assign near_result = (near_value == 11'd0) ? 16'h0000 : {!near_half, near_exponent, near_normalized[9:0]};

  // Above one, in half units of the operand: one is 2048 >> (exponent - 15)
  assign above_scale = 4'(exponent - 5'd15);
  assign above_step = 12'd2048 >> above_scale;
  assign above_doubled = {significand, 1'b0};

  slice_fp16_prefix_add #(.WIDTH(13)) u_above_add (
    .operand_a ({1'b0, above_doubled}),
    .operand_b ({1'b0, above_step}),
    .carry_in  (1'b0),
    .sum       (above_sum),
    .carry_out ()
  );

  slice_fp16_prefix_add #(.WIDTH(12)) u_above_subtract (
    .operand_a (above_doubled),
    .operand_b (~above_step),
    .carry_in  (1'b1),
    .sum       (above_difference),
    .carry_out ()
  );

  // Negative operand: normalize the sum and round
  assign above_kept = above_sum[12] ? above_sum[12:2] : above_sum[11:1];
  assign above_guard = above_sum[12] ? above_sum[1] : above_sum[0];
  assign above_sticky = above_sum[12] && above_sum[0];
  assign above_exponent = above_sum[12] ? exponent + 5'd1 : exponent;

  slice_fp16_prefix_add #(.WIDTH(11)) u_above_round (
    .operand_a (above_kept),
    .operand_b (11'd0),
    .carry_in  (above_guard && (above_sticky || above_kept[0])),
    .sum       (above_rounded),
    .carry_out (above_carry)
  );

  assign above_negative_result = {1'b0, above_exponent + {4'd0, above_carry}, above_rounded[9:0]};

  // Positive operand: the difference stays in its binade or drops one exact step
  assign above_halved = above_difference[11:1];

  slice_fp16_prefix_add #(.WIDTH(11)) u_above_even (
    .operand_a (above_halved),
    .operand_b (11'd0),
    .carry_in  (above_difference[0] && above_halved[0]),
    .sum       (above_even),
    .carry_out ()
  );

  assign above_positive_result = above_difference[11] ? {1'b1, exponent, above_even[9:0]} : {1'b1, exponent - 5'd1, above_difference[9:0]};

  // Select by sign and exponent range
  always_comb begin
    if (flushed) begin
      result = 16'h3C00;
    end else if (infinite) begin
      result = sign ? 16'h7BFF : 16'hFBFF;
    end else if (sign) begin
      if (exponent <= 5'd14) begin
        result = below_result;
      end else if (exponent <= 5'd26) begin
        result = above_negative_result;
      end else begin
        result = {1'b0, exponent, mantissa};
      end
    end else begin
      if (exponent <= 5'd13) begin
        result = below_result;
      end else if (exponent <= 5'd15) begin
        result = near_result;
      end else if (exponent <= 5'd26) begin
        result = above_positive_result;
      end else begin
        result = {1'b1, exponent, mantissa};
      end
    end
  end

endmodule
