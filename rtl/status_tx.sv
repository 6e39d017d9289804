// Status sender in a clk_adc or clk_dsp domain.
// Whenever the status differs from the last snapshot and no push is outstanding, the snapshot is taken into the
// held bank and the request toggles one cycle later. The hclk receiver echoes the request as its acknowledge once
// it has loaded the bank, and it toggles its reload request after each hresetn, which makes this side push again.
// The busy flag covers a change not yet pushed and a push not yet acknowledged, so the domain keeps its clock
// until the final snapshot has arrived. The toggles, the held bank and their synchronizers are cleared only by the
// link reset, when both domains are in reset.
module status_tx #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,
  input  logic [WIDTH-1:0] status,
  input  logic             ack_toggle,
  input  logic             reload_toggle,
  output logic             req_toggle,
  output logic [WIDTH-1:0] bank,
  output logic             sent,
  output logic             busy
);

  logic ack_sync;
  logic reload_sync;
  logic reload_seen;
  logic primed;
  logic captured;
  logic blocked;
  logic acked;
  logic differs;
  logic changed;
  logic push;

  sync_2ff #(.WIDTH(1)) u_sync_ack (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_sync_reload (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (reload_toggle),
    .q     (reload_sync)
  );

  // The comparison is registered, so that a status that this domain's reset clears cannot raise push in the
  // same instant. A reset may only lower push: captured and differs clear, and blocked is set.
  assign acked   = (ack_sync == req_toggle) && !blocked;
  assign changed = differs || (reload_sync != reload_seen);
  assign push    = acked && changed;
  assign sent    = push;
  assign busy    = !acked || changed || !primed;

  // The first snapshot after reset is pushed even when it equals the held bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed   <= 1'b0;
      captured <= 1'b0;
      blocked  <= 1'b1;
      differs  <= 1'b0;
    end else begin
      captured <= push;
      blocked  <= push;
      differs  <= !primed || (status != bank);
      if (push)
        primed <= 1'b1;
    end
  end

  // The bank is taken one cycle ahead of the toggle, so a snapshot that this domain's reset caught half written is
  // never announced
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_toggle  <= 1'b0;
      reload_seen <= 1'b0;
      bank        <= '0;
    end else begin
      if (captured)
        req_toggle <= !req_toggle;
      if (push) begin
        reload_seen <= reload_sync;
        bank        <= status;
      end
    end
  end

endmodule
