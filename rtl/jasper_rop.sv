// Jasper-ROP top level

module jasper_rop (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic         quad_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [447:0] quad_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         quad_ready,

  output logic         l2_rd_req_valid,
  output logic [32:0]  l2_rd_req_addr,
  output logic [5:0]   l2_rd_req_tag,
  input  logic         l2_rd_credit,
  input  logic         l2_rd_rsp_valid,
  input  logic [5:0]   l2_rd_rsp_tag,
  input  logic [255:0] l2_rd_rsp_data,

  output logic         l2_wr_valid,
  output logic [32:0]  l2_wr_addr,
  output logic [255:0] l2_wr_data,
  output logic         l2_wr_last,
  input  logic         l2_wr_credit,
  output logic         l2_link_up,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0]  scan_out
);

  logic          core_rst_n;
  logic          reg_rst_n;
  logic [3:0]    slice_rst_n;

  logic [3:0]    slice_quad_valid;
  logic [439:0]  slice_bus;
  logic [447:0]  slice_quad_data;
  logic [3:0]    slice_quad_ready;
  logic          quad_accepted;
  logic          dist_empty;
  logic          hold_quads;

  logic [3:0]    fill_req_valid;
  logic [63:0]   fill_req_tile;
  logic [3:0]    fill_req_surface;
  logic [3:0]    fill_req_ready;
  logic [3:0]    fill_rsp_valid;
  logic [1:0]    fill_rsp_state;
  logic [4:0]    fill_rsp_line;
  logic [255:0]  fill_rsp_data;
  logic          fill_rsp_last;
  logic [3:0]    evict_valid;
  logic [63:0]   evict_tile;
  logic [3:0]    evict_surface;
  logic [7:0]    evict_state;
  logic [19:0]   evict_line;
  logic [1023:0] evict_data;
  logic [3:0]    evict_last;
  logic [3:0]    evict_ready;

  logic [12:0]   cfg_blend;
  logic [24:0]   cfg_depth;
  logic [8:0]    cfg_stencil_op;
  logic [63:0]   cfg_clear_color;
  logic [31:0]   cfg_clear_depth;
  logic          cmd_valid;
  logic [1:0]    cmd_kind;
  logic [3:0]    slice_idle;
  logic [3:0]    perf_fragment;
  logic [3:0]    perf_depth;

  logic [31:0]   color_base;
  logic [31:0]   depth_base;
  logic [31:0]   color_status_base;
  logic [31:0]   depth_status_base;
  logic [11:0]   pitch;
  logic [16:0]   tile_count;
  logic          arb_idle;
  logic          writes_done;

  logic          status_op_valid;
  logic          status_op_update;
  logic          status_op_surface;
  logic [15:0]   status_op_tile;
  logic [1:0]    status_op_state;
  logic          status_op_ready;
  logic          status_op_done;
  logic [1:0]    status_op_result;
  logic          status_cmd_valid;
  logic          status_cmd_done;
  logic          status_read_request;
  logic [32:0]   status_read_address;
  logic          status_read_taken;
  logic          status_beat_valid;
  logic [255:0]  status_beat_data;
  logic          status_write_request;
  logic [32:0]   status_write_address;
  logic          status_write_zero;
  logic          status_write_beat_ready;
  logic [255:0]  status_write_data;
  logic          status_write_take;
  logic          status_idle;

  // Resets
  rop_reset_sync u_reset_sync (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // Quad input and broadcast; the reserved bits are ignored
  rop_quad_dist u_quad_dist (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .quad_valid  (quad_valid),
    .quad_data   (quad_data[423:0]),
    .quad_ready  (quad_ready),
    .pitch       (pitch),
    .hold        (hold_quads),
    .slice_ready (slice_quad_ready),
    .slice_valid (slice_quad_valid),
    .slice_data  (slice_bus),
    .accepted    (quad_accepted),
    .empty       (dist_empty)
  );

  assign slice_quad_data = {8'd0, slice_bus};

  // L2 traffic
  rop_l2_arb u_l2_arb (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .color_base              (color_base),
    .depth_base              (depth_base),
    .fill_req_valid          (fill_req_valid),
    .fill_req_tile           (fill_req_tile),
    .fill_req_surface        (fill_req_surface),
    .fill_req_ready          (fill_req_ready),
    .fill_rsp_valid          (fill_rsp_valid),
    .fill_rsp_state          (fill_rsp_state),
    .fill_rsp_line           (fill_rsp_line),
    .fill_rsp_data           (fill_rsp_data),
    .fill_rsp_last           (fill_rsp_last),
    .evict_valid             (evict_valid),
    .evict_tile              (evict_tile),
    .evict_surface           (evict_surface),
    .evict_state             (evict_state),
    .evict_line              (evict_line),
    .evict_data              (evict_data),
    .evict_last              (evict_last),
    .evict_ready             (evict_ready),
    .l2_rd_req_valid         (l2_rd_req_valid),
    .l2_rd_req_addr          (l2_rd_req_addr),
    .l2_rd_req_tag           (l2_rd_req_tag),
    .l2_rd_credit            (l2_rd_credit),
    .l2_rd_rsp_valid         (l2_rd_rsp_valid),
    .l2_rd_rsp_tag           (l2_rd_rsp_tag),
    .l2_rd_rsp_data          (l2_rd_rsp_data),
    .l2_wr_valid             (l2_wr_valid),
    .l2_wr_addr              (l2_wr_addr),
    .l2_wr_data              (l2_wr_data),
    .l2_wr_last              (l2_wr_last),
    .l2_wr_credit            (l2_wr_credit),
    .l2_link_up              (l2_link_up),
    .status_op_valid         (status_op_valid),
    .status_op_update        (status_op_update),
    .status_op_surface       (status_op_surface),
    .status_op_tile          (status_op_tile),
    .status_op_state         (status_op_state),
    .status_op_ready         (status_op_ready),
    .status_op_done          (status_op_done),
    .status_op_result        (status_op_result),
    .status_read_request     (status_read_request),
    .status_read_address     (status_read_address),
    .status_read_taken       (status_read_taken),
    .status_beat_valid       (status_beat_valid),
    .status_beat_data        (status_beat_data),
    .status_write_request    (status_write_request),
    .status_write_address    (status_write_address),
    .status_write_zero       (status_write_zero),
    .status_write_beat_ready (status_write_beat_ready),
    .status_write_data       (status_write_data),
    .status_write_take       (status_write_take),
    .status_idle             (status_idle),
    .idle                    (arb_idle),
    .writes_done             (writes_done)
  );

  // Tile-status cache
  rop_tile_status u_tile_status (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .color_status_base (color_status_base),
    .depth_status_base (depth_status_base),
    .tile_count        (tile_count),
    .op_valid          (status_op_valid),
    .op_update         (status_op_update),
    .op_surface        (status_op_surface),
    .op_tile           (status_op_tile),
    .op_state          (status_op_state),
    .op_ready          (status_op_ready),
    .op_done           (status_op_done),
    .op_result         (status_op_result),
    .command_valid     (status_cmd_valid),
    .command_kind      (cmd_kind),
    .command_done      (status_cmd_done),
    .read_request      (status_read_request),
    .read_address      (status_read_address),
    .read_taken        (status_read_taken),
    .beat_valid        (status_beat_valid),
    .beat_data         (status_beat_data),
    .write_request     (status_write_request),
    .write_address     (status_write_address),
    .write_zero        (status_write_zero),
    .write_beat_ready  (status_write_beat_ready),
    .write_data        (status_write_data),
    .write_take        (status_write_take),
    .idle              (status_idle)
  );

  // Registers and commands
  rop_regs u_regs (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .core_rst_n        (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .hold_quads        (hold_quads),
    .dist_empty        (dist_empty),
    .quad_accepted     (quad_accepted),
    .quad_sent         (slice_quad_valid),
    .arb_idle          (arb_idle),
    .writes_done       (writes_done),
    .link_up           (l2_link_up),
    .slice_idle        (slice_idle),
    .perf_fragment     (perf_fragment),
    .perf_depth        (perf_depth),
    .cmd_valid         (cmd_valid),
    .cmd_kind          (cmd_kind),
    .status_cmd_valid  (status_cmd_valid),
    .status_cmd_done   (status_cmd_done),
    .cfg_blend         (cfg_blend),
    .cfg_depth         (cfg_depth),
    .cfg_stencil_op    (cfg_stencil_op),
    .cfg_clear_color   (cfg_clear_color),
    .cfg_clear_depth   (cfg_clear_depth),
    .color_base        (color_base),
    .depth_base        (depth_base),
    .color_status_base (color_status_base),
    .depth_status_base (depth_status_base),
    .pitch             (pitch),
    .tile_count        (tile_count)
  );

  // Top chains are stitched after synthesis
  assign scan_out[2:0] = 3'b0;

  // Slices

  rop_slice u_slice0 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[6:3]),
    .scan_out         (scan_out[6:3]),
    .quad_valid       (slice_quad_valid[0]),
    .quad_data        (slice_quad_data),
    .quad_ready       (slice_quad_ready[0]),
    .fill_req_valid   (fill_req_valid[0]),
    .fill_req_tile    (fill_req_tile[15:0]),
    .fill_req_surface (fill_req_surface[0]),
    .fill_req_ready   (fill_req_ready[0]),
    .fill_rsp_valid   (fill_rsp_valid[0]),
    .fill_rsp_state   (fill_rsp_state),
    .fill_rsp_line    (fill_rsp_line),
    .fill_rsp_data    (fill_rsp_data),
    .fill_rsp_last    (fill_rsp_last),
    .evict_valid      (evict_valid[0]),
    .evict_tile       (evict_tile[15:0]),
    .evict_surface    (evict_surface[0]),
    .evict_state      (evict_state[1:0]),
    .evict_line       (evict_line[4:0]),
    .evict_data       (evict_data[255:0]),
    .evict_last       (evict_last[0]),
    .evict_ready      (evict_ready[0]),
    .cfg_blend        (cfg_blend),
    .cfg_depth        (cfg_depth),
    .cfg_stencil_op   (cfg_stencil_op),
    .cfg_clear_color  (cfg_clear_color),
    .cfg_clear_depth  (cfg_clear_depth),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .slice_idle       (slice_idle[0]),
    .perf_fragment    (perf_fragment[0]),
    .perf_depth       (perf_depth[0])
  );

  rop_slice u_slice1 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[10:7]),
    .scan_out         (scan_out[10:7]),
    .quad_valid       (slice_quad_valid[1]),
    .quad_data        (slice_quad_data),
    .quad_ready       (slice_quad_ready[1]),
    .fill_req_valid   (fill_req_valid[1]),
    .fill_req_tile    (fill_req_tile[31:16]),
    .fill_req_surface (fill_req_surface[1]),
    .fill_req_ready   (fill_req_ready[1]),
    .fill_rsp_valid   (fill_rsp_valid[1]),
    .fill_rsp_state   (fill_rsp_state),
    .fill_rsp_line    (fill_rsp_line),
    .fill_rsp_data    (fill_rsp_data),
    .fill_rsp_last    (fill_rsp_last),
    .evict_valid      (evict_valid[1]),
    .evict_tile       (evict_tile[31:16]),
    .evict_surface    (evict_surface[1]),
    .evict_state      (evict_state[3:2]),
    .evict_line       (evict_line[9:5]),
    .evict_data       (evict_data[511:256]),
    .evict_last       (evict_last[1]),
    .evict_ready      (evict_ready[1]),
    .cfg_blend        (cfg_blend),
    .cfg_depth        (cfg_depth),
    .cfg_stencil_op   (cfg_stencil_op),
    .cfg_clear_color  (cfg_clear_color),
    .cfg_clear_depth  (cfg_clear_depth),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .slice_idle       (slice_idle[1]),
    .perf_fragment    (perf_fragment[1]),
    .perf_depth       (perf_depth[1])
  );

  rop_slice u_slice2 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[14:11]),
    .scan_out         (scan_out[14:11]),
    .quad_valid       (slice_quad_valid[2]),
    .quad_data        (slice_quad_data),
    .quad_ready       (slice_quad_ready[2]),
    .fill_req_valid   (fill_req_valid[2]),
    .fill_req_tile    (fill_req_tile[47:32]),
    .fill_req_surface (fill_req_surface[2]),
    .fill_req_ready   (fill_req_ready[2]),
    .fill_rsp_valid   (fill_rsp_valid[2]),
    .fill_rsp_state   (fill_rsp_state),
    .fill_rsp_line    (fill_rsp_line),
    .fill_rsp_data    (fill_rsp_data),
    .fill_rsp_last    (fill_rsp_last),
    .evict_valid      (evict_valid[2]),
    .evict_tile       (evict_tile[47:32]),
    .evict_surface    (evict_surface[2]),
    .evict_state      (evict_state[5:4]),
    .evict_line       (evict_line[14:10]),
    .evict_data       (evict_data[767:512]),
    .evict_last       (evict_last[2]),
    .evict_ready      (evict_ready[2]),
    .cfg_blend        (cfg_blend),
    .cfg_depth        (cfg_depth),
    .cfg_stencil_op   (cfg_stencil_op),
    .cfg_clear_color  (cfg_clear_color),
    .cfg_clear_depth  (cfg_clear_depth),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .slice_idle       (slice_idle[2]),
    .perf_fragment    (perf_fragment[2]),
    .perf_depth       (perf_depth[2])
  );

  rop_slice u_slice3 (
    .clk_core         (clk_core),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[18:15]),
    .scan_out         (scan_out[18:15]),
    .quad_valid       (slice_quad_valid[3]),
    .quad_data        (slice_quad_data),
    .quad_ready       (slice_quad_ready[3]),
    .fill_req_valid   (fill_req_valid[3]),
    .fill_req_tile    (fill_req_tile[63:48]),
    .fill_req_surface (fill_req_surface[3]),
    .fill_req_ready   (fill_req_ready[3]),
    .fill_rsp_valid   (fill_rsp_valid[3]),
    .fill_rsp_state   (fill_rsp_state),
    .fill_rsp_line    (fill_rsp_line),
    .fill_rsp_data    (fill_rsp_data),
    .fill_rsp_last    (fill_rsp_last),
    .evict_valid      (evict_valid[3]),
    .evict_tile       (evict_tile[63:48]),
    .evict_surface    (evict_surface[3]),
    .evict_state      (evict_state[7:6]),
    .evict_line       (evict_line[19:15]),
    .evict_data       (evict_data[1023:768]),
    .evict_last       (evict_last[3]),
    .evict_ready      (evict_ready[3]),
    .cfg_blend        (cfg_blend),
    .cfg_depth        (cfg_depth),
    .cfg_stencil_op   (cfg_stencil_op),
    .cfg_clear_color  (cfg_clear_color),
    .cfg_clear_depth  (cfg_clear_depth),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .slice_idle       (slice_idle[3]),
    .perf_fragment    (perf_fragment[3]),
    .perf_depth       (perf_depth[3])
  );

endmodule
