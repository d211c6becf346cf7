// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;
  logic [447:0] quad_data = '0;
  logic [255:0] l2_rd_rsp_data = '0;
  logic [18:0] scan_in = '0;
  logic [31:0] reg_wdata = '0;
  logic [7:0] reg_addr = '0;
  logic [5:0] l2_rd_rsp_tag = '0;

  wire quad_ready;
  wire l2_rd_req_valid;
  wire [32:0] l2_rd_req_addr;
  wire [5:0] l2_rd_req_tag;
  wire l2_wr_valid;
  wire [32:0] l2_wr_addr;
  wire [255:0] l2_wr_data;
  wire l2_wr_last;
  wire l2_link_up;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [18:0] scan_out;

  integer cycle;
  integer unknown;

  always #0.625 clk_core = ~clk_core;
  always #10 clk_reg = ~clk_reg;

  jasper_rop dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .quad_valid      (1'b0),
    .quad_data       (quad_data),
    .quad_ready      (quad_ready),
    .l2_rd_req_valid (l2_rd_req_valid),
    .l2_rd_req_addr  (l2_rd_req_addr),
    .l2_rd_req_tag   (l2_rd_req_tag),
    .l2_rd_credit    (1'b0),
    .l2_rd_rsp_valid (1'b0),
    .l2_rd_rsp_tag   (l2_rd_rsp_tag),
    .l2_rd_rsp_data  (l2_rd_rsp_data),
    .l2_wr_valid     (l2_wr_valid),
    .l2_wr_addr      (l2_wr_addr),
    .l2_wr_data      (l2_wr_data),
    .l2_wr_last      (l2_wr_last),
    .l2_wr_credit    (1'b0),
    .l2_link_up      (l2_link_up),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    // Hold both resets for their minimum length from an unknown start
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("reset_xcheck: resets asserted");
    unknown = 0;

    // Check the control outputs once the reset has reached them
    // The clk_reg side takes up to three of its edges, so reg_ack joins later.
    repeat (16) @(posedge clk_core);
    while ($realtime < 8 * 20.0) begin
      @(posedge clk_core);
      if (((^{quad_ready, l2_rd_req_valid, l2_wr_valid, l2_wr_last, l2_link_up}) === 1'bx)
          || ($realtime > 4 * 20.0 && reg_ack === 1'bx)) begin
        if (unknown < 10) begin
          $display("reset_xcheck: unknown control output in reset: quad_ready=%b l2_rd_req_valid=%b l2_wr_valid=%b l2_wr_last=%b l2_link_up=%b reg_ack=%b",
                   quad_ready, l2_rd_req_valid, l2_wr_valid, l2_wr_last, l2_link_up, reg_ack);
        end
        unknown = unknown + 1;
      end
    end
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("reset_xcheck: resets released");

    // Watch the control outputs after the synchronizers have let go
    #(8 * 20.0);
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(posedge clk_core);
      if ((^{quad_ready, l2_rd_req_valid, l2_wr_valid, l2_wr_last, l2_link_up, reg_ack}) === 1'bx) begin
        if (unknown < 10) begin
          $display("reset_xcheck: unknown control output at cycle %0d: quad_ready=%b l2_rd_req_valid=%b l2_wr_valid=%b l2_wr_last=%b l2_link_up=%b reg_ack=%b",
                   cycle, quad_ready, l2_rd_req_valid, l2_wr_valid, l2_wr_last, l2_link_up, reg_ack);
        end
        unknown = unknown + 1;
      end
    end
    if (unknown == 0 && l2_link_up === 1'b1) begin
      $display("reset_xcheck: every control output known in reset and for 200 cycles after it, link up");
      $display("RESET XCHECK PASS");
    end
    else begin
      $display("RESET XCHECK FAIL: %0d cycles with an unknown control output, l2_link_up=%b", unknown, l2_link_up);
    end
    $finish;
  end

endmodule
