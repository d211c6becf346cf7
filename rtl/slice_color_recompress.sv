// Color recompression

module slice_color_recompress (
  input  logic [1:0]   kind,
  input  logic [3:0]   mask,
  input  logic [3:0]   pointers,
  input  logic [5:0]   pair_equal,
  output logic [1:0]   select_low,
  output logic [1:0]   select_high,
  output logic [1:0]   select_extra_low,
  output logic [1:0]   select_extra_high,
  output logic [3:0]   pointers_out,
  output logic         expanded
);

  // Candidate codes are 0 and 1 for the stored colors, 2 and 3 for their
  // blends. The bits of pair_equal compare the candidate pairs 01, 02, 03,
  // 12, 13 and 23, bit for bit.
  logic [3:0]  same [4];
  logic [1:0]  index [4];
  logic [3:0]  equal [4];
  logic        compressible;
  logic [1:0]  second;

  // Expand the pairs into a matrix
  assign same[0] = {pair_equal[2], pair_equal[1], pair_equal[0], 1'b1};
  assign same[1] = {pair_equal[4], pair_equal[3], 1'b1, pair_equal[0]};
  assign same[2] = {pair_equal[5], 1'b1, pair_equal[3], pair_equal[1]};
  assign same[3] = {1'b1, pair_equal[5], pair_equal[4], pair_equal[2]};

  // Compare the samples of a compressed pixel
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      index[s] = {mask[s], pointers[s]};
    end
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        equal[s][t] = same[index[s]][index[t]];
      end
    end
  end

  // Find the second distinct value and whether two values suffice
  always_comb begin
    if (!equal[0][1]) begin
      second = index[1];
      compressible = (equal[0][2] || equal[1][2]) && (equal[0][3] || equal[1][3]);
    end else if (!equal[0][2]) begin
      second = index[2];
      compressible = equal[0][3] || equal[2][3];
    end else begin
      second = index[3];
      compressible = 1'b1;
    end
  end

  // Choose the output words by kind
  always_comb begin
    select_low = index[0];
    select_high = index[1];
    select_extra_low = index[2];
    select_extra_high = index[3];
    pointers_out = 4'd0;
    expanded = 1'b0;
    case (kind)
      2'd0: begin
        if (mask == 4'd0) begin
          select_low = 2'd0;
          select_high = 2'd1;
          pointers_out = pointers;
        end else if (compressible) begin
          select_high = second;
          pointers_out = {!equal[0][3], !equal[0][2], !equal[0][1], 1'b0};
        end else begin
          expanded = 1'b1;
        end
      end
      2'd1: begin
        select_low = {mask[0], 1'b0};
        select_high = {mask[1], 1'b1};
        expanded = 1'b1;
      end
      2'd2: begin
        select_low = {mask[2], 1'b0};
        select_high = {mask[3], 1'b1};
        expanded = 1'b1;
      end
      default: begin
        select_low = 2'd2;
        select_high = 2'd2;
      end
    endcase
  end

endmodule
