// Tile tags, fill and evict sequencer

module slice_tags (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [15:0]  lookup_tile,
  input  logic         lookup_request,
  output logic         lookup_valid,
  output logic         color_hit,
  output logic [2:0]   color_slot,
  output logic         depth_hit,
  output logic [2:0]   depth_slot,
  output logic [7:0]   expansion_valid,
  output logic [23:0]  expansion_slot,
  input  logic         fill_start,
  input  logic         fill_surface,
  input  logic [15:0]  fill_tile,
  input  logic         expand_start,
  input  logic [2:0]   expand_tile,
  input  logic [7:0]   expand_locked,
  input  logic         command_start,
  input  logic [1:0]   command_kind,
  output logic         busy,
  input  logic         color_dirty,
  input  logic [2:0]   color_dirty_slot,
  input  logic         depth_dirty,
  input  logic [2:0]   depth_dirty_slot,
  input  logic [63:0]  clear_color,
  input  logic [31:0]  clear_depth,
  output logic         bank_color,
  output logic         bank_depth,
  output logic         bank_write,
  output logic [7:0]   bank_address,
  output logic [255:0] bank_data,
  input  logic [255:0] color_data,
  input  logic [255:0] depth_data,
  output logic [2:0]   meta_slot,
  output logic         meta_write,
  output logic         meta_pointer_write,
  output logic         meta_flag_write,
  output logic [255:0] meta_pointers,
  output logic [63:0]  meta_flags,
  input  logic [255:0] row_pointers,
  input  logic [63:0]  row_flags,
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
  input  logic         evict_ready
);

  typedef enum logic [3:0] {
    IDLE,
    ROOM,
    EXPAND,
    FLUSH,
    EVICT_START,
    EVICT,
    DROP,
    DROP_ALL,
    REQUEST,
    FILL,
    CLEAR,
    FINISH
  } state_t;

  localparam logic [1:0] CLEARED = 2'd0;
  localparam logic [1:0] EXPANDED = 2'd2;

  state_t       state;
  state_t       return_state;

  // Tags
  logic [7:0]   color_valid;
  logic [15:0]  color_tile [8];
  logic [7:0]   color_dirty_bits;
  logic [7:0]   color_has_expansion;
  logic [2:0]   color_expansion [8];
  logic [7:0]   color_expansion_used;
  logic [7:0]   depth_valid;
  logic [15:0]  depth_tile [8];
  logic [7:0]   depth_dirty_bits;
  logic [7:0]   color_free;
  logic [7:0]   depth_free;
  logic [7:0]   color_match;
  logic [7:0]   depth_match;

  // Operation
  logic         surface;
  logic [15:0]  tile;
  logic [2:0]   victim;
  logic         victim_surface;
  logic [2:0]   base;
  logic [2:0]   spare;
  logic [2:0]   expand_base;
  logic [7:0]   locked;
  logic [2:0]   next_color_victim;
  logic [2:0]   next_depth_victim;
  logic         drop_color;
  logic         drop_depth;

  // Ports
  logic         fill_ready_q;
  logic         fill_valid_q;
  logic [1:0]   fill_state_q;
  logic [4:0]   fill_line_q;
  logic [255:0] fill_data_q;
  logic         fill_last_q;
  logic         evict_ready_q;
  logic         fill_clk;
  logic         evict_clk;

  // Fill
  logic [1:0]   beat_count [17];
  logic [1:0]   fill_beat;
  logic         fill_expanded;
  logic [4:0]   clear_index;

  // Evict
  logic [4:0]   read_line;
  logic [1:0]   read_beat;
  logic         read_more;
  logic         pending;
  logic [4:0]   pending_line;
  logic [1:0]   pending_beat;
  logic [7:0]   pending_address;
  logic         pending_last;
  logic         evict_expanded;
  logic [2:0]   evict_expansion_slot;
  logic         send;
  logic         advance;
  logic [7:0]   read_address;
  logic         read_last;
  logic [4:0]   following_line;
  logic [255:0] meta_beat;

  // Pick victims in turn
  function automatic logic [2:0] pick(input logic [7:0] candidates, input logic [2:0] start);
    pick = start;
    for (int k = 7; k >= 0; k--) begin
      if (candidates[3'(start + 3'(k))]) begin
        pick = 3'(start + 3'(k));
      end
    end
  endfunction

  function automatic logic [2:0] first(input logic [7:0] candidates);
    first = '0;
    for (int k = 7; k >= 0; k--) begin
      if (candidates[k]) begin
        first = 3'(k);
      end
    end
  endfunction

  logic [2:0]   room_pick;
  logic [2:0]   depth_pick;
  logic [2:0]   expand_pick;
  logic [7:0]   expand_candidates;
  logic [2:0]   first_free;
  logic [2:0]   second_free;
  logic         two_free;
  logic [7:0]   color_flush;
  logic [7:0]   depth_flush;

  assign color_free = ~color_valid & ~color_expansion_used;
  assign depth_free = ~depth_valid;
  assign first_free = first(color_free);
  assign second_free = first(color_free & ~(8'(1) << first_free));
  assign two_free = (color_free & (color_free - 8'd1)) != 8'd0;
  assign room_pick = pick(color_valid, next_color_victim);
  assign depth_pick = pick(depth_valid, next_depth_victim);
  assign expand_candidates = color_valid & ~locked & ~(8'(1) << expand_base);
  assign expand_pick = pick(expand_candidates, next_color_victim);
  assign color_flush = color_valid & color_dirty_bits;
  assign depth_flush = depth_valid & depth_dirty_bits;

  // Look up the head tile
  for (genvar s = 0; s < 8; s++) begin : g_match
    assign color_match[s] = color_valid[s] && color_tile[s] == lookup_tile;
    assign depth_match[s] = depth_valid[s] && depth_tile[s] == lookup_tile;
    assign expansion_slot[3 * s +: 3] = color_expansion[s];
  end

  assign expansion_valid = color_has_expansion;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end
    else begin
      lookup_valid <= lookup_request & (state == IDLE);
    end
    color_hit <= |color_match;
    color_slot <= first(color_match);
    depth_hit <= |depth_match;
    depth_slot <= first(depth_match);
  end

  // Register the ports
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready_q <= 1'b0;
      fill_valid_q <= 1'b0;
      evict_ready_q <= 1'b0;
    end
    else begin
      fill_ready_q <= fill_req_ready;
      fill_valid_q <= fill_rsp_valid;
      evict_ready_q <= evict_ready;
    end
    fill_state_q <= fill_rsp_state;
    fill_line_q <= fill_rsp_line;
    fill_last_q <= fill_rsp_last;
  end

  rop_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_rsp_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= fill_rsp_data;
  end

  rop_clock_gate u_evict_gate (
    .clk       (clk),
    .enable    (send | reset),
    .scan_en   (scan_en),
    .gated_clk (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_data <= pending_line == 5'd16 ? meta_beat : (victim_surface ? depth_data : color_data);
  end

  // Walk the lines of an eviction
  always_comb begin
    if (read_line == 5'd7) begin
      following_line = victim_surface ? 5'd0 : (evict_expanded ? 5'd8 : 5'd16);
    end
    else if (read_line == 5'd15) begin
      following_line = 5'd16;
    end
    else begin
      following_line = read_line + 5'd1;
    end
  end

  assign read_last = read_beat == 2'd3 && (victim_surface ? read_line == 5'd7 : read_line == 5'd16);
  assign read_address = {read_line[3] ? evict_expansion_slot : victim, read_line[2:0], read_beat};
  assign send = state == EVICT && pending && evict_ready_q;
  assign advance = state == EVICT && read_more && (!pending || send);

  always_comb begin
    case (pending_beat)
      2'd0:    meta_beat = row_pointers;
      2'd1:    meta_beat = {192'd0, row_flags};
      default: meta_beat = '0;
    endcase
  end

  // Drive the banks and the pointer array
  assign fill_beat = beat_count[fill_line_q];

  always_comb begin
    bank_color = 1'b0;
    bank_depth = 1'b0;
    bank_write = 1'b0;
    bank_address = '0;
    bank_data = fill_data_q;
    meta_write = 1'b0;
    meta_pointer_write = 1'b0;
    meta_flag_write = 1'b0;
    meta_pointers = fill_data_q;
    meta_flags = fill_state_q == EXPANDED ? fill_data_q[63:0] : 64'd0;
    meta_slot = victim;

    case (state)
      FILL: begin
        meta_slot = base;
        if (fill_valid_q && fill_state_q != CLEARED) begin
          if (fill_line_q == 5'd16) begin
            meta_write = ~surface & (fill_beat == 2'd0 || fill_beat == 2'd1);
            meta_pointer_write = fill_beat == 2'd0;
            meta_flag_write = fill_beat == 2'd1;
          end
          else begin
            bank_color = ~surface;
            bank_depth = surface;
            bank_write = 1'b1;
            bank_address = {fill_line_q[3] ? spare : base, fill_line_q[2:0], fill_beat};
          end
        end
      end
      CLEAR: begin
        meta_slot = base;
        meta_write = ~surface & (clear_index == 5'd0);
        meta_pointer_write = 1'b1;
        meta_flag_write = 1'b1;
        meta_pointers = '0;
        meta_flags = '0;
        bank_color = ~surface;
        bank_depth = surface;
        bank_write = 1'b1;
        bank_address = {base, clear_index};
        bank_data = surface ? {8{clear_depth}} : {4{clear_color}};
      end
      EVICT: begin
        if (advance && read_line != 5'd16) begin
          bank_color = ~victim_surface;
          bank_depth = victim_surface;
          bank_address = read_address;
        end
        else if (pending && !send && pending_line != 5'd16) begin
          bank_color = ~victim_surface;
          bank_depth = victim_surface;
          bank_address = pending_address;
        end
      end
      default: begin
      end
    endcase
  end

  // Step the sequencer
  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    fill_req_valid <= 1'b0;
    evict_valid <= 1'b0;

    // Mark tiles written by the loops
    if (color_dirty) begin
      color_dirty_bits[color_dirty_slot] <= 1'b1;
    end
    if (depth_dirty) begin
      depth_dirty_bits[depth_dirty_slot] <= 1'b1;
    end

    case (state)
      IDLE: begin
        if (command_start) begin
          drop_color <= command_kind == 2'd0;
          drop_depth <= command_kind == 2'd1;
          if (command_kind == 2'd2) begin
            state <= FLUSH;
          end
          else if (command_kind != 2'd3) begin
            state <= DROP_ALL;
          end
        end
        else if (fill_start) begin
          surface <= fill_surface;
          tile <= fill_tile;
          state <= ROOM;
        end
        else if (expand_start) begin
          expand_base <= expand_tile;
          locked <= expand_locked;
          state <= EXPAND;
        end
      end

      // Free a base slot and a spare for a possible expansion
      ROOM: begin
        return_state <= ROOM;
        if (!surface) begin
          if (two_free) begin
            base <= first_free;
            spare <= second_free;
            state <= REQUEST;
          end
          else begin
            victim <= room_pick;
            victim_surface <= 1'b0;
            next_color_victim <= room_pick + 3'd1;
            state <= color_dirty_bits[room_pick] ? EVICT_START : DROP;
          end
        end
        else begin
          if (depth_free != 8'd0) begin
            base <= first(depth_free);
            state <= REQUEST;
          end
          else begin
            victim <= depth_pick;
            victim_surface <= 1'b1;
            next_depth_victim <= depth_pick + 3'd1;
            state <= depth_dirty_bits[depth_pick] ? EVICT_START : DROP;
          end
        end
      end

      // Give the tile an expansion slot
      EXPAND: begin
        return_state <= EXPAND;
        if (color_free != 8'd0) begin
          color_has_expansion[expand_base] <= 1'b1;
          color_expansion[expand_base] <= first_free;
          color_expansion_used[first_free] <= 1'b1;
          state <= IDLE;
        end
        else if (expand_candidates != 8'd0) begin
          victim <= expand_pick;
          victim_surface <= 1'b0;
          next_color_victim <= expand_pick + 3'd1;
          state <= color_dirty_bits[expand_pick] ? EVICT_START : DROP;
        end
      end

      // Write back every dirty tile, then drop all
      FLUSH: begin
        return_state <= FLUSH;
        if (color_flush != 8'd0) begin
          victim <= first(color_flush);
          victim_surface <= 1'b0;
          state <= EVICT_START;
        end
        else if (depth_flush != 8'd0) begin
          victim <= first(depth_flush);
          victim_surface <= 1'b1;
          state <= EVICT_START;
        end
        else begin
          drop_color <= 1'b1;
          drop_depth <= 1'b1;
          state <= DROP_ALL;
        end
      end

      EVICT_START: begin
        evict_expanded <= ~victim_surface & (row_flags != 64'd0);
        evict_expansion_slot <= color_expansion[victim];
        evict_tile <= victim_surface ? depth_tile[victim] : color_tile[victim];
        evict_surface <= victim_surface;
        evict_state <= (~victim_surface & (row_flags != 64'd0)) ? 2'd2 : 2'd1;
        read_line <= 5'd0;
        read_beat <= 2'd0;
        read_more <= 1'b1;
        pending <= 1'b0;
        state <= EVICT;
      end

      // Stream the lines, one beat in flight beside the bank
      EVICT: begin
        if (advance) begin
          pending <= 1'b1;
          pending_line <= read_line;
          pending_beat <= read_beat;
          pending_address <= read_address;
          pending_last <= read_last;
          read_more <= ~read_last;
          read_beat <= read_beat + 2'd1;
          if (read_beat == 2'd3) begin
            read_line <= following_line;
          end
        end
        else if (send) begin
          pending <= 1'b0;
        end
        if (send) begin
          evict_valid <= 1'b1;
          evict_line <= pending_line;
          evict_last <= pending_last;
          if (pending_last) begin
            state <= DROP;
          end
        end
      end

      DROP: begin
        if (victim_surface) begin
          depth_valid[victim] <= 1'b0;
          depth_dirty_bits[victim] <= 1'b0;
        end
        else begin
          color_valid[victim] <= 1'b0;
          color_dirty_bits[victim] <= 1'b0;
          color_has_expansion[victim] <= 1'b0;
          if (color_has_expansion[victim]) begin
            color_expansion_used[color_expansion[victim]] <= 1'b0;
          end
        end
        state <= return_state;
      end

      DROP_ALL: begin
        if (drop_color) begin
          color_valid <= '0;
          color_dirty_bits <= '0;
          color_has_expansion <= '0;
          color_expansion_used <= '0;
        end
        if (drop_depth) begin
          depth_valid <= '0;
          depth_dirty_bits <= '0;
        end
        state <= IDLE;
      end

      REQUEST: begin
        for (int line = 0; line < 17; line++) begin
          beat_count[line] <= 2'd0;
        end
        if (fill_ready_q) begin
          fill_req_valid <= 1'b1;
          fill_req_tile <= tile;
          fill_req_surface <= surface;
          state <= FILL;
        end
      end

      // Write each beat as it arrives
      FILL: begin
        if (fill_valid_q) begin
          beat_count[fill_line_q] <= fill_beat + 2'd1;
          fill_expanded <= ~surface & (fill_state_q == EXPANDED);
          if (fill_last_q) begin
            clear_index <= 5'd0;
            state <= fill_state_q == CLEARED ? CLEAR : FINISH;
          end
        end
      end

      CLEAR: begin
        clear_index <= clear_index + 5'd1;
        if (clear_index == 5'd31) begin
          state <= FINISH;
        end
      end

      FINISH: begin
        if (surface) begin
          depth_valid[base] <= 1'b1;
          depth_tile[base] <= tile;
          depth_dirty_bits[base] <= 1'b0;
        end
        else begin
          color_valid[base] <= 1'b1;
          color_tile[base] <= tile;
          color_dirty_bits[base] <= 1'b0;
          color_has_expansion[base] <= fill_expanded;
          color_expansion[base] <= spare;
          color_expansion_used[spare] <= fill_expanded;
        end
        state <= IDLE;
      end

      default: begin
        state <= IDLE;
      end
    endcase

    // Reset the control state last
    if (reset) begin
      state <= IDLE;
      return_state <= IDLE;
      color_valid <= '0;
      color_dirty_bits <= '0;
      color_has_expansion <= '0;
      color_expansion_used <= '0;
      depth_valid <= '0;
      depth_dirty_bits <= '0;
      next_color_victim <= '0;
      next_depth_victim <= '0;
      fill_req_valid <= 1'b0;
      evict_valid <= 1'b0;
      pending <= 1'b0;
      read_more <= 1'b0;
    end
  end

endmodule
