// Register port, mode registers and commands

module rop_regs (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         hold_quads,
  input  logic         dist_empty,
  input  logic         quad_accepted,
  input  logic [3:0]   quad_sent,
  input  logic         arb_idle,
  input  logic         writes_done,
  input  logic         link_up,

  input  logic [3:0]   slice_idle,
  input  logic [3:0]   perf_fragment,
  input  logic [3:0]   perf_depth,
  output logic         cmd_valid,
  output logic [1:0]   cmd_kind,

  output logic         status_cmd_valid,
  input  logic         status_cmd_done,

  output logic [12:0]  cfg_blend,
  output logic [24:0]  cfg_depth,
  output logic [8:0]   cfg_stencil_op,
  output logic [63:0]  cfg_clear_color,
  output logic [31:0]  cfg_clear_depth,
  output logic [31:0]  color_base,
  output logic [31:0]  depth_base,
  output logic [31:0]  color_status_base,
  output logic [31:0]  depth_status_base,
  output logic [11:0]  pitch,
  output logic [16:0]  tile_count
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_BLEND = 8'h02;
  localparam logic [7:0] ADDR_DEPTH = 8'h03;
  localparam logic [7:0] ADDR_STENCIL_OP = 8'h04;
  localparam logic [7:0] ADDR_CLEAR_COLOR_RG = 8'h05;
  localparam logic [7:0] ADDR_CLEAR_COLOR_BA = 8'h06;
  localparam logic [7:0] ADDR_CLEAR_DEPTH = 8'h07;
  localparam logic [7:0] ADDR_COLOR_BASE = 8'h08;
  localparam logic [7:0] ADDR_DEPTH_BASE = 8'h09;
  localparam logic [7:0] ADDR_COLOR_STATUS_BASE = 8'h0A;
  localparam logic [7:0] ADDR_DEPTH_STATUS_BASE = 8'h0B;
  localparam logic [7:0] ADDR_PITCH = 8'h0C;
  localparam logic [7:0] ADDR_TILE_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_COMMAND = 8'h10;
  localparam logic [7:0] ADDR_PERF_CTRL = 8'h11;
  localparam logic [7:0] ADDR_PERF_CYCLES = 8'h12;
  localparam logic [7:0] ADDR_PERF_QUADS = 8'h13;
  localparam logic [31:0] ID_VALUE = 32'h524F5031;

  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_REQUEST = 2'd1;
  localparam logic [1:0] PORT_ACK = 2'd2;
  localparam logic [1:0] PORT_DONE = 2'd3;

  localparam logic [3:0] CORE_IDLE = 4'd0;
  localparam logic [3:0] CORE_FAST = 4'd1;
  localparam logic [3:0] CORE_DRAIN = 4'd2;
  localparam logic [3:0] CORE_SLICE_CMD = 4'd3;
  localparam logic [3:0] CORE_SLICE_WAIT = 4'd4;
  localparam logic [3:0] CORE_STATUS_CMD = 4'd5;
  localparam logic [3:0] CORE_STATUS_WAIT = 4'd6;
  localparam logic [3:0] CORE_WRITE = 4'd7;
  localparam logic [3:0] CORE_CREDITS = 4'd8;
  localparam logic [3:0] CORE_ACK = 4'd9;

  // Register port side

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [1:0]  port_state;
  logic        core_request;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        ack_sync;
  logic        busy_sync;
  logic        port_load;

  logic        core_ack;
  logic        core_busy;
  logic [31:0] read_data;

  // Hold the request fields from the start of an access until the core side
  // is idle again. They keep their value through a register-port reset, as a
  // command already started on the core side still reads them.
  assign port_load = (port_state == PORT_IDLE) & ~busy_sync & ~ack_sync;

  always_ff @(posedge clk_reg) begin
    if (port_load) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  rop_sync u_ack_sync (
    .clk      (clk_reg),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  rop_sync u_busy_sync (
    .clk      (clk_reg),
    .data_in  (core_busy),
    .data_out (busy_sync)
  );

  // Four-phase handshake with the core side
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
      port_state <= PORT_IDLE;
      core_request <= 1'b0;
      ack_q <= 1'b0;
    end
    else begin
      req_q <= reg_req;
      case (port_state)
        PORT_IDLE: begin
          if (req_q & ~ack_sync & ~busy_sync) begin
            port_state <= PORT_REQUEST;
            core_request <= 1'b1;
          end
        end
        PORT_REQUEST: begin
          if (ack_sync) begin
            port_state <= PORT_ACK;
            ack_q <= 1'b1;
          end
        end
        PORT_ACK: begin
          if (!req_q) begin
            port_state <= PORT_DONE;
            core_request <= 1'b0;
            ack_q <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync && !busy_sync) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the read data while the core acknowledge is steady
  always_ff @(posedge clk_reg) begin
    if ((port_state == PORT_REQUEST) && ack_sync) begin
      rdata_q <= read_data;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // Core side

  logic        request_sync;
  logic [3:0]  core_state;
  logic        ack_core_q;
  logic        busy_q;
  logic        hold_q;
  logic [31:0] read_data_q;
  logic        drained_q;
  logic [3:0]  quiet_count;
  logic [3:0]  slice_idle_q;
  logic [3:0]  perf_fragment_q;
  logic [3:0]  perf_depth_q;
  logic        cmd_valid_q;
  logic [1:0]  cmd_kind_q;
  logic        status_cmd_valid_q;

  logic [12:0] blend_q;
  logic [24:0] depth_q;
  logic [8:0]  stencil_op_q;
  logic [31:0] clear_color_rg_q;
  logic [31:0] clear_color_ba_q;
  logic [31:0] clear_depth_q;
  logic [31:0] color_base_q;
  logic [31:0] depth_base_q;
  logic [31:0] color_status_base_q;
  logic [31:0] depth_status_base_q;
  logic [11:0] pitch_q;
  logic [16:0] tile_count_q;

  logic        perf_on;
  logic [31:0] perf_cycles;
  logic [31:0] perf_quads;
  logic [31:0] perf_fragments [4];
  logic [31:0] perf_depths [4];

  logic        fast_access;
  logic        flush_first;
  logic        is_command;
  logic [31:0] command_value;
  logic        quiet;
  logic        drained;
  logic        settled;
  logic        perf_clear;
  logic [31:0] read_mux;

  rop_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (core_request),
    .data_out (request_sync)
  );

  // Decode the held access
  assign fast_access = ~write_q | (addr_q == ADDR_PERF_CTRL);
  assign flush_first = write_q & (addr_q >= ADDR_COLOR_BASE) & (addr_q <= ADDR_PITCH);
  assign is_command = write_q & (addr_q == ADDR_COMMAND);
  assign command_value = wdata_q;

  // Count quiet cycles since the last send to a slice
  assign quiet = quiet_count[3];
  assign drained = dist_empty & arb_idle & quiet & (slice_idle_q == 4'hF);
  assign settled = drained & drained_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      quiet_count <= 4'd0;
      drained_q <= 1'b0;
      slice_idle_q <= 4'b0;
      perf_fragment_q <= 4'b0;
      perf_depth_q <= 4'b0;
    end
    else begin
      if ((quad_sent != 4'b0) || cmd_valid_q) begin
        quiet_count <= 4'd0;
      end
      else if (!quiet) begin
        quiet_count <= quiet_count + 4'd1;
      end
      drained_q <= drained;
      slice_idle_q <= slice_idle;
      perf_fragment_q <= perf_fragment;
      perf_depth_q <= perf_depth;
    end
  end

  // Command sequence against traffic
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      ack_core_q <= 1'b0;
      busy_q <= 1'b1;
      hold_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      cmd_kind_q <= 2'd0;
      status_cmd_valid_q <= 1'b0;
    end
    else begin
      busy_q <= (core_state != CORE_IDLE) | request_sync | ack_core_q;
      cmd_valid_q <= 1'b0;
      status_cmd_valid_q <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync && !ack_core_q) begin
            if (fast_access) begin
              core_state <= CORE_FAST;
            end
            else begin
              core_state <= CORE_DRAIN;
              hold_q <= 1'b1;
            end
          end
        end
        CORE_FAST: begin
          core_state <= CORE_ACK;
          ack_core_q <= 1'b1;
        end
        CORE_DRAIN: begin
          if (settled) begin
            if (flush_first || (is_command && (command_value == 32'd1))) begin
              core_state <= CORE_SLICE_CMD;
              cmd_kind_q <= 2'd2;
            end
            else if (is_command && (command_value == 32'd2)) begin
              core_state <= CORE_SLICE_CMD;
              cmd_kind_q <= 2'd0;
            end
            else if (is_command && (command_value == 32'd3)) begin
              core_state <= CORE_SLICE_CMD;
              cmd_kind_q <= 2'd1;
            end
            else begin
              core_state <= CORE_WRITE;
            end
          end
        end
        CORE_SLICE_CMD: begin
          core_state <= CORE_SLICE_WAIT;
          cmd_valid_q <= 1'b1;
        end
        CORE_SLICE_WAIT: begin
          if (settled && !cmd_valid_q) begin
            core_state <= CORE_STATUS_CMD;
          end
        end
        CORE_STATUS_CMD: begin
          core_state <= CORE_STATUS_WAIT;
          status_cmd_valid_q <= 1'b1;
        end
        CORE_STATUS_WAIT: begin
          if (status_cmd_done) begin
            core_state <= CORE_WRITE;
          end
        end
        CORE_WRITE: begin
          core_state <= CORE_CREDITS;
        end
        CORE_CREDITS: begin
          if (writes_done && arb_idle) begin
            core_state <= CORE_ACK;
            ack_core_q <= 1'b1;
            hold_q <= 1'b0;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            ack_core_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign core_ack = ack_core_q;
  assign core_busy = busy_q;
  assign read_data = read_data_q;
  assign hold_quads = hold_q;
  assign cmd_valid = cmd_valid_q;
  assign cmd_kind = cmd_kind_q;
  assign status_cmd_valid = status_cmd_valid_q;

  // Write the mode registers, one clock gate each
  logic [11:0] mode_write;
  logic [11:0] mode_clock;

  for (genvar r = 0; r < 12; r++) begin : gen_mode_gate
    assign mode_write[r] = (core_state == CORE_WRITE) & (addr_q == 8'(r + 2));

    rop_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (mode_write[r] | ~core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (mode_clock[r])
    );
  end

  always_ff @(posedge mode_clock[0]) blend_q <= core_rst_n ? wdata_q[12:0] : 13'd0;
  always_ff @(posedge mode_clock[1]) depth_q <= core_rst_n ? wdata_q[24:0] : 25'd0;
  always_ff @(posedge mode_clock[2]) stencil_op_q <= core_rst_n ? wdata_q[8:0] : 9'd0;
  always_ff @(posedge mode_clock[3]) clear_color_rg_q <= core_rst_n ? wdata_q : 32'd0;
  always_ff @(posedge mode_clock[4]) clear_color_ba_q <= core_rst_n ? wdata_q : 32'd0;
  always_ff @(posedge mode_clock[5]) clear_depth_q <= core_rst_n ? wdata_q : 32'd0;
  always_ff @(posedge mode_clock[6]) color_base_q <= core_rst_n ? wdata_q : 32'd0;
  always_ff @(posedge mode_clock[7]) depth_base_q <= core_rst_n ? wdata_q : 32'd0;
  always_ff @(posedge mode_clock[8]) color_status_base_q <= core_rst_n ? wdata_q : 32'd0;
  always_ff @(posedge mode_clock[9]) depth_status_base_q <= core_rst_n ? wdata_q : 32'd0;
  always_ff @(posedge mode_clock[10]) pitch_q <= core_rst_n ? wdata_q[11:0] : 12'd0;
  always_ff @(posedge mode_clock[11]) tile_count_q <= core_rst_n ? wdata_q[16:0] : 17'd0;

  assign cfg_blend = blend_q;
  assign cfg_depth = depth_q;
  assign cfg_stencil_op = stencil_op_q;
  assign cfg_clear_color = {clear_color_ba_q, clear_color_rg_q};
  assign cfg_clear_depth = clear_depth_q;
  assign color_base = color_base_q;
  assign depth_base = depth_base_q;
  assign color_status_base = color_status_base_q;
  assign depth_status_base = depth_status_base_q;
  assign pitch = pitch_q;
  assign tile_count = tile_count_q;

  // Performance counters
  logic perf_clock;
  logic perf_zero;

  assign perf_clear = (core_state == CORE_FAST) & write_q & wdata_q[0];
  assign perf_zero = ~core_rst_n | perf_clear;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      perf_on <= 1'b0;
    end
    else if ((core_state == CORE_FAST) && write_q) begin
      perf_on <= wdata_q[0];
    end
  end

  rop_clock_gate u_gate_perf (
    .clk       (clk_core),
    .enable    (perf_on | perf_zero),
    .scan_en   (scan_en),
    .gated_clk (perf_clock)
  );

  always_ff @(posedge perf_clock) begin
    if (perf_zero) begin
      perf_cycles <= 32'd0;
      perf_quads <= 32'd0;
    end
    else begin
      perf_cycles <= perf_cycles + 32'd1;
      perf_quads <= perf_quads + {31'd0, quad_accepted};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_perf
    always_ff @(posedge perf_clock) begin
      if (perf_zero) begin
        perf_fragments[k] <= 32'd0;
        perf_depths[k] <= 32'd0;
      end
      else begin
        perf_fragments[k] <= perf_fragments[k] + {31'd0, perf_fragment_q[k]};
        // Count four samples for each pixel pulse of the slice
        perf_depths[k] <= perf_depths[k] + {29'd0, perf_depth_q[k], 2'b00};
      end
    end
  end

  // Select the read data
  always_comb begin
    case (addr_q)
      ADDR_ID: read_mux = ID_VALUE;
      ADDR_STATUS: read_mux = {27'd0, link_up, slice_idle_q};
      ADDR_BLEND: read_mux = {19'd0, blend_q};
      ADDR_DEPTH: read_mux = {7'd0, depth_q};
      ADDR_STENCIL_OP: read_mux = {23'd0, stencil_op_q};
      ADDR_CLEAR_COLOR_RG: read_mux = clear_color_rg_q;
      ADDR_CLEAR_COLOR_BA: read_mux = clear_color_ba_q;
      ADDR_CLEAR_DEPTH: read_mux = clear_depth_q;
      ADDR_COLOR_BASE: read_mux = color_base_q;
      ADDR_DEPTH_BASE: read_mux = depth_base_q;
      ADDR_COLOR_STATUS_BASE: read_mux = color_status_base_q;
      ADDR_DEPTH_STATUS_BASE: read_mux = depth_status_base_q;
      ADDR_PITCH: read_mux = {20'd0, pitch_q};
      ADDR_TILE_COUNT: read_mux = {15'd0, tile_count_q};
      ADDR_PERF_CTRL: read_mux = {31'd0, perf_on};
      ADDR_PERF_CYCLES: read_mux = perf_cycles;
      ADDR_PERF_QUADS: read_mux = perf_quads;
      8'h14: read_mux = perf_fragments[0];
      8'h15: read_mux = perf_fragments[1];
      8'h16: read_mux = perf_fragments[2];
      8'h17: read_mux = perf_fragments[3];
      8'h18: read_mux = perf_depths[0];
      8'h19: read_mux = perf_depths[1];
      8'h1A: read_mux = perf_depths[2];
      8'h1B: read_mux = perf_depths[3];
      default: read_mux = 32'd0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if ((core_state == CORE_FAST) && !write_q) begin
      read_data_q <= read_mux;
    end
  end

endmodule
