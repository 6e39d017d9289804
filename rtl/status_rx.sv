// Status receiver on hclk.
// A change of the synchronized request loads the held snapshot and returns the request as the acknowledge, and
// the update pulse marks each load for the interrupt events. After each hresetn the receiver toggles its reload
// request, and the sender pushes a fresh snapshot, so the copy is loaded only from a bank that a toggle announced.
// The acknowledge, the reload request and the synchronizer are cleared only by the link reset.
module status_rx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,
  input  logic             req_toggle,
  input  logic [WIDTH-1:0] bank_in,
  output logic             ack_toggle,
  output logic             reload_toggle,
  output logic [WIDTH-1:0] status,
  output logic             update
);

  logic req_sync;
  logic running;
  logic asked;
  logic load;

  sync_2ff #(.WIDTH(1)) u_sync_req (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign load = running && (req_sync != ack_toggle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      asked   <= 1'b0;
      update  <= 1'b0;
      status  <= '0;
    end else begin
      running <= 1'b1;
      asked   <= running;
      update  <= load;
      if (load)
        status <= bank_in;
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_toggle    <= 1'b0;
      reload_toggle <= 1'b0;
    end else begin
      if (load)
        ack_toggle <= req_sync;
      if (running && !asked)
        reload_toggle <= !reload_toggle;
    end
  end

endmodule
