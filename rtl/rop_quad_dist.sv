// Quad distributor

module rop_quad_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         quad_valid,
  input  logic [423:0] quad_data,
  output logic         quad_ready,
  input  logic [11:0]  pitch,
  input  logic         hold,
  input  logic [3:0]   slice_ready,
  output logic [3:0]   slice_valid,
  output logic [439:0] slice_data,
  output logic         accepted,
  output logic         empty
);

  logic         ready_q;
  logic [3:0]   slice_ready_q;
  logic         input_valid;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   occupied;
  logic [423:0] entry0;
  logic [423:0] entry1;
  logic         stage_valid;
  logic [423:0] stage_data;
  logic [1:0]   stage_slice;
  logic [15:0]  product_low;
  logic [9:0]   product_high;
  logic [3:0]   valid_q;
  logic [439:0] data_q;

  logic [1:0]   entry_valid;
  logic [1:0]   entry_taken;
  logic [1:0]   entry_kept;
  logic         capture_slot;
  logic         send;
  logic         stage_load;
  logic [423:0] head;
  logic [9:0]   head_ty;
  logic         stage_valid_next;
  logic [2:0]   occupancy_next;
  logic [15:0]  tile;
  logic [9:0]   stage_tx;
  logic         gate_entry0;
  logic         gate_entry1;
  logic         gate_stage;
  logic         gate_out;
  logic         clk_entry0;
  logic         clk_entry1;
  logic         clk_stage;
  logic         clk_out;

  // A quad captured at the last edge sits in the entry under the write pointer
  assign entry_valid[0] = occupied[0] | (input_valid & ~write_pointer);
  assign entry_valid[1] = occupied[1] | (input_valid & write_pointer);

  // Send the oldest quad when its slice has room
  assign send = stage_valid & slice_ready_q[stage_slice];
  assign stage_load = entry_valid[read_pointer] & (~stage_valid | send);
  assign entry_taken[0] = stage_load & ~read_pointer;
  assign entry_taken[1] = stage_load & read_pointer;
  assign entry_kept = entry_valid & ~entry_taken;
  assign stage_valid_next = stage_load | (stage_valid & ~send);

  // Count a possible arrival while ready is high
  assign occupancy_next = {2'd0, entry_kept[0]} + {2'd0, entry_kept[1]} + {2'd0, ready_q} + {2'd0, stage_valid_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      slice_ready_q <= 4'b0;
      input_valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupied <= 2'b0;
      stage_valid <= 1'b0;
      valid_q <= 4'b0;
    end
    else begin
      ready_q <= (occupancy_next <= 3'd2) & ~hold;
      slice_ready_q <= slice_ready;
      input_valid <= quad_valid & ready_q;
      write_pointer <= write_pointer ^ input_valid;
      read_pointer <= read_pointer ^ stage_load;
      occupied <= entry_kept;
      stage_valid <= stage_valid_next;
      valid_q[0] <= send & (stage_slice == 2'd0);
      valid_q[1] <= send & (stage_slice == 2'd1);
      valid_q[2] <= send & (stage_slice == 2'd2);
      valid_q[3] <= send & (stage_slice == 2'd3);
    end
  end

  // Capture the pins into the free entry every cycle, so that no logic sits
  // between the data pins and their flops
  assign capture_slot = write_pointer ^ input_valid;
  assign gate_entry0 = (~capture_slot & ~entry_kept[0]) | ~rst_n;
  assign gate_entry1 = (capture_slot & ~entry_kept[1]) | ~rst_n;

  rop_clock_gate u_gate_entry0 (
    .clk       (clk),
    .enable    (gate_entry0),
    .scan_en   (scan_en),
    .gated_clk (clk_entry0)
  );

  rop_clock_gate u_gate_entry1 (
    .clk       (clk),
    .enable    (gate_entry1),
    .scan_en   (scan_en),
    .gated_clk (clk_entry1)
  );

  always_ff @(posedge clk_entry0) begin
    entry0 <= quad_data;
  end

  always_ff @(posedge clk_entry1) begin
    entry1 <= quad_data;
  end

  // Multiply the tile row by the pitch in two halves
  assign head = read_pointer ? entry1 : entry0;
  assign head_ty = head[423:414];

  assign gate_stage = stage_load | ~rst_n;

  rop_clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (gate_stage),
    .scan_en   (scan_en),
    .gated_clk (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    stage_data <= head;
    stage_slice <= {head[403] ^ head[414], head[402]};
    product_low <= head_ty * {10'b0, pitch[5:0]};
    product_high <= head_ty * {4'b0, pitch[11:6]};
  end

  // Add the halves and the tile column
  assign stage_tx = stage_data[411:402];
  assign tile = product_low + {product_high, 6'b0} + {6'b0, stage_tx};

  assign gate_out = send | ~rst_n;

  rop_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (gate_out),
    .scan_en   (scan_en),
    .gated_clk (clk_out)
  );

  always_ff @(posedge clk_out) begin
    data_q <= {tile, stage_data};
  end

  assign quad_ready = ready_q;
  assign slice_valid = valid_q;
  assign slice_data = data_q;
  assign accepted = input_valid;

  // Nothing held and nothing can enter
  assign empty = (entry_valid == 2'b0) & ~stage_valid & (valid_q == 4'b0) & ~ready_q;

endmodule
