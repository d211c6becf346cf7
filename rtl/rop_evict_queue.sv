// Evict beat queue

module rop_evict_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [31:0]   color_base,
  input  logic [31:0]   depth_base,
  input  logic          fill_waiting,

  input  logic [3:0]    evict_valid,
  input  logic [63:0]   evict_tile,
  input  logic [3:0]    evict_surface,
  input  logic [7:0]    evict_state,
  input  logic [19:0]   evict_line,
  input  logic [1023:0] evict_data,
  input  logic [3:0]    evict_last,
  output logic [3:0]    evict_ready,

  output logic          head_valid,
  output logic [255:0]  head_data,
  output logic [32:0]   head_address,
  output logic [15:0]   head_tile,
  output logic          head_surface,
  output logic [1:0]    head_state,
  output logic          head_last,
  input  logic          pop,

  output logic          empty,
  output logic          closed
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 265;
  localparam logic [3:0] IDLE_LIMIT = 4'd12;
  localparam logic [2:0] GUARD_LIMIT = 3'd4;

  localparam logic [1:0] PHASE_OPEN = 2'd0;
  localparam logic [1:0] PHASE_CLOSING = 2'd1;
  localparam logic [1:0] PHASE_HELD = 2'd2;

  logic [3:0]    valid_q;
  logic [63:0]   tile_q;
  logic [3:0]    surface_q;
  logic [7:0]    state_q;
  logic [19:0]   line_q;
  logic [1023:0] data_q;
  logic [3:0]    last_q;
  logic [3:0]    ready_q;
  logic [1:0]    phase;
  logic [1:0]    grant;
  logic [3:0]    idle_count;
  logic [2:0]    guard_count;
  logic          in_eviction;
  logic [1:0]    write_pointer;
  logic [1:0]    read_pointer;
  logic [2:0]    count;
  logic [WIDTH-1:0] entries [DEPTH];

  logic          beat;
  logic          beat_last;
  logic [255:0]  beat_data;
  logic [15:0]   beat_tile;
  logic          beat_surface;
  logic [1:0]    beat_state;
  logic [4:0]    beat_line;
  logic          first_beat;
  logic          beat_slot;
  logic          arrival_slot;
  logic          stage_valid;
  logic          offset_valid;
  logic          base_valid;
  logic          stage_slot;
  logic [15:0]   stage_tile;
  logic          stage_surface;
  logic [20:0]   stage_offset;
  logic [20:0]   offset_q;
  logic [32:0]   base_line_q;
  logic [31:0]   stage_base;
  logic [32:0]   line_base [2];
  logic [27:0]   line_base_next [2];
  logic [32:0]   new_base;
  logic [5:0]    address_low;
  logic [32:0]   head_base;
  logic [27:0]   head_base_next;
  logic [15:0]   slot_tile [2];
  logic          slot_surface [2];
  logic [1:0]    slot_ready;
  logic          head_slot;
  logic [4:0]    head_line;
  logic          head_present;
  logic [WIDTH-1:0] beat_fields;
  logic [WIDTH-1:0] stored;
  logic [WIDTH-1:0] head;
  logic          bypass;
  logic          push;
  logic          stored_pop;
  logic [2:0]    count_next;
  logic [1:0]    phase_next;
  logic [1:0]    grant_next;
  logic          in_eviction_next;

  // Capture the slice ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'b0;
    end
    else begin
      valid_q <= evict_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_q <= evict_tile;
    surface_q <= evict_surface;
    state_q <= evict_state;
    line_q <= evict_line;
    data_q <= evict_data;
    last_q <= evict_last;
  end

  // Merge the slices in pairs, S0 with S1 and S2 with S3, then the two pairs;
  // only the granted slice sends. The pair results are kept so that synthesis
  // cannot fold the four slices into one gate a bit, which would carry both
  // north slices' data across the line between the slices.
  (* keep *) logic [280:0] north_pair;
  (* keep *) logic [280:0] south_pair;

  always_comb begin
    north_pair = '0;
    south_pair = '0;
    for (int k = 0; k < 2; k++) begin
      north_pair = north_pair | ({281{valid_q[k]}} & {last_q[k], state_q[2 * k +: 2], line_q[5 * k +: 5],
        surface_q[k], tile_q[16 * k +: 16], data_q[256 * k +: 256]});
      south_pair = south_pair | ({281{valid_q[k + 2]}} & {last_q[k + 2], state_q[2 * k + 4 +: 2],
        line_q[5 * k + 10 +: 5], surface_q[k + 2], tile_q[16 * k + 32 +: 16], data_q[256 * k + 512 +: 256]});
    end
  end

  assign {beat_last, beat_state, beat_line, beat_surface, beat_tile, beat_data} = north_pair | south_pair;

  assign beat = (valid_q != 4'b0);

  // Two evictions at most are inside the top, each with its own base slot
  assign first_beat = beat & ~in_eviction;
  assign beat_slot = arrival_slot ^ first_beat;
  assign beat_fields = {beat_last, beat_state, beat_line, beat_slot, beat_data};

  // Tile base in three steps after the first beat: 17 lines a color tile, 8 a depth tile
  assign stage_offset = stage_surface ? {2'd0, stage_tile, 3'd0} : ({1'b0, stage_tile, 4'd0} + {5'd0, stage_tile});
  assign stage_base = stage_surface ? depth_base : color_base;
  assign new_base = base_line_q + {12'd0, offset_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_slot <= 1'b0;
      stage_valid <= 1'b0;
      offset_valid <= 1'b0;
      base_valid <= 1'b0;
      slot_ready <= 2'b0;
    end
    else begin
      arrival_slot <= beat_slot;
      stage_valid <= first_beat;
      offset_valid <= stage_valid;
      base_valid <= offset_valid;
      if (base_valid) begin
        slot_ready[stage_slot] <= 1'b1;
      end
      if (pop && head_last) begin
        slot_ready[head_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      stage_slot <= beat_slot;
      stage_tile <= beat_tile;
      stage_surface <= beat_surface;
    end
    if (stage_valid) begin
      offset_q <= stage_offset;
      base_line_q <= {stage_base, 1'b0};
    end
    if (offset_valid) begin
      line_base[stage_slot] <= new_base;
      slot_tile[stage_slot] <= stage_tile;
      slot_surface[stage_slot] <= stage_surface;
    end
    if (base_valid) begin
      line_base_next[stage_slot] <= line_base[stage_slot][32:5] + 28'd1;
    end
  end

  // Pass a beat straight through when nothing is stored, else keep order
  assign stored = entries[read_pointer];
  assign head = (count == 3'd0) ? beat_fields : stored;
  assign head_present = (count != 3'd0) | beat;
  assign head_data = head[255:0];
  assign head_slot = head[256];
  assign head_line = head[261:257];
  assign head_state = head[263:262];
  assign head_last = head[264];
  assign head_valid = head_present & slot_ready[head_slot];
  assign head_tile = slot_tile[head_slot];
  assign head_surface = slot_surface[head_slot];

  // Add the line with the upper half already incremented
  assign head_base = line_base[head_slot];
  assign head_base_next = line_base_next[head_slot];
  assign address_low = {1'b0, head_base[4:0]} + {1'b0, head_line};
  assign head_address = {address_low[5] ? head_base_next : head_base[32:5], address_low[4:0]};

  assign bypass = pop & (count == 3'd0);
  assign stored_pop = pop & (count != 3'd0);
  assign push = beat & ~bypass;
  assign count_next = count + {2'd0, push} - {2'd0, stored_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end
    else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, stored_pop};
      count <= count_next;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic clk_entry;
    logic [WIDTH-1:0] entry_q;

    rop_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push & (write_pointer == 2'(i))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_q <= beat_fields;
    end

    assign entries[i] = entry_q;
  end

  // Grant one slice at a time so that its lines stay whole
  assign in_eviction_next = beat ? ~beat_last : in_eviction;

  always_comb begin
    phase_next = phase;
    grant_next = grant;
    case (phase)
      PHASE_OPEN: begin
        if (!beat && !in_eviction && (fill_waiting || (idle_count == IDLE_LIMIT))) begin
          phase_next = PHASE_CLOSING;
        end
      end
      PHASE_CLOSING: begin
        if (beat) begin
          phase_next = PHASE_OPEN;
        end
        else if (guard_count == GUARD_LIMIT) begin
          if (fill_waiting) begin
            phase_next = PHASE_HELD;
          end
          else begin
            phase_next = PHASE_OPEN;
            grant_next = grant + 2'd1;
          end
        end
      end
      default: begin
        if (!fill_waiting) begin
          phase_next = PHASE_OPEN;
          grant_next = grant + 2'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_OPEN;
      grant <= 2'd0;
      idle_count <= 4'd0;
      guard_count <= 3'd0;
      in_eviction <= 1'b0;
      ready_q <= 4'b0;
    end
    else begin
      phase <= phase_next;
      grant <= grant_next;
      in_eviction <= in_eviction_next;
      if (beat || (phase_next != PHASE_OPEN) || (grant_next != grant)) begin
        idle_count <= 4'd0;
      end
      else if (idle_count != IDLE_LIMIT) begin
        idle_count <= idle_count + 4'd1;
      end
      if (phase_next != PHASE_CLOSING) begin
        guard_count <= 3'd0;
      end
      else begin
        guard_count <= guard_count + 3'd1;
      end
      for (int k = 0; k < 4; k++) begin
        ready_q[k] <= (phase_next == PHASE_OPEN) & (grant_next == 2'(k)) & (count_next == 3'd0);
      end
    end
  end

  assign evict_ready = ready_q;
  assign empty = (count == 3'd0) & ~beat;
  assign closed = (phase == PHASE_HELD);

endmodule
