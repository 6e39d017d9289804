// Root clock mux, functional or test clock
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel_func,
  output logic clk_out
);

  // Plain mux: the select only moves while the gate behind it is closed and test_clk is low
  sg13g2_mux2_2 u_cell (
    .A0 (clk_test),
    .A1 (clk_func),
    .S  (sel_func),
    .X  (clk_out)
  );

endmodule
