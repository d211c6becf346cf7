// Quad issue and depth read issue

module slice_issue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_bank,
  input  logic         key_valid,
  input  logic [399:0] head_data,
  input  logic [1:0]   head_x,
  input  logic [1:0]   head_y,
  input  logic         hazard_match,
  input  logic         hazard_full,
  input  logic         lookup_valid,
  input  logic         color_hit,
  input  logic [2:0]   color_slot,
  input  logic         depth_hit,
  input  logic [2:0]   depth_slot,
  input  logic         depth_used,
  input  logic         issue_hold,
  input  logic         depth_hold,
  input  logic [2:0]   queue_count,
  input  logic         queue_stage_valid,
  output logic         issue,
  output logic         miss,
  output logic         miss_surface,
  output logic         quad_valid,
  output logic [2:0]   quad_slot,
  output logic         depth_read,
  output logic         depth_read_bank,
  output logic [7:0]   depth_read_address,
  output logic         pixel_valid,
  output logic         pixel_bank,
  output logic [7:0]   pixel_depth_address,
  output logic [31:0]  pixel_fragment,
  output logic [3:0]   pixel_coverage,
  output logic [63:0]  pixel_source,
  output logic [2:0]   pixel_slot,
  output logic [5:0]   pixel_index,
  output logic         pixel_last
);

  logic [255:0] quad_source;
  logic [127:0] quad_fragment;
  logic [15:0]  quad_coverage;
  logic [1:0]   quad_x;
  logic [1:0]   quad_y;
  logic [2:0]   quad_depth_slot;
  logic         quad_clk;
  logic [1:0]   pixel;
  logic         room;
  logic         depth_go;
  logic         quad_free;
  logic         resident;
  logic [5:0]   index;
  logic         pixel_clk;

  // Decide the quad issue in one cycle
  assign resident = color_hit & (depth_hit | ~depth_used);
  assign room = 3'(queue_count + 3'(pixel_valid) + 3'(queue_stage_valid)) <= 3'd3;
  assign depth_go = quad_valid & (pixel[0] == read_bank) & room & ~depth_hold;
  assign quad_free = ~quad_valid | (pixel == 2'd3 & depth_go);
  assign issue = key_valid & lookup_valid & resident & ~hazard_match & ~hazard_full & ~issue_hold & quad_free;
  assign miss = key_valid & lookup_valid & ~resident;
  assign miss_surface = color_hit;

  // Hold the issued quad
  rop_clock_gate u_quad_gate (
    .clk       (clk),
    .enable    (issue | reset),
    .scan_en   (scan_en),
    .gated_clk (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_source <= head_data[255:0];
    quad_fragment <= head_data[383:256];
    quad_coverage <= head_data[399:384];
    quad_x <= head_x;
    quad_y <= head_y;
    quad_slot <= color_slot;
    quad_depth_slot <= depth_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_valid <= 1'b0;
      pixel <= '0;
    end
    else begin
      if (issue) begin
        quad_valid <= 1'b1;
      end
      else if (pixel == 2'd3 && depth_go) begin
        quad_valid <= 1'b0;
      end
      if (depth_go) begin
        pixel <= pixel + 2'd1;
      end
    end
  end

  // Read the depth word of the next pixel
  assign index = {quad_y, pixel[1], quad_x, pixel[0]};
  assign depth_read = depth_go & depth_used;
  assign depth_read_bank = pixel[0];
  assign depth_read_address = {quad_depth_slot, index[5:3], index[2:1]};

  // Start the pixel down the depth loop
  rop_clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (depth_go | reset),
    .scan_en   (scan_en),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_bank <= pixel[0];
    pixel_depth_address <= depth_read_address;
    pixel_fragment <= quad_fragment[32 * pixel +: 32];
    pixel_coverage <= quad_coverage[4 * pixel +: 4];
    pixel_source <= quad_source[64 * pixel +: 64];
    pixel_slot <= quad_slot;
    pixel_index <= index;
    pixel_last <= pixel == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
    end
    else begin
      pixel_valid <= depth_go;
    end
  end

endmodule
