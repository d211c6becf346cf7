// Color pointer and flag array

module slice_pointers (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [2:0]   row_slot,
  output logic [255:0] row_pointers,
  output logic [63:0]  row_flags,
  input  logic [5:0]   read_pixel,
  output logic [3:0]   read_pointers,
  output logic         read_flag,
  input  logic         loop_write,
  input  logic [2:0]   loop_slot,
  input  logic [5:0]   loop_pixel,
  input  logic [3:0]   loop_pointers,
  input  logic         loop_flag,
  input  logic         fill_write,
  input  logic         fill_pointer_write,
  input  logic         fill_flag_write,
  input  logic [255:0] fill_pointers,
  input  logic [63:0]  fill_flags
);

  logic [4:0]  entry [8][64];
  logic [4:0]  entry_next [64];
  logic [7:0]  loop_slot_select;
  logic [63:0] loop_pixel_select;
  logic [7:0]  row_select;

  assign loop_slot_select = 8'(1) << loop_slot;
  assign loop_pixel_select = 64'(1) << loop_pixel;
  assign row_select = 8'(1) << row_slot;

  // Select the next value of each pixel
  for (genvar i = 0; i < 64; i++) begin : g_next
    always_comb begin
      if (fill_write) begin
        entry_next[i][4:1] = fill_pointer_write ? fill_pointers[4 * i +: 4] : row_pointers[4 * i +: 4];
        entry_next[i][0] = fill_flag_write ? fill_flags[i] : row_flags[i];
      end
      else begin
        entry_next[i] = {loop_pointers, loop_flag};
      end
    end
  end

  // Store one gated group per pixel
  for (genvar s = 0; s < 8; s++) begin : g_slot
    for (genvar i = 0; i < 64; i++) begin : g_pixel
      logic       gated_clk;
      logic [4:0] stored;

      rop_clock_gate u_gate (
        .clk       (clk),
        .enable    ((fill_write & row_select[s]) | (loop_write & loop_slot_select[s] & loop_pixel_select[i]) | reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= entry_next[i];
      end

      assign entry[s][i] = stored;
    end
  end

  // Read one row
  always_comb begin
    row_pointers = '0;
    row_flags = '0;
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 64; i++) begin
        row_pointers[4 * i +: 4] = row_pointers[4 * i +: 4] | (entry[s][i][4:1] & {4{row_select[s]}});
        row_flags[i] = row_flags[i] | (entry[s][i][0] & row_select[s]);
      end
    end
  end

  // Read one pixel of the row
  assign read_pointers = row_pointers[4 * read_pixel +: 4];
  assign read_flag = row_flags[read_pixel];

endmodule
