// Quad input FIFO

module slice_input #(
  parameter int DEPTH = 20
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         quad_valid,
  input  logic [439:0] quad_data,
  input  logic         alpha_to_coverage,
  input  logic         pop,
  output logic         quad_ready,
  output logic [399:0] head_data,
  output logic [1:0]   head_x,
  output logic [1:0]   head_y,
  output logic         key_valid,
  output logic [23:0]  key_position,
  output logic [15:0]  key_tile,
  output logic         empty
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                   capture_valid;
  logic [439:0]           capture_data;
  logic                   capture_clk;
  logic [15:0]            coverage;
  logic [439:0]           entry_data;
  logic [439:0]           storage [DEPTH];
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       read_select;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   push;
  logic                   head_valid;
  logic [439:0]           head;

  // Capture the port
  rop_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (quad_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= quad_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end
    else begin
      capture_valid <= quad_valid;
    end
  end

  // Merge alpha coverage
  slice_coverage u_coverage (
    .enable   (alpha_to_coverage),
    .color    (capture_data[255:0]),
    .raster   (capture_data[399:384]),
    .coverage (coverage)
  );

  assign entry_data = {capture_data[439:400], coverage, capture_data[383:0]};

  // Store entries
  assign push = capture_valid && count != COUNT_WIDTH'(DEPTH);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rop_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((push & write_select[i]) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [439:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= entry_data;
    end

    assign storage[i] = data;
  end

  // Move the pointers
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      quad_ready <= 1'b0;
    end
    else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      quad_ready <= count_next <= COUNT_WIDTH'(DEPTH - 5);
    end
  end

  // Read the head
  assign head_valid = count != '0;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (storage[i] & {440{read_select[i]}});
    end
  end

  assign head_data = head[399:0];
  assign head_x = head[401:400];
  assign head_y = head[413:412];

  // Register the head key
  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
    end
    else begin
      key_valid <= head_valid & ~pop;
    end
    key_position <= head[423:400];
    key_tile <= head[439:424];
  end

  assign empty = ~capture_valid & ~head_valid;

endmodule
