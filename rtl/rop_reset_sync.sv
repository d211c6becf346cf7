// Reset synchronizers

module rop_reset_sync (
  input  logic       clk_core,
  input  logic       clk_reg,
  input  logic       rst_core_n,
  input  logic       rst_reg_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       reg_rst_n,
  output logic [3:0] slice_rst_n
);

  logic core_sync;
  logic reg_sync;
  logic [3:0] slice_stage;

  // Synchronize each reset pin into its own clock
  rop_sync u_core_sync (
    .clk      (clk_core),
    .data_in  (rst_core_n),
    .data_out (core_sync)
  );

  rop_sync u_reg_sync (
    .clk      (clk_reg),
    .data_in  (rst_reg_n),
    .data_out (reg_sync)
  );

  assign core_rst_n = core_sync | test_mode;
  assign reg_rst_n = reg_sync | test_mode;

  // Register the core reset once more at each slice boundary; keep the four
  // flops apart so that synthesis does not merge them into one
  for (genvar k = 0; k < 4; k++) begin : gen_slice
    (* keep *)
    always_ff @(posedge clk_core) begin
      slice_stage[k] <= core_rst_n;
    end
  end

  assign slice_rst_n = slice_stage | {4{test_mode}};

endmodule
