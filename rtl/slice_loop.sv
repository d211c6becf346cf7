// Color loop control

module slice_loop (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         slot_valid,
  input  logic         slot_read,
  input  logic         slot_bank,
  input  logic [7:0]   slot_address,
  input  logic         slot_pass,
  input  logic [1:0]   slot_kind,
  input  logic [3:0]   slot_mask,
  input  logic [3:0]   slot_pointers,
  input  logic [63:0]  slot_source,
  input  logic         slot_write,
  input  logic         slot_extra,
  input  logic         slot_keep_extra,
  input  logic         slot_meta,
  input  logic [2:0]   slot_tile,
  input  logic [5:0]   slot_pixel,
  input  logic         slot_final,
  input  logic         slot_retire,
  output logic         read_enable,
  output logic         read_bank,
  output logic [7:0]   read_address,
  input  logic [255:0] bank_data,
  output logic         color_valid,
  output logic [1:0]   color_kind,
  output logic [127:0] color_word,
  output logic [3:0]   color_pointers,
  output logic [3:0]   color_mask,
  output logic [63:0]  color_source,
  input  logic         result_valid,
  input  logic [127:0] result_word,
  input  logic [127:0] result_extra_word,
  input  logic [3:0]   result_pointers,
  input  logic         result_expanded,
  output logic         write_enable,
  output logic         write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_word,
  output logic         meta_write,
  output logic [2:0]   meta_tile,
  output logic [5:0]   meta_pixel,
  output logic [3:0]   meta_pointers,
  output logic         meta_flag,
  output logic         retire,
  output logic         fragment_done,
  output logic         busy
);

  localparam int LAST = 8;

  typedef struct packed {
    logic       read;
    logic       bank;
    logic [7:0] address;
    logic       pass;
    logic       write;
    logic       extra;
    logic       keep_extra;
    logic       meta;
    logic [1:0] kind;
    logic [2:0] tile;
    logic [5:0] pixel;
    logic       final_slot;
    logic       retire;
  } side_t;

  side_t           side [LAST + 1];
  logic [LAST:0]   side_valid;
  logic            launch_clk;
  logic            word_clk;
  logic            extra_clk;
  logic [127:0]    extra_word;
  logic            extra_valid;

  /* verilator lint_off UNUSEDSIGNAL */
  side_t           last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]     launch_source;
  logic [3:0]      launch_mask;
  logic [3:0]      launch_pointers;

  // Read the bank at edge 0
  assign read_enable = slot_valid & slot_read;
  assign read_bank = slot_bank;
  assign read_address = slot_address;

  // Carry the slot along the loop
  always_ff @(posedge clk) begin
    if (reset) begin
      side_valid <= '0;
    end
    else begin
      side_valid <= {side_valid[LAST-1:0], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    side[0] <= {slot_read, slot_bank, slot_address, slot_pass, slot_write, slot_extra, slot_keep_extra, slot_meta, slot_kind, slot_tile, slot_pixel, slot_final, slot_retire};
    for (int i = 1; i <= LAST; i++) begin
      side[i] <= side[i - 1];
    end
  end

  rop_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (slot_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_source <= slot_source;
    launch_mask <= slot_mask;
    launch_pointers <= slot_pointers;
  end

  // Capture the read word beside the bank at edge 1
  rop_clock_gate u_word_gate (
    .clk       (clk),
    .enable    ((side_valid[0] & side[0].read) | reset),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    color_word <= side[0].bank ? bank_data[255:128] : bank_data[127:0];
    color_kind <= side[0].kind;
    color_source <= launch_source;
    color_mask <= launch_mask;
    color_pointers <= launch_pointers;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      color_valid <= 1'b0;
    end
    else begin
      color_valid <= side_valid[0] & side[0].pass;
    end
  end

  // Write the result at edge 9
  assign last = side[LAST];

  assign write_enable = side_valid[LAST] & ((last.pass & last.write & result_valid) | (last.extra & extra_valid));
  assign write_bank = last.bank;
  assign write_address = last.address;
  assign write_word = last.extra ? extra_word : result_word;

  // Hold the expansion word for the second slot
  rop_clock_gate u_extra_gate (
    .clk       (clk),
    .enable    ((side_valid[LAST] & last.keep_extra) | reset),
    .scan_en   (scan_en),
    .gated_clk (extra_clk)
  );

  always_ff @(posedge extra_clk) begin
    extra_word <= result_extra_word;
    extra_valid <= result_expanded & last.write;
  end

  // Update the pointers and flag
  assign meta_write = side_valid[LAST] & last.meta & result_valid;
  assign meta_tile = last.tile;
  assign meta_pixel = last.pixel;
  assign meta_pointers = (last.kind == 2'd3 || result_expanded) ? 4'd0 : result_pointers;
  assign meta_flag = (last.kind == 2'd0) & result_expanded;

  assign retire = side_valid[LAST] & last.retire;
  assign fragment_done = side_valid[LAST] & last.final_slot;
  assign busy = slot_valid | (|side_valid);

endmodule
