// Slice color datapath

module slice_color (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_word,
  input  logic [3:0]   in_pointers,
  input  logic [3:0]   in_mask,
  input  logic [63:0]  in_source,
  input  logic [12:0]  cfg_blend,
  output logic         out_valid,
  output logic [127:0] out_word,
  output logic [127:0] out_extra_word,
  output logic [3:0]   out_pointers,
  output logic         out_expanded
);

  typedef struct packed {
    logic [127:0] stored;
    logic [3:0]   pointers;
    logic [3:0]   mask;
    logic [1:0]   kind;
  } pixel_t;

  logic [8:2]         valid;
  logic [8:2]         capture;
  logic [8:2]         stage_clock;

  logic               blend_enable;
  logic [3:0]         source_code;
  logic [3:0]         destination_code;
  logic [2:0]         equation;
  logic               minimum;
  logic               extreme;
  logic [9:0]         source_factor;
  logic [9:0]         destination_factor;
  logic               negate_source;
  logic               negate_destination;

  logic               collapse;
  logic [9:0]         collapse_factor;
  logic [3:0][15:0]   source_canonical;
  logic [3:0][15:0]   source_inverse;
  logic [7:0][15:0]   destination_canonical;
  logic [7:0][15:0]   destination_inverse;
  logic [3:0][15:0]   source_key;
  logic [7:0][15:0]   destination_key;
  logic [7:0]         pick;
  logic [3:0]         pick_zero;
  logic [7:0]         pick_destination;
  logic [7:0][9:0]    source_select;
  logic [7:0][9:0]    destination_select;

  logic [3:0][15:0]   source_2;
  logic [3:0][15:0]   source_inverse_2;
  logic [7:0][15:0]   destination_2;
  logic [7:0][15:0]   destination_inverse_2;
  logic [7:0][9:0]    source_select_2;
  logic [7:0][9:0]    destination_select_2;
  logic               negate_source_2;
  logic               negate_destination_2;
  pixel_t             pixel_2;
  pixel_t             pixel_3;
  pixel_t             pixel_4;
  pixel_t             pixel_5;
  pixel_t             pixel_6;

  logic [127:0]       blended;
  logic [5:0]         pair_equal;

  logic [3:0][63:0]   candidate_7;
  logic [5:0]         pair_equal_7;
  logic [1:0]         kind_7;
  logic [3:0]         mask_7;
  logic [3:0]         pointers_7;

  logic [1:0]         select_low;
  logic [1:0]         select_high;
  logic [1:0]         select_extra_low;
  logic [1:0]         select_extra_high;
  logic [3:0]         pointers;
  logic               expanded;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 7'd0;
    end else begin
      valid <= {valid[7:2], in_valid};
    end
  end

  assign out_valid = valid[8];

  // Gate each stage on the valid that enters it
  assign capture = {valid[7:2], in_valid};

  for (genvar k = 2; k <= 8; k++) begin : gen_gate
    rop_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture[k] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[k])
    );
  end

  // Decode the blend register
  assign blend_enable = cfg_blend[0];
  assign source_code = cfg_blend[4:1];
  assign destination_code = cfg_blend[8:5];
  assign equation = cfg_blend[11:9];
  assign minimum = blend_enable && equation == 3'd3;
  assign extreme = blend_enable && (equation == 3'd3 || equation == 3'd4);
  assign negate_source = blend_enable && equation == 3'd2;
  assign negate_destination = blend_enable && equation == 3'd1;

  // Disabled blending multiplies the source by one and the destination by zero
  always_comb begin
    source_factor = 10'b00_0000_0010;
    destination_factor = 10'd0;
    if (blend_enable) begin
      source_factor = 10'd0;
      if (source_code < 4'd10) begin
        source_factor[source_code] = 1'b1;
      end
      if (destination_code < 4'd10) begin
        destination_factor[destination_code] = 1'b1;
      end
    end
  end

  // A collapse blends against a zero destination. Instead of muxing zero into
  // the datapath, the destination factors of the source term become zero or
  // one and the destination term is dropped.
  assign collapse = in_kind == 2'd3;

  always_comb begin
    collapse_factor = source_factor;
    collapse_factor[1] = source_factor[1] || source_factor[7] || source_factor[9];
    collapse_factor[9:6] = 4'd0;
  end

  // Canonical source, inverses and keys. The inverse units take the raw
  // value and apply the canonical form themselves, in parallel.
  for (genvar c = 0; c < 4; c++) begin : gen_source
    slice_fp16_canonical u_canonical (
      .operand (in_source[16*c +: 16]),
      .result  (source_canonical[c])
    );

    slice_fp16_one_minus u_inverse (
      .operand (in_source[16*c +: 16]),
      .result  (source_inverse[c])
    );

    assign source_key[c] = source_canonical[c][15] ? {1'b0, ~source_canonical[c][14:0]} : {1'b1, source_canonical[c][14:0]};
    assign pick_zero[c] = minimum ? !source_canonical[c][15] && source_canonical[c] != 16'd0 : source_canonical[c][15];
  end

  // Canonical destinations, inverses and min or max choice
  for (genvar i = 0; i < 8; i++) begin : gen_destination
    slice_fp16_canonical u_canonical (
      .operand (in_word[16*i +: 16]),
      .result  (destination_canonical[i])
    );

    slice_fp16_one_minus u_inverse (
      .operand (in_word[16*i +: 16]),
      .result  (destination_inverse[i])
    );

    assign destination_key[i] = destination_canonical[i][15] ? {1'b0, ~destination_canonical[i][14:0]} : {1'b1, destination_canonical[i][14:0]};
    assign pick[i] = minimum ? destination_key[i] < source_key[i % 4] : destination_key[i] > source_key[i % 4];
  end

  // Select the factors of each channel; min and max pass one color through
  for (genvar i = 0; i < 8; i++) begin : gen_select
    assign pick_destination[i] = collapse ? pick_zero[i % 4] : pick[i];

    assign source_select[i] = extreme ? {8'd0, !pick_destination[i], 1'b0} : collapse ? collapse_factor : source_factor;
    assign destination_select[i] = extreme ? {8'd0, pick_destination[i] && !collapse, 1'b0} : collapse ? 10'd0 : destination_factor;
  end

  // Stage 2 registers. The equation signs are held here for all later stages,
  // which is safe because the configuration is steady while pixels are in flight.
  always_ff @(posedge stage_clock[2]) begin
    source_2 <= source_canonical;
    source_inverse_2 <= source_inverse;
    destination_2 <= destination_canonical;
    destination_inverse_2 <= destination_inverse;
    source_select_2 <= source_select;
    destination_select_2 <= destination_select;
    negate_source_2 <= negate_source;
    negate_destination_2 <= negate_destination;
    pixel_2.stored <= in_word;
    pixel_2.pointers <= in_pointers;
    pixel_2.mask <= in_mask;
    pixel_2.kind <= in_kind;
  end

  // Carry the stored word and pixel control along the arithmetic
  always_ff @(posedge stage_clock[3]) begin
    pixel_3 <= pixel_2;
  end

  always_ff @(posedge stage_clock[4]) begin
    pixel_4 <= pixel_3;
  end

  always_ff @(posedge stage_clock[5]) begin
    pixel_5 <= pixel_4;
  end

  always_ff @(posedge stage_clock[6]) begin
    pixel_6 <= pixel_5;
  end

  // Blend both stored colors
  for (genvar i = 0; i < 8; i++) begin : gen_channel
    slice_color_channel u_channel (
      .clk_stage3                (stage_clock[3]),
      .clk_stage4                (stage_clock[4]),
      .clk_stage5                (stage_clock[5]),
      .clk_stage6                (stage_clock[6]),
      .source                    (source_2[i % 4]),
      .source_inverse            (source_inverse_2[i % 4]),
      .source_alpha              (source_2[3]),
      .source_alpha_inverse      (source_inverse_2[3]),
      .destination               (destination_2[i]),
      .destination_inverse       (destination_inverse_2[i]),
      .destination_alpha         (destination_2[(i / 4) * 4 + 3]),
      .destination_alpha_inverse (destination_inverse_2[(i / 4) * 4 + 3]),
      .source_select             (source_select_2[i]),
      .destination_select        (destination_select_2[i]),
      .negate_source             (negate_source_2),
      .negate_destination        (negate_destination_2),
      .result                    (blended[16*i +: 16])
    );
  end

  // Compare the candidate colors bit for bit
  assign pair_equal[0] = pixel_6.stored[63:0] == pixel_6.stored[127:64];
  assign pair_equal[1] = pixel_6.stored[63:0] == blended[63:0];
  assign pair_equal[2] = pixel_6.stored[63:0] == blended[127:64];
  assign pair_equal[3] = pixel_6.stored[127:64] == blended[63:0];
  assign pair_equal[4] = pixel_6.stored[127:64] == blended[127:64];
  assign pair_equal[5] = blended[63:0] == blended[127:64];

  // Stage 7 registers
  always_ff @(posedge stage_clock[7]) begin
    candidate_7 <= {blended, pixel_6.stored};
    pair_equal_7 <= pair_equal;
    kind_7 <= pixel_6.kind;
    mask_7 <= pixel_6.mask;
    pointers_7 <= pixel_6.pointers;
  end

  // Recompress
  slice_color_recompress u_recompress (
    .kind              (kind_7),
    .mask              (mask_7),
    .pointers          (pointers_7),
    .pair_equal        (pair_equal_7),
    .select_low        (select_low),
    .select_high       (select_high),
    .select_extra_low  (select_extra_low),
    .select_extra_high (select_extra_high),
    .pointers_out      (pointers),
    .expanded          (expanded)
  );

  // Assemble the write words
  always_ff @(posedge stage_clock[8]) begin
    out_word <= {candidate_7[select_high], candidate_7[select_low]};
    out_extra_word <= {candidate_7[select_extra_high], candidate_7[select_extra_low]};
    out_pointers <= pointers;
    out_expanded <= expanded;
  end

endmodule
