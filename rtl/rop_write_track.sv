// Outstanding write lines

module rop_write_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [32:0] push_address,
  input  logic        credit,
  input  logic [32:0] compare_address,
  output logic        match,
  output logic        empty
);

  localparam int DEPTH = 15;

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [DEPTH-1:0] valid_q;
  logic        pop;
  logic [DEPTH-1:0] hits;

  // Credits come back in line order
  assign pop = credit & (valid_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      valid_q <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (write_pointer == 4'(i))) begin
          valid_q[i] <= 1'b1;
        end
        else if (pop && (read_pointer == 4'(i))) begin
          valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // Line address storage
  for (genvar i = 0; i < DEPTH; i++) begin : gen_line
    logic clk_line;
    logic [32:0] line_q;

    rop_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push & (write_pointer == 4'(i))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (clk_line)
    );

    always_ff @(posedge clk_line) begin
      line_q <= push_address;
    end

    assign hits[i] = valid_q[i] & (line_q == compare_address);
  end

  assign match = (hits != '0);
  assign empty = (valid_q == '0);

endmodule
