// Parallel prefix adder

module slice_fp16_prefix_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] operand_a,
  input  logic [WIDTH-1:0] operand_b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Position 0 holds the carry in, position i + 1 holds bit i
  logic [WIDTH:0] group_generate [LEVELS+1];
  logic [WIDTH:0] group_propagate [LEVELS+1];

  // Combine groups in a Kogge-Stone tree
  always_comb begin
    group_generate[0] = {operand_a & operand_b, carry_in};
    group_propagate[0] = {operand_a | operand_b, 1'b0};
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i <= WIDTH; i++) begin
        if (i >= (1 << level)) begin
          group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i - (1 << level)]);
          group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i - (1 << level)];
        end else begin
          group_generate[level+1][i] = group_generate[level][i];
          group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  assign sum = operand_a ^ operand_b ^ group_generate[LEVELS][WIDTH-1:0];
  assign carry_out = group_generate[LEVELS][WIDTH];

endmodule
