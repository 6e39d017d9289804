// Configuration receiver in a clk_adc or clk_dsp domain.
// A change of the synchronized request loads the held bank from hclk, pulses cfg_load with the new bank and
// returns the request as the acknowledge. After each of its own resets the receiver toggles its reload request,
// and the sender answers with a fresh transfer, so the copy is loaded only from a bank that a toggle announced.
// The acknowledge, the reload request and the synchronizer are cleared only by the link reset.
module config_rx #(
  parameter int               WIDTH       = 160,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,
  input  logic             req_toggle,
  input  logic [WIDTH-1:0] bank_in,
  output logic             ack_toggle,
  output logic             reload_toggle,
  output logic [WIDTH-1:0] cfg_bank,
  output logic             cfg_load,
  output logic             primed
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

  // domain state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      asked    <= 1'b0;
      primed   <= 1'b0;
      cfg_load <= 1'b0;
      cfg_bank <= RESET_VALUE;
    end else begin
      running  <= 1'b1;
      asked    <= running;
      cfg_load <= load;
      if (load) begin
        primed   <= 1'b1;
        cfg_bank <= bank_in;
      end
    end
  end

  // Handshake state. A load cut by this domain's reset may still be acknowledged, and the reload request after
  // the release then brings the bank again.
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
