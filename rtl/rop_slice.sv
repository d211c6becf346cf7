// ROP slice partition

module rop_slice #(
  parameter int HAZARD_ENTRIES = 32
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         quad_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [447:0] quad_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         quad_ready,
  output logic         fill_req_valid,
  output logic [15:0]  fill_req_tile,
  output logic         fill_req_surface,
  input  logic         fill_req_ready,
  input  logic         fill_rsp_valid,
  input  logic [1:0]   fill_rsp_state,
  input  logic [4:0]   fill_rsp_line,
  input  logic [255:0] fill_rsp_data,
  input  logic         fill_rsp_last,
  output logic         evict_valid,
  output logic [15:0]  evict_tile,
  output logic         evict_surface,
  output logic [1:0]   evict_state,
  output logic [4:0]   evict_line,
  output logic [255:0] evict_data,
  output logic         evict_last,
  input  logic         evict_ready,
  input  logic [12:0]  cfg_blend,
  input  logic [24:0]  cfg_depth,
  input  logic [8:0]   cfg_stencil_op,
  input  logic [63:0]  cfg_clear_color,
  input  logic [31:0]  cfg_clear_depth,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_kind,
  output logic         slice_idle,
  output logic         perf_fragment,
  output logic         perf_depth
);

  localparam int FIFO_DEPTH = 20;

  logic         clk;
  logic         reset_q;
  logic         reset;
  logic         read_bank;

  // Registered configuration and command
  logic [12:0]  blend;
  logic [24:0]  depth_mode;
  logic [8:0]   stencil_op;
  logic [63:0]  clear_color;
  logic [31:0]  clear_depth;
  logic         depth_used;
  logic         dst_independent;
  logic         command_valid;
  logic [1:0]   command_kind;
  logic         command_pending;
  logic [1:0]   pending_kind;
  logic         command_start;

  // Input and issue
  logic [399:0] head_data;
  logic [1:0]   head_x;
  logic [1:0]   head_y;
  logic         key_valid;
  logic [23:0]  key_position;
  logic [15:0]  key_tile;
  logic         input_empty;
  logic         issue;
  logic         miss;
  logic         miss_surface;
  logic         fill_start;
  logic         hazard_match;
  logic         hazard_full;
  logic         hazard_empty;
  logic         lookup_valid;
  logic         color_hit;
  logic [2:0]   color_slot;
  logic         depth_hit;
  logic [2:0]   depth_slot;
  logic         hold;
  logic         quad_busy;
  logic [2:0]   quad_slot;

  // Depth loop
  logic         depth_read;
  logic         depth_read_bank;
  logic [7:0]   depth_read_address;
  logic         pixel_valid;
  logic         pixel_bank;
  logic [7:0]   pixel_depth_address;
  logic [31:0]  pixel_fragment;
  logic [3:0]   pixel_coverage;
  logic [63:0]  pixel_source;
  logic [2:0]   pixel_slot;
  logic [5:0]   pixel_index;
  logic         pixel_last;
  logic         test_valid;
  logic [3:0]   pass_mask;
  logic         depth_write;
  logic         depth_write_bank;
  logic [7:0]   depth_write_address;
  logic [127:0] depth_write_word;

  // Queue and color issue
  logic         stage_valid;
  logic [2:0]   queue_count;
  logic         queue_valid;
  logic [63:0]  queue_source;
  logic [3:0]   queue_mask;
  logic [3:0]   queue_pointers;
  logic         queue_flag;
  logic [2:0]   queue_slot;
  logic [5:0]   queue_pixel;
  logic         queue_last;
  logic [7:0]   queue_locked;
  logic         queue_pop;
  logic         expansion_stall;
  logic         expand_start;
  logic         second_pending;
  logic         drained;
  logic [7:0]   expansion_valid;
  logic [23:0]  expansion_slot;

  logic         slot_valid;
  logic         slot_read;
  logic         slot_bank;
  logic [7:0]   slot_address;
  logic         slot_pass;
  logic [1:0]   slot_kind;
  logic [3:0]   slot_mask;
  logic [3:0]   slot_pointers;
  logic [63:0]  slot_source;
  logic         slot_write;
  logic         slot_extra;
  logic         slot_keep_extra;
  logic         slot_meta;
  logic [2:0]   slot_tile;
  logic [5:0]   slot_pixel;
  logic         slot_final;
  logic         slot_retire;

  // Color loop
  logic         color_read;
  logic         color_read_bank;
  logic [7:0]   color_read_address;
  logic         color_valid;
  logic [1:0]   color_kind;
  logic [127:0] color_word;
  logic [3:0]   color_pointers;
  logic [3:0]   color_mask;
  logic [63:0]  color_source;
  logic         result_valid;
  logic [127:0] result_word;
  logic [127:0] result_extra_word;
  logic [3:0]   result_pointers;
  logic         result_expanded;
  logic         color_write;
  logic         color_write_bank;
  logic [7:0]   color_write_address;
  logic [127:0] color_write_word;
  logic         meta_loop_write;
  logic [2:0]   meta_loop_tile;
  logic [5:0]   meta_loop_pixel;
  logic [3:0]   meta_loop_pointers;
  logic         meta_loop_flag;
  logic         retire;
  logic         fragment_done;
  logic         loop_busy;

  // Sequencer
  logic         busy;
  logic         bank_color;
  logic         bank_depth;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [255:0] bank_data;
  logic [2:0]   meta_slot;
  logic         meta_fill_write;
  logic         meta_pointer_write;
  logic         meta_flag_write;
  logic [255:0] meta_pointers;
  logic [63:0]  meta_flags;
  logic [255:0] row_pointers;
  logic [63:0]  row_flags;
  logic [3:0]   read_pointers;
  logic         read_flag;

  // Banks
  logic [1:0]   color_enable;
  logic [1:0]   color_bank_write;
  logic [7:0]   color_address [2];
  logic [127:0] color_wdata [2];
  logic [255:0] color_rdata;
  logic [1:0]   depth_enable;
  logic [1:0]   depth_bank_write;
  logic [7:0]   depth_address [2];
  logic [127:0] depth_wdata [2];
  logic [255:0] depth_rdata;

  logic         pipeline_empty;

  assign clk = clk_core;
  assign scan_out = 4'd0;

  // Register the reset and hold it off in test mode
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  assign reset = reset_q & ~test_mode;

  // Alternate the reading bank every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= 1'b0;
    end
    else begin
      read_bank <= ~read_bank;
    end
  end

  // Register the configuration
  always_ff @(posedge clk) begin
    blend <= cfg_blend;
    depth_mode <= cfg_depth;
    stencil_op <= cfg_stencil_op;
    clear_color <= cfg_clear_color;
    clear_depth <= cfg_clear_depth;
    depth_used <= depth_mode[0] | depth_mode[5];
    dst_independent <= ~blend[0] | ((blend[11:9] != 3'd3) & (blend[11:9] != 3'd4) & ((blend[8:5] == 4'd0) | (blend[8:5] >= 4'd10)) & ((blend[4:1] < 4'd6) | (blend[4:1] >= 4'd10)));
  end

  // Hold a command until the slice is empty
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      command_pending <= 1'b0;
    end
    else begin
      command_valid <= cmd_valid;
      if (command_valid) begin
        command_pending <= 1'b1;
      end
      else if (command_start) begin
        command_pending <= 1'b0;
      end
    end
    command_kind <= cmd_kind;
    if (command_valid) begin
      pending_kind <= command_kind;
    end
  end

  assign pipeline_empty = ~quad_busy & ~pixel_valid & ~stage_valid & (queue_count == 3'd0) & ~depth_write & ~loop_busy & ~second_pending;
  assign command_start = command_pending & ~command_valid & input_empty & pipeline_empty & ~busy;

  // Quad FIFO
  slice_input #(
    .DEPTH (FIFO_DEPTH)
  ) u_input (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .quad_valid        (quad_valid),
    .quad_data         (quad_data[439:0]),
    .alpha_to_coverage (blend[12]),
    .pop               (issue),
    .quad_ready        (quad_ready),
    .head_data         (head_data),
    .head_x            (head_x),
    .head_y            (head_y),
    .key_valid         (key_valid),
    .key_position      (key_position),
    .key_tile          (key_tile),
    .empty             (input_empty)
  );

  // Hazard tracker
  slice_hazard #(
    .ENTRIES (HAZARD_ENTRIES)
  ) u_hazard (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .position (key_position),
    .allocate (issue),
    .retire   (retire),
    .match    (hazard_match),
    .full     (hazard_full),
    .empty    (hazard_empty)
  );

  // Quad issue
  assign hold = busy | expansion_stall;
  assign fill_start = miss & pipeline_empty & ~busy & ~command_pending;

  slice_issue u_issue (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .read_bank           (read_bank),
    .key_valid           (key_valid),
    .head_data           (head_data),
    .head_x              (head_x),
    .head_y              (head_y),
    .hazard_match        (hazard_match),
    .hazard_full         (hazard_full),
    .lookup_valid        (lookup_valid),
    .color_hit           (color_hit),
    .color_slot          (color_slot),
    .depth_hit           (depth_hit),
    .depth_slot          (depth_slot),
    .depth_used          (depth_used),
    .issue_hold          (hold),
    .depth_hold          (hold),
    .queue_count         (queue_count),
    .queue_stage_valid   (stage_valid),
    .issue               (issue),
    .miss                (miss),
    .miss_surface        (miss_surface),
    .quad_valid          (quad_busy),
    .quad_slot           (quad_slot),
    .depth_read          (depth_read),
    .depth_read_bank     (depth_read_bank),
    .depth_read_address  (depth_read_address),
    .pixel_valid         (pixel_valid),
    .pixel_bank          (pixel_bank),
    .pixel_depth_address (pixel_depth_address),
    .pixel_fragment      (pixel_fragment),
    .pixel_coverage      (pixel_coverage),
    .pixel_source        (pixel_source),
    .pixel_slot          (pixel_slot),
    .pixel_index         (pixel_index),
    .pixel_last          (pixel_last)
  );

  // Depth and stencil
  slice_depth u_depth (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .depth_used     (depth_used),
    .cfg_depth      (depth_mode),
    .cfg_stencil_op (stencil_op),
    .in_valid       (pixel_valid),
    .in_bank        (pixel_bank),
    .in_address     (pixel_depth_address),
    .in_fragment    (pixel_fragment),
    .in_coverage    (pixel_coverage),
    .bank_data      (depth_rdata),
    .test_valid     (test_valid),
    .pass_mask      (pass_mask),
    .write_valid    (depth_write),
    .write_bank     (depth_write_bank),
    .write_address  (depth_write_address),
    .write_word     (depth_write_word)
  );

  // Pixel queue
  slice_queue u_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (pixel_valid),
    .in_source     (pixel_source),
    .in_slot       (pixel_slot),
    .in_pixel      (pixel_index),
    .in_last       (pixel_last),
    .in_pointers   (read_pointers),
    .in_flag       (read_flag),
    .test_mask     (pass_mask),
    .pop           (queue_pop),
    .stage_valid   (stage_valid),
    .count         (queue_count),
    .head_valid    (queue_valid),
    .head_source   (queue_source),
    .head_mask     (queue_mask),
    .head_pointers (queue_pointers),
    .head_flag     (queue_flag),
    .head_slot     (queue_slot),
    .head_pixel    (queue_pixel),
    .head_last     (queue_last),
    .locked        (queue_locked)
  );

  // Color issue
  assign drained = ~pixel_valid & ~stage_valid & ~depth_write & ~loop_busy;

  slice_dispatch u_dispatch (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .read_bank       (read_bank),
    .busy            (busy),
    .drained         (drained),
    .dst_independent (dst_independent),
    .expansion_valid (expansion_valid),
    .expansion_slot  (expansion_slot),
    .head_valid      (queue_valid),
    .head_source     (queue_source),
    .head_mask       (queue_mask),
    .head_pointers   (queue_pointers),
    .head_flag       (queue_flag),
    .head_slot       (queue_slot),
    .head_pixel      (queue_pixel),
    .head_last       (queue_last),
    .pop             (queue_pop),
    .stall           (expansion_stall),
    .expand_start    (expand_start),
    .second_pending  (second_pending),
    .slot_valid      (slot_valid),
    .slot_read       (slot_read),
    .slot_bank       (slot_bank),
    .slot_address    (slot_address),
    .slot_pass       (slot_pass),
    .slot_kind       (slot_kind),
    .slot_mask       (slot_mask),
    .slot_pointers   (slot_pointers),
    .slot_source     (slot_source),
    .slot_write      (slot_write),
    .slot_extra      (slot_extra),
    .slot_keep_extra (slot_keep_extra),
    .slot_meta       (slot_meta),
    .slot_tile       (slot_tile),
    .slot_pixel      (slot_pixel),
    .slot_final      (slot_final),
    .slot_retire     (slot_retire)
  );

  // Color loop
  slice_loop u_loop (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid),
    .slot_read         (slot_read),
    .slot_bank         (slot_bank),
    .slot_address      (slot_address),
    .slot_pass         (slot_pass),
    .slot_kind         (slot_kind),
    .slot_mask         (slot_mask),
    .slot_pointers     (slot_pointers),
    .slot_source       (slot_source),
    .slot_write        (slot_write),
    .slot_extra        (slot_extra),
    .slot_keep_extra   (slot_keep_extra),
    .slot_meta         (slot_meta),
    .slot_tile         (slot_tile),
    .slot_pixel        (slot_pixel),
    .slot_final        (slot_final),
    .slot_retire       (slot_retire),
    .read_enable       (color_read),
    .read_bank         (color_read_bank),
    .read_address      (color_read_address),
    .bank_data         (color_rdata),
    .color_valid       (color_valid),
    .color_kind        (color_kind),
    .color_word        (color_word),
    .color_pointers    (color_pointers),
    .color_mask        (color_mask),
    .color_source      (color_source),
    .result_valid      (result_valid),
    .result_word       (result_word),
    .result_extra_word (result_extra_word),
    .result_pointers   (result_pointers),
    .result_expanded   (result_expanded),
    .write_enable      (color_write),
    .write_bank        (color_write_bank),
    .write_address     (color_write_address),
    .write_word        (color_write_word),
    .meta_write        (meta_loop_write),
    .meta_tile         (meta_loop_tile),
    .meta_pixel        (meta_loop_pixel),
    .meta_pointers     (meta_loop_pointers),
    .meta_flag         (meta_loop_flag),
    .retire            (retire),
    .fragment_done     (fragment_done),
    .busy              (loop_busy)
  );

  slice_color u_color (
    .clk            (clk),
    .rst_n          (~reset),
    .scan_en        (scan_en),
    .in_valid       (color_valid),
    .in_kind        (color_kind),
    .in_word        (color_word),
    .in_pointers    (color_pointers),
    .in_mask        (color_mask),
    .in_source      (color_source),
    .cfg_blend      (blend),
    .out_valid      (result_valid),
    .out_word       (result_word),
    .out_extra_word (result_extra_word),
    .out_pointers   (result_pointers),
    .out_expanded   (result_expanded)
  );

  // Pointer and flag array
  slice_pointers u_pointers (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .row_slot           (busy ? meta_slot : pixel_slot),
    .row_pointers       (row_pointers),
    .row_flags          (row_flags),
    .read_pixel         (pixel_index),
    .read_pointers      (read_pointers),
    .read_flag          (read_flag),
    .loop_write         (meta_loop_write),
    .loop_slot          (meta_loop_tile),
    .loop_pixel         (meta_loop_pixel),
    .loop_pointers      (meta_loop_pointers),
    .loop_flag          (meta_loop_flag),
    .fill_write         (meta_fill_write),
    .fill_pointer_write (meta_pointer_write),
    .fill_flag_write    (meta_flag_write),
    .fill_pointers      (meta_pointers),
    .fill_flags         (meta_flags)
  );

  // Tags and sequencer
  slice_tags u_tags (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .lookup_tile        (key_tile),
    .lookup_request     (key_valid),
    .lookup_valid       (lookup_valid),
    .color_hit          (color_hit),
    .color_slot         (color_slot),
    .depth_hit          (depth_hit),
    .depth_slot         (depth_slot),
    .expansion_valid    (expansion_valid),
    .expansion_slot     (expansion_slot),
    .fill_start         (fill_start),
    .fill_surface       (miss_surface),
    .fill_tile          (key_tile),
    .expand_start       (expand_start),
    .expand_tile        (queue_slot),
    .expand_locked      (queue_locked | (quad_busy ? 8'(1) << quad_slot : 8'd0)),
    .command_start      (command_start),
    .command_kind       (pending_kind),
    .busy               (busy),
    .color_dirty        (color_write),
    .color_dirty_slot   (meta_loop_tile),
    .depth_dirty        (depth_write),
    .depth_dirty_slot   (depth_write_address[7:5]),
    .clear_color        (clear_color),
    .clear_depth        (clear_depth),
    .bank_color         (bank_color),
    .bank_depth         (bank_depth),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_data          (bank_data),
    .color_data         (color_rdata),
    .depth_data         (depth_rdata),
    .meta_slot          (meta_slot),
    .meta_write         (meta_fill_write),
    .meta_pointer_write (meta_pointer_write),
    .meta_flag_write    (meta_flag_write),
    .meta_pointers      (meta_pointers),
    .meta_flags         (meta_flags),
    .row_pointers       (row_pointers),
    .row_flags          (row_flags),
    .fill_req_valid     (fill_req_valid),
    .fill_req_tile      (fill_req_tile),
    .fill_req_surface   (fill_req_surface),
    .fill_req_ready     (fill_req_ready),
    .fill_rsp_valid     (fill_rsp_valid),
    .fill_rsp_state     (fill_rsp_state),
    .fill_rsp_line      (fill_rsp_line),
    .fill_rsp_data      (fill_rsp_data),
    .fill_rsp_last      (fill_rsp_last),
    .evict_valid        (evict_valid),
    .evict_tile         (evict_tile),
    .evict_surface      (evict_surface),
    .evict_state        (evict_state),
    .evict_line         (evict_line),
    .evict_data         (evict_data),
    .evict_last         (evict_last),
    .evict_ready        (evict_ready)
  );

  // Steer the banks: loop writes, loop reads, then the sequencer
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      color_enable[b] = 1'b0;
      color_bank_write[b] = 1'b0;
      color_address[b] = bank_address;
      color_wdata[b] = bank_data[128 * b +: 128];
      if (color_write && color_write_bank == 1'(b)) begin
        color_enable[b] = 1'b1;
        color_bank_write[b] = 1'b1;
        color_address[b] = color_write_address;
        color_wdata[b] = color_write_word;
      end
      else if (color_read && color_read_bank == 1'(b)) begin
        color_enable[b] = 1'b1;
        color_address[b] = color_read_address;
      end
      else if (bank_color) begin
        color_enable[b] = 1'b1;
        color_bank_write[b] = bank_write;
      end
    end

    always_comb begin
      depth_enable[b] = 1'b0;
      depth_bank_write[b] = 1'b0;
      depth_address[b] = bank_address;
      depth_wdata[b] = bank_data[128 * b +: 128];
      if (depth_write && depth_write_bank == 1'(b)) begin
        depth_enable[b] = 1'b1;
        depth_bank_write[b] = 1'b1;
        depth_address[b] = depth_write_address;
        depth_wdata[b] = depth_write_word;
      end
      else if (depth_read && depth_read_bank == 1'(b)) begin
        depth_enable[b] = 1'b1;
        depth_address[b] = depth_read_address;
      end
      else if (bank_depth) begin
        depth_enable[b] = 1'b1;
        depth_bank_write[b] = bank_write;
      end
    end
  end

  rop_sram_256x128 u_color_bank0 (
    .clk        (clk),
    .enable     (color_enable[0]),
    .write      (color_bank_write[0]),
    .address    (color_address[0]),
    .write_data (color_wdata[0]),
    .read_data  (color_rdata[127:0])
  );

  rop_sram_256x128 u_color_bank1 (
    .clk        (clk),
    .enable     (color_enable[1]),
    .write      (color_bank_write[1]),
    .address    (color_address[1]),
    .write_data (color_wdata[1]),
    .read_data  (color_rdata[255:128])
  );

  rop_sram_256x128 u_depth_bank0 (
    .clk        (clk),
    .enable     (depth_enable[0]),
    .write      (depth_bank_write[0]),
    .address    (depth_address[0]),
    .write_data (depth_wdata[0]),
    .read_data  (depth_rdata[127:0])
  );

  rop_sram_256x128 u_depth_bank1 (
    .clk        (clk),
    .enable     (depth_enable[1]),
    .write      (depth_bank_write[1]),
    .address    (depth_address[1]),
    .write_data (depth_wdata[1]),
    .read_data  (depth_rdata[255:128])
  );

  // Register the status outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_idle <= 1'b0;
      perf_fragment <= 1'b0;
      perf_depth <= 1'b0;
    end
    else begin
      slice_idle <= input_empty & hazard_empty & pipeline_empty & ~busy & ~command_pending & ~command_valid;
      perf_fragment <= fragment_done;
      perf_depth <= test_valid;
    end
  end

endmodule
