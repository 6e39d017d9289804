// Configuration sender on hclk, one per receiving domain.
// A write to a configuration register copies the live registers into the held bank and toggles the request,
// which the receiver echoes as its acknowledge once it has loaded the bank. Writes that arrive while a transfer
// is outstanding only mark it pending, and the latest values then go out with one new toggle after the
// acknowledge. After reset the bank is sent once, so a receiver that kept running picks up the reset values.
module config_tx #(
  parameter int               WIDTH       = 160,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] bank_in,
  input  logic             write,
  input  logic             ack_toggle,
  output logic             req_toggle,
  output logic [WIDTH-1:0] bank,
  output logic             busy
);

  logic       ack_sync;
  logic [1:0] settle;
  logic       pending;
  logic       acked;
  logic       send;

  sync_2ff #(.WIDTH(1)) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // The synchronized acknowledge means nothing until both stages have been loaded after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign acked = settle[1] && (ack_sync == req_toggle);
  assign send  = acked && (pending || write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      pending    <= 1'b1;
      busy       <= 1'b0;
    end else begin
      if (send)
        req_toggle <= !req_toggle;
      if (send)
        pending <= 1'b0;
      else if (write)
        pending <= 1'b1;
      busy <= send || !acked;
    end
  end

  // The held bank resets to the registers' reset values, because a receiver may load it before the first send
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank <= RESET_VALUE;
    else if (send)
      bank <= bank_in;
  end

endmodule
