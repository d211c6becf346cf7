// Alpha-to-coverage

module slice_coverage (
  input  logic         enable,
  input  logic [255:0] color,
  input  logic [15:0]  raster,
  output logic [15:0]  coverage
);

  localparam logic [7:0] DITHER [4] = '{8'd32, 8'd160, 8'd224, 8'd96};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [15:0] alpha;
      logic [4:0]  exponent;
      logic [10:0] significand;
      logic [8:0]  level;
      logic [2:0]  samples;
      logic [3:0]  mask;

      alpha = color[64 * p + 48 +: 16];
      exponent = alpha[14:10];
      significand = {1'b1, alpha[9:0]};

      // Scale the canonical alpha to 0..256
      if (exponent == 5'd0) begin
        level = 9'd0;
      end
      else if (exponent == 5'd31 && alpha[9:0] != 10'd0) begin
        level = 9'd0;
      end
      else if (alpha[15]) begin
        level = 9'd0;
      end
      else if (exponent >= 5'd15) begin
        level = 9'd256;
      end
      else begin
        level = {1'b0, 8'(significand >> (5'd17 - exponent))};
      end

      // Dither to a sample count
      samples = 3'(({2'b00, level, 2'b00} + {5'd0, DITHER[p]}) >> 8);
      case (samples)
        3'd0:    mask = 4'b0000;
        3'd1:    mask = 4'b0001;
        3'd2:    mask = 4'b0011;
        3'd3:    mask = 4'b0111;
        default: mask = 4'b1111;
      endcase

      coverage[4 * p +: 4] = enable ? raster[4 * p +: 4] & mask : raster[4 * p +: 4];
    end
  end

endmodule
