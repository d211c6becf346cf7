// L2 arbiter for fills, evictions and tile-status lines

module rop_l2_arb (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [31:0]   color_base,
  input  logic [31:0]   depth_base,

  input  logic [3:0]    fill_req_valid,
  input  logic [63:0]   fill_req_tile,
  input  logic [3:0]    fill_req_surface,
  output logic [3:0]    fill_req_ready,
  output logic [3:0]    fill_rsp_valid,
  output logic [1:0]    fill_rsp_state,
  output logic [4:0]    fill_rsp_line,
  output logic [255:0]  fill_rsp_data,
  output logic          fill_rsp_last,

  input  logic [3:0]    evict_valid,
  input  logic [63:0]   evict_tile,
  input  logic [3:0]    evict_surface,
  input  logic [7:0]    evict_state,
  input  logic [19:0]   evict_line,
  input  logic [1023:0] evict_data,
  input  logic [3:0]    evict_last,
  output logic [3:0]    evict_ready,

  output logic          l2_rd_req_valid,
  output logic [32:0]   l2_rd_req_addr,
  output logic [5:0]    l2_rd_req_tag,
  input  logic          l2_rd_credit,
  input  logic          l2_rd_rsp_valid,
  input  logic [5:0]    l2_rd_rsp_tag,
  input  logic [255:0]  l2_rd_rsp_data,
  output logic          l2_wr_valid,
  output logic [32:0]   l2_wr_addr,
  output logic [255:0]  l2_wr_data,
  output logic          l2_wr_last,
  input  logic          l2_wr_credit,
  output logic          l2_link_up,

  output logic          status_op_valid,
  output logic          status_op_update,
  output logic          status_op_surface,
  output logic [15:0]   status_op_tile,
  output logic [1:0]    status_op_state,
  input  logic          status_op_ready,
  input  logic          status_op_done,
  input  logic [1:0]    status_op_result,
  input  logic          status_read_request,
  input  logic [32:0]   status_read_address,
  output logic          status_read_taken,
  output logic          status_beat_valid,
  output logic [255:0]  status_beat_data,
  input  logic          status_write_request,
  input  logic [32:0]   status_write_address,
  input  logic          status_write_zero,
  input  logic          status_write_beat_ready,
  input  logic [255:0]  status_write_data,
  output logic          status_write_take,
  input  logic          status_idle,

  output logic          idle,
  output logic          writes_done
);

  localparam logic [2:0] FILL_IDLE = 3'd0;
  localparam logic [2:0] FILL_LOOKUP = 3'd1;
  localparam logic [2:0] FILL_WAIT_STATE = 3'd2;
  localparam logic [2:0] FILL_ADDRESS = 3'd3;
  localparam logic [2:0] FILL_CLEARED = 3'd4;
  localparam logic [2:0] FILL_READ = 3'd5;

  localparam logic [5:0] STATUS_TAG = 6'b100000;

  // Pin registers

  logic         link_up_q;
  logic         rd_credit_q;
  logic         rsp_valid_q;
  logic [5:0]   rsp_tag_q;
  logic [255:0] rsp_data_q;
  logic         wr_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
      rd_credit_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      wr_credit_q <= 1'b0;
    end
    else begin
      link_up_q <= 1'b1;
      rd_credit_q <= l2_rd_credit;
      rsp_valid_q <= l2_rd_rsp_valid;
      wr_credit_q <= l2_wr_credit;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag_q <= l2_rd_rsp_tag;
    rsp_data_q <= l2_rd_rsp_data;
  end

  assign l2_link_up = link_up_q;

  // Fill requests, one slot a slice

  logic [3:0]   req_valid_q;
  logic [63:0]  req_tile_q;
  logic [3:0]   req_surface_q;
  logic [3:0]   pending;
  logic [15:0]  pending_tile [4];
  logic [3:0]   pending_surface;
  logic [3:0]   req_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 4'b0;
    end
    else begin
      req_valid_q <= fill_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_tile_q <= fill_req_tile;
    req_surface_q <= fill_req_surface;
  end

  // Evictions

  logic         head_valid;
  logic [255:0] head_data;
  logic [32:0]  head_address;
  logic [15:0]  head_tile;
  logic         head_surface;
  logic [1:0]   head_state;
  logic         head_last;
  logic         evict_pop;
  logic         queue_empty;
  logic         queue_closed;
  logic         fill_waiting;

  rop_evict_queue u_evict_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .color_base    (color_base),
    .depth_base    (depth_base),
    .fill_waiting  (fill_waiting),
    .evict_valid   (evict_valid),
    .evict_tile    (evict_tile),
    .evict_surface (evict_surface),
    .evict_state   (evict_state),
    .evict_line    (evict_line),
    .evict_data    (evict_data),
    .evict_last    (evict_last),
    .evict_ready   (evict_ready),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_address  (head_address),
    .head_tile     (head_tile),
    .head_surface  (head_surface),
    .head_state    (head_state),
    .head_last     (head_last),
    .pop           (evict_pop),
    .empty         (queue_empty),
    .closed        (queue_closed)
  );

  // Write channel

  logic         wr_valid_q;
  logic [32:0]  wr_addr_q;
  logic [255:0] wr_data_q;
  logic         wr_last_q;
  logic [3:0]   wr_credits;
  logic         line_active;
  logic         line_status;
  logic         line_zero;
  logic [1:0]   wr_beat;
  logic [4:0]   settle_count;
  logic         settled;
  logic         update_pending;
  logic [15:0]  update_tile;
  logic         update_surface;
  logic [1:0]   update_state;

  logic         start_status;
  logic         start_evict;
  logic         send_status;
  logic         send;
  logic         use_status;
  logic         data_zero;
  logic         track_match;
  logic         track_empty;
  logic         wr_gate;
  logic         clk_wr_data;
  logic [32:0]  compare_address;
  logic         line_start;
  logic         track_push;

  // Start lines only after the initial credits have settled
  assign start_status = ~line_active & status_write_request & status_write_beat_ready & (wr_credits != 4'd0) & settled;
  assign start_evict = ~line_active & ~status_write_request & head_valid & (wr_credits != 4'd0) & settled;
  assign send_status = start_status | (line_active & line_status & status_write_beat_ready);
  assign evict_pop = (start_evict | (line_active & ~line_status & head_valid)) & ~(head_last & update_pending);
  assign send = send_status | evict_pop;
  assign use_status = start_status | (line_active & line_status);
  assign data_zero = start_status ? status_write_zero : line_zero;
  assign status_write_take = send_status;
  assign line_start = start_status | (start_evict & evict_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      wr_last_q <= 1'b0;
      wr_credits <= 4'd0;
      line_active <= 1'b0;
      line_status <= 1'b0;
      line_zero <= 1'b0;
      wr_beat <= 2'd0;
      settle_count <= 5'd0;
      settled <= 1'b0;
      update_pending <= 1'b0;
      track_push <= 1'b0;
    end
    else begin
      track_push <= line_start;
      wr_valid_q <= send;
      wr_last_q <= send & (wr_beat == 2'd3);
      wr_credits <= wr_credits + {3'd0, wr_credit_q} - {3'd0, line_start};
      if (wr_credit_q) begin
        settle_count <= 5'd0;
      end
      else if (settle_count != 5'd31) begin
        settle_count <= settle_count + 5'd1;
      end
      if ((settle_count == 5'd31) && (wr_credits != 4'd0)) begin
        settled <= 1'b1;
      end
      if (line_start) begin
        line_active <= 1'b1;
        line_status <= start_status;
        line_zero <= status_write_zero;
      end
      if (send) begin
        wr_beat <= wr_beat + 2'd1;
        if (wr_beat == 2'd3) begin
          line_active <= 1'b0;
        end
      end
      if (evict_pop && head_last) begin
        update_pending <= 1'b1;
      end
      else if (status_op_valid && status_op_ready && status_op_update) begin
        update_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evict_pop && head_last) begin
      update_tile <= head_tile;
      update_surface <= head_surface;
      update_state <= head_state;
    end
    if (start_status) begin
      wr_addr_q <= status_write_address;
    end
    else if (start_evict && evict_pop) begin
      wr_addr_q <= head_address;
    end
  end

  assign wr_gate = send | ~rst_n;

  rop_clock_gate u_gate_wr_data (
    .clk       (clk),
    .enable    (wr_gate),
    .scan_en   (scan_en),
    .gated_clk (clk_wr_data)
  );

  always_ff @(posedge clk_wr_data) begin
    wr_data_q <= ({256{use_status & ~data_zero}} & status_write_data) | ({256{~use_status}} & head_data);
  end

  assign l2_wr_valid = wr_valid_q;
  assign l2_wr_addr = wr_addr_q;
  assign l2_wr_data = wr_data_q;
  assign l2_wr_last = wr_last_q;

  // Record each line a cycle after it starts, from the address register
  rop_write_track u_write_track (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (track_push),
    .push_address    (wr_addr_q),
    .credit          (wr_credit_q & settled),
    .compare_address (compare_address),
    .match           (track_match),
    .empty           (track_empty)
  );

  // Fill sequence, one tile at a time

  logic [2:0]   fill_state;
  logic [1:0]   fill_slice;
  logic [15:0]  fill_tile;
  logic         fill_surface;
  logic [1:0]   fill_code;
  logic [1:0]   rr_pointer;
  logic [32:0]  tile_base;
  logic [20:0]  fill_offset;
  logic [32:0]  fill_base_line;
  logic [27:0]  tile_base_next;
  logic [5:0]   line_low;
  logic [32:0]  fill_address;
  logic [4:0]   fill_line;
  logic [4:0]   lines_left;
  logic [6:0]   beats_left;
  logic [3:0]   rsp_valid_out;
  logic [1:0]   rsp_state_out;
  logic [4:0]   rsp_line_out;
  logic [255:0] rsp_data_out;
  logic         rsp_last_out;

  logic         fill_start;
  logic [1:0]   fill_pick;
  logic         fill_read_request;
  logic         fill_read_taken;
  logic         fill_beat;
  logic [1:0]   lookup_code;
  logic [20:0]  tile_offset;
  logic [31:0]  fill_base;

  assign fill_waiting = (fill_state == FILL_IDLE) & (pending != 4'b0);

  // Round-robin pick among waiting slices
  always_comb begin
    fill_pick = rr_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (pending[2'(rr_pointer + 2'(i))]) begin
        fill_pick = 2'(rr_pointer + 2'(i));
      end
    end
  end

  // Start a fill once every earlier eviction has left the queue
  assign fill_start = fill_waiting & queue_closed & queue_empty & ~line_active & ~update_pending & status_op_ready;

  assign status_op_valid = update_pending | (fill_state == FILL_LOOKUP);
  assign status_op_update = update_pending;
  assign status_op_surface = update_pending ? update_surface : fill_surface;
  assign status_op_tile = update_pending ? update_tile : fill_tile;
  assign status_op_state = update_state;

  // Code 3 reads as compressed, and any depth state other than cleared as compressed
  always_comb begin
    if (status_op_result == 2'd0) begin
      lookup_code = 2'd0;
    end
    else if (!fill_surface && (status_op_result == 2'd2)) begin
      lookup_code = 2'd2;
    end
    else begin
      lookup_code = 2'd1;
    end
  end

  assign tile_offset = fill_surface ? {2'd0, fill_tile, 3'd0} : ({1'b0, fill_tile, 4'd0} + {5'd0, fill_tile});
  assign fill_base = fill_surface ? depth_base : color_base;

  assign fill_read_request = (fill_state == FILL_READ) & (lines_left != 5'd0);
  assign fill_beat = rsp_valid_q & ~rsp_tag_q[5] & (fill_state == FILL_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      pending <= 4'b0;
      req_ready_q <= 4'b0;
      rr_pointer <= 2'd0;
      rsp_valid_out <= 4'b0;
      rsp_last_out <= 1'b0;
    end
    else begin
      for (int k = 0; k < 4; k++) begin
        if (req_valid_q[k]) begin
          pending[k] <= 1'b1;
        end
        else if (fill_start && (fill_pick == 2'(k))) begin
          pending[k] <= 1'b0;
        end
      end
      req_ready_q <= ~(pending | req_valid_q);
      rsp_valid_out <= 4'b0;
      rsp_last_out <= 1'b0;
      case (fill_state)
        FILL_IDLE: begin
          if (fill_start) begin
            fill_state <= FILL_LOOKUP;
            fill_slice <= fill_pick;
            fill_tile <= pending_tile[fill_pick];
            fill_surface <= pending_surface[fill_pick];
            rr_pointer <= fill_pick + 2'd1;
          end
        end
        FILL_LOOKUP: begin
          if (status_op_ready && !update_pending) begin
            fill_state <= FILL_WAIT_STATE;
          end
        end
        FILL_WAIT_STATE: begin
          if (status_op_done) begin
            fill_code <= lookup_code;
            if (lookup_code == 2'd0) begin
              fill_state <= FILL_CLEARED;
            end
            else begin
              fill_state <= FILL_ADDRESS;
            end
            if (lookup_code == 2'd2) begin
              lines_left <= 5'd17;
              beats_left <= 7'd68;
            end
            else if (fill_surface) begin
              lines_left <= 5'd8;
              beats_left <= 7'd32;
            end
            else begin
              lines_left <= 5'd9;
              beats_left <= 7'd36;
            end
          end
        end
        FILL_ADDRESS: begin
          fill_state <= FILL_READ;
          fill_line <= 5'd0;
        end
        FILL_CLEARED: begin
          fill_state <= FILL_IDLE;
          rsp_valid_out[fill_slice] <= 1'b1;
          rsp_line_out <= 5'd0;
          rsp_state_out <= 2'd0;
          rsp_last_out <= 1'b1;
        end
        default: begin
          if (fill_read_taken) begin
            lines_left <= lines_left - 5'd1;
            if ((fill_code == 2'd1) && !fill_surface && (fill_line == 5'd7)) begin
              fill_line <= 5'd16;
            end
            else begin
              fill_line <= fill_line + 5'd1;
            end
          end
          if (fill_beat) begin
            beats_left <= beats_left - 7'd1;
            rsp_valid_out[fill_slice] <= 1'b1;
            rsp_line_out <= rsp_tag_q[4:0];
            rsp_state_out <= fill_code;
            rsp_last_out <= (beats_left == 7'd1);
            if (beats_left == 7'd1) begin
              fill_state <= FILL_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Line base of the tile settles while the lookup runs
  always_ff @(posedge clk) begin
    fill_offset <= tile_offset;
    fill_base_line <= {fill_base, 1'b0};
    tile_base <= fill_base_line + {12'd0, fill_offset};
    tile_base_next <= tile_base[32:5] + 28'd1;
  end

  // Add the line with the upper half already incremented
  assign line_low = {1'b0, tile_base[4:0]} + {1'b0, fill_line};
  assign fill_address = {line_low[5] ? tile_base_next : tile_base[32:5], line_low[4:0]};

  // Hold each slice's request until it is served
  for (genvar k = 0; k < 4; k++) begin : gen_pending
    always_ff @(posedge clk) begin
      if (req_valid_q[k]) begin
        pending_tile[k] <= req_tile_q[16 * k +: 16];
        pending_surface[k] <= req_surface_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_out <= rsp_data_q;
  end

  assign fill_req_ready = req_ready_q;
  assign fill_rsp_valid = rsp_valid_out;
  assign fill_rsp_state = rsp_state_out;
  assign fill_rsp_line = rsp_line_out;
  assign fill_rsp_data = rsp_data_out;
  assign fill_rsp_last = rsp_last_out;

  // Read channel: one candidate, checked against outstanding writes

  logic         candidate_valid;
  logic [32:0]  candidate_address;
  logic [5:0]   candidate_tag;
  logic         candidate_checked;
  logic         hazard_q;
  logic [3:0]   rd_credits;
  logic         rd_valid_q;
  logic [32:0]  rd_addr_q;
  logic [5:0]   rd_tag_q;

  logic         issue;
  logic         candidate_load;
  logic         load_status;

  assign issue = candidate_valid & candidate_checked & ~hazard_q & (rd_credits != 4'd0);
  assign candidate_load = (~candidate_valid | issue) & (status_read_request | fill_read_request);
  assign load_status = status_read_request;
  assign status_read_taken = candidate_load & load_status;
  assign fill_read_taken = candidate_load & ~load_status;
  assign compare_address = candidate_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_checked <= 1'b0;
      hazard_q <= 1'b1;
      rd_credits <= 4'd0;
      rd_valid_q <= 1'b0;
    end
    else begin
      if (candidate_load) begin
        candidate_valid <= 1'b1;
      end
      else if (issue) begin
        candidate_valid <= 1'b0;
      end
      candidate_checked <= candidate_valid & ~candidate_load;
      hazard_q <= track_match | line_start | track_push;
      rd_credits <= rd_credits + {3'd0, rd_credit_q} - {3'd0, issue};
      rd_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      candidate_address <= load_status ? status_read_address : fill_address;
      candidate_tag <= load_status ? STATUS_TAG : {1'b0, fill_line};
    end
    if (issue) begin
      rd_addr_q <= candidate_address;
      rd_tag_q <= candidate_tag;
    end
  end

  assign l2_rd_req_valid = rd_valid_q;
  assign l2_rd_req_addr = rd_addr_q;
  assign l2_rd_req_tag = rd_tag_q;

  assign status_beat_valid = rsp_valid_q & rsp_tag_q[5];
  assign status_beat_data = rsp_data_q;

  // Report to the register side
  assign idle = (fill_state == FILL_IDLE) & (pending == 4'b0) & (req_valid_q == 4'b0) & queue_empty
              & ~line_active & ~wr_valid_q & ~update_pending & ~candidate_valid & status_idle;
  // Hold command completion until the initial pool has settled, so that lines
  // written before a core reset are visible before an acknowledge.
  assign writes_done = track_empty & ~track_push & ~line_active & ~wr_valid_q & settled;

endmodule
