// Pixel queue between the depth and color loops

module slice_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_source,
  input  logic [2:0]  in_slot,
  input  logic [5:0]  in_pixel,
  input  logic        in_last,
  input  logic [3:0]  in_pointers,
  input  logic        in_flag,
  input  logic [3:0]  test_mask,
  input  logic        pop,
  output logic        stage_valid,
  output logic [2:0]  count,
  output logic        head_valid,
  output logic [63:0] head_source,
  output logic [3:0]  head_mask,
  output logic [3:0]  head_pointers,
  output logic        head_flag,
  output logic [2:0]  head_slot,
  output logic [5:0]  head_pixel,
  output logic        head_last,
  output logic [7:0]  locked
);

  localparam int WIDTH = 83;

  logic [WIDTH-5:0] stage;
  logic             stage_clk;
  logic [WIDTH-1:0] entry [4];
  logic [3:0]       entry_valid;
  logic [3:0]       entry_clk;
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [WIDTH-1:0] head;
  logic             push;

  // Hold the pixel while its depth test runs
  rop_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (in_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= {in_source, in_slot, in_pixel, in_last, in_pointers, in_flag};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= in_valid;
    end
  end

  // Write the pixel with its pass mask
  assign push = stage_valid;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    rop_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((push && write_index == 2'(i)) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {stage, test_mask};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end
    else begin
      for (int i = 0; i < 4; i++) begin
        if (push && write_index == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end
        else if (pop && read_index == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Read the head
  assign head = entry[read_index];
  assign head_valid = count != 3'd0;
  assign {head_source, head_slot, head_pixel, head_last, head_pointers, head_flag, head_mask} = head;

  // Report the color slots that queued pixels still need
  always_comb begin
    locked = '0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i]) begin
        locked = locked | (8'(1) << entry[i][18:16]);
      end
    end
  end

endmodule
