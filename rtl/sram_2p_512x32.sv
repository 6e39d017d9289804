// Elastic buffer memory, write on port A, read on port B
module sram_2p_512x32 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [8:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [8:0]  raddr,
  output logic [31:0] rdata
);

  logic [31:0] unused_a_dout;

  // Delay pins tied high as the datasheet asks; BIST port unused
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (wclk),
    .A_MEN       (wen),
    .A_WEN       (wen),
    .A_REN       (1'b0),
    .A_ADDR      (waddr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (rclk),
    .B_MEN       (ren),
    .B_WEN       (1'b0),
    .B_REN       (ren),
    .B_ADDR      (raddr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
