// Loop update sender on clk_dsp: staging bank and toggle request toward the front.
// The bank is taken one cycle ahead of the toggle, so a bank that dsp_rst_n caught half written is never
// announced. The toggle, the bank and the acknowledge synchronizer keep their state through a clk_dsp reset
// alone, so an update whose toggle has left always reaches the front.
module loop_update_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         load,
  input  logic [23:0]  freq0,
  input  logic [23:0]  freq1,
  input  logic [23:0]  freq2,
  input  logic [23:0]  freq3,
  input  logic [25:0]  step_adj0,
  input  logic [25:0]  step_adj1,
  input  logic [25:0]  step_adj2,
  input  logic [25:0]  step_adj3,
  input  logic [13:0]  slip0,
  input  logic [13:0]  slip1,
  input  logic [13:0]  slip2,
  input  logic [13:0]  slip3,
  output logic         busy,
  output logic         req_toggle,
  output logic [255:0] bank,
  input  logic         ack_toggle
);

  logic ack_sync;
  logic captured;
  logic blocked;
  logic take;

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign busy = (req_toggle ^ ack_sync) || blocked;
  assign take = load && !busy;

  // Cleared by the link reset too, so that a restart never finds a toggle waiting behind a cleared bank. A reset
  // may only lower take: captured clears and blocked is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
      blocked <= 1'b1;
    end else begin
      captured <= take;
      blocked <= take;
    end
  end

  // The bank stays unchanged until the front acknowledges, because the receiver loads it without a register
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_toggle <= 1'b0;
      bank <= '0;
    end else begin
      if (captured)
        req_toggle <= !req_toggle;
      if (take)
        bank <= {slip3, slip2, slip1, slip0, step_adj3, step_adj2, step_adj1, step_adj0, freq3, freq2, freq1, freq0};
    end
  end

endmodule
