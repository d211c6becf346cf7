// Quad position hazard tracker

module slice_hazard #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [23:0] position,
  input  logic        allocate,
  input  logic        retire,
  output logic        match,
  output logic        full,
  output logic        empty
);

  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]     valid;
  logic [23:0]            entry_position [ENTRIES];
  logic [ENTRIES-1:0]     entry_clk;
  logic [ENTRIES-1:0]     tail;
  logic [ENTRIES-1:0]     head;
  logic [ENTRIES-1:0]     hit;
  logic [COUNT_WIDTH-1:0] count;

  // Compare the head quad with every entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign hit[i] = valid[i] && entry_position[i] == position;

    rop_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((allocate & tail[i]) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [23:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= position;
    end

    assign entry_position[i] = stored;
  end

  assign match = |hit;
  assign full = count == COUNT_WIDTH'(ENTRIES);
  assign empty = count == '0;

  // Allocate at the tail and retire in issue order
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      tail <= ENTRIES'(1);
      head <= ENTRIES'(1);
      count <= '0;
    end
    else begin
      valid <= (valid & ~(head & {ENTRIES{retire}})) | (tail & {ENTRIES{allocate}});
      if (allocate) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      if (retire) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      count <= count + COUNT_WIDTH'(allocate) - COUNT_WIDTH'(retire);
    end
  end

endmodule
