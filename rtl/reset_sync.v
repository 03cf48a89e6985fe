// Reset synchronizer

module reset_sync (
  input  wire clk,
  input  wire test_mode,
  input  wire rst_in_n,
  output wire rst_n
);

  reg stage1;
  reg stage2;

  // Pass assertion and release through two flops
  always @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Bypass the chain in test mode so scan controls the reset
  assign rst_n = test_mode ? rst_in_n : stage2;

endmodule
