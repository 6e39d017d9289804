// Root clock gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_gated
);

  sg13g2_lgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .GCLK (clk_gated)
  );

endmodule
