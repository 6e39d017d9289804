// Clock gate for simulation, since its Liberty function is a state table that read_liberty leaves out
module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable_latched;

  always @(*)
    if (!CLK)
      enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule
