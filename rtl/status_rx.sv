// Status receiver on hclk.
// A change of the synchronized request loads the held snapshot and returns the request as the acknowledge, and
// the update pulse marks each such load for the interrupt events. Once the synchronizer has settled after reset
// the snapshot is loaded once without a pulse, so the copy is current even when the domain has nothing new.
module status_rx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_toggle,
  input  logic [WIDTH-1:0] bank_in,
  output logic             ack_toggle,
  output logic [WIDTH-1:0] status,
  output logic             update
);

  logic       req_sync;
  logic [1:0] settle;
  logic       primed;
  logic       toggled;
  logic       load;

  sync_2ff #(.WIDTH(1)) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign toggled = primed && (req_sync != ack_toggle);
  assign load    = toggled || (settle[1] && !primed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed     <= 1'b0;
      ack_toggle <= 1'b0;
      update     <= 1'b0;
      status     <= '0;
    end else begin
      primed <= settle[1];
      update <= toggled;
      if (load) begin
        ack_toggle <= req_sync;
        status     <= bank_in;
      end
    end
  end

endmodule
