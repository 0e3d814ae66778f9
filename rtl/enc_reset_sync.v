// Reset synchronizer

module enc_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  // Pass assertion and release through two flops, so that a reset never
  // reaches running logic asynchronously
  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
