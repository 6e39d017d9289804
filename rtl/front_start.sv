// Common start tag for the buffer write ends, chosen at each write-end release and front restart
module front_start (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic [6:0] tag0,
  output logic       start_arm,
  output logic [6:0] start_tag
);

  logic released;
  logic restart_seen;
  logic choose;

  // A restart clears the tags on its own edge, so we choose on the cycle after it ends
  assign choose = !released | (restart_seen & !restart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      restart_seen <= 1'b0;
      start_arm <= 1'b0;
      start_tag <= '0;
    end else begin
      released <= 1'b1;
      restart_seen <= restart;
      start_arm <= choose;
      if (choose) begin
        start_tag <= tag0 + 7'd2;
      end
    end
  end

endmodule
