// Gray code to binary decoder
module gray_to_binary #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      binary[k] = ^(gray >> k);
    end
  end

endmodule
