// Status sender in a clk_adc or clk_dsp domain.
// Whenever the status differs from the last snapshot and no push is outstanding, the snapshot is taken into the
// held bank and the request toggles. The hclk receiver echoes the request as its acknowledge once it has loaded
// the bank. The busy flag covers both a change not yet pushed and a push not yet acknowledged, so the domain can
// keep its clock until the final snapshot has arrived. The first snapshot after reset is pushed even when it
// equals the reset bank, since the hclk copy may still hold the status from before the reset.
module status_tx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] status,
  input  logic             ack_toggle,
  output logic             req_toggle,
  output logic [WIDTH-1:0] bank,
  output logic             sent,
  output logic             busy
);

  logic       ack_sync;
  logic [1:0] settle;
  logic       primed;
  logic       acked;
  logic       changed;
  logic       push;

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

  assign acked   = settle[1] && (ack_sync == req_toggle);
  assign changed = !primed || (status != bank);
  assign push    = acked && changed;
  assign sent    = push;
  assign busy    = !acked || changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      primed     <= 1'b0;
      bank       <= '0;
    end else if (push) begin
      req_toggle <= !req_toggle;
      primed     <= 1'b1;
      bank       <= status;
    end
  end

endmodule
