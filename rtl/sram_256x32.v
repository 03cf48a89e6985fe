// 256x32 RAM wrapper

module sram_256x32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  input  wire [31:0] bmask,
  output reg  [31:0] rdata
);

  wire        access;
  wire [31:0] macro_dout;

  assign access = enable & rst_n;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (access & write),
    .A_REN       (access & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Capture read data straight from the macro
  // The register has no reset and no enable, because the macro's clock-to-output leaves no room for a gate.
  always @(posedge clk)
    rdata <= macro_dout;

endmodule
