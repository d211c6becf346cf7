// Depth and stencil test

module slice_depth (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         depth_used,
  input  logic [24:0]  cfg_depth,
  input  logic [8:0]   cfg_stencil_op,
  input  logic         in_valid,
  input  logic         in_bank,
  input  logic [7:0]   in_address,
  input  logic [31:0]  in_fragment,
  input  logic [3:0]   in_coverage,
  input  logic [255:0] bank_data,
  output logic         test_valid,
  output logic [3:0]   pass_mask,
  output logic         write_valid,
  output logic         write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_word
);

  logic         stage_bank;
  logic [7:0]   stage_address;
  logic [31:0]  stage_fragment;
  logic [3:0]   stage_coverage;
  logic [127:0] stored;
  logic         stored_clk;
  logic [127:0] updated;
  logic [3:0]   sample_write;
  logic         word_clk;

  logic         depth_enable;
  logic [2:0]   depth_function;
  logic         depth_write;
  logic         stencil_enable;
  logic [2:0]   stencil_function;
  logic [7:0]   read_mask;
  logic [7:0]   write_mask;

  assign depth_enable = cfg_depth[0];
  assign depth_function = cfg_depth[3:1];
  assign depth_write = cfg_depth[4];
  assign stencil_enable = cfg_depth[5];
  assign stencil_function = cfg_depth[8:6];
  assign read_mask = cfg_depth[16:9];
  assign write_mask = cfg_depth[24:17];

  function automatic logic compare(input logic [2:0] code, input logic less, input logic equal);
    compare = (code[0] & less) | (code[1] & equal) | (code[2] & ~less & ~equal);
  endfunction

  function automatic logic [7:0] stencil_op(input logic [2:0] code, input logic [7:0] old, input logic [7:0] reference);
    case (code)
      3'd0:    stencil_op = old;
      3'd1:    stencil_op = 8'd0;
      3'd2:    stencil_op = reference;
      3'd3:    stencil_op = old == 8'hFF ? old : old + 8'd1;
      3'd4:    stencil_op = old == 8'h00 ? old : old - 8'd1;
      3'd5:    stencil_op = ~old;
      3'd6:    stencil_op = old + 8'd1;
      default: stencil_op = old - 8'd1;
    endcase
  endfunction

  // Capture the read word beside the bank
  rop_clock_gate u_stored_gate (
    .clk       (clk),
    .enable    (in_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored <= in_bank ? bank_data[255:128] : bank_data[127:0];
    stage_bank <= in_bank;
    stage_address <= in_address;
    stage_fragment <= in_fragment;
    stage_coverage <= in_coverage;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      test_valid <= 1'b0;
    end
    else begin
      test_valid <= in_valid;
    end
  end

  // Test and update each sample
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [23:0] old_depth;
      logic [7:0]  old_stencil;
      logic [7:0]  left;
      logic [7:0]  right;
      logic        depth_pass;
      logic        stencil_pass;
      logic [2:0]  op;
      logic [7:0]  new_stencil;

      old_depth = stored[32 * s +: 24];
      old_stencil = stored[32 * s + 24 +: 8];
      left = stage_fragment[31:24] & read_mask;
      right = old_stencil & read_mask;
      depth_pass = ~depth_enable | compare(depth_function, stage_fragment[23:0] < old_depth, stage_fragment[23:0] == old_depth);
      stencil_pass = ~stencil_enable | compare(stencil_function, left < right, left == right);

      if (!stencil_pass) begin
        op = cfg_stencil_op[2:0];
      end
      else if (!depth_pass) begin
        op = cfg_stencil_op[5:3];
      end
      else begin
        op = cfg_stencil_op[8:6];
      end
      new_stencil = (old_stencil & ~write_mask) | (stencil_op(op, old_stencil, stage_fragment[31:24]) & write_mask);

      pass_mask[s] = stage_coverage[s] & (~depth_used | (depth_pass & stencil_pass));
      sample_write[s] = depth_used & stage_coverage[s] & (stencil_enable | (depth_enable & depth_write & depth_pass & stencil_pass));
      updated[32 * s + 24 +: 8] = stage_coverage[s] & stencil_enable ? new_stencil : old_stencil;
      updated[32 * s +: 24] = stage_coverage[s] & depth_enable & depth_write & depth_pass & stencil_pass ? stage_fragment[23:0] : old_depth;
    end
  end

  // Register the write for edge 3
  rop_clock_gate u_word_gate (
    .clk       (clk),
    .enable    ((test_valid & |sample_write) | reset),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_bank <= stage_bank;
    write_address <= stage_address;
    write_word <= updated;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= test_valid & |sample_write;
    end
  end

endmodule
