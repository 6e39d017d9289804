// Configuration sender on hclk, one per receiving domain.
// A write copies the live registers into the held bank, and the request toggles one cycle later. The receiver
// echoes the request as its acknowledge once it has loaded the bank, and it toggles its reload request after each
// of its own resets, which makes the sender send again. The toggles, the held bank and their synchronizers are
// cleared only by the link reset, when both domains are in reset, so a reset of one side never looks like a
// transfer to the other.
module config_tx #(
  parameter int               WIDTH       = 160,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,
  input  logic [WIDTH-1:0] bank_in,
  input  logic             write,
  input  logic             ack_toggle,
  input  logic             reload_toggle,
  output logic             req_toggle,
  output logic [WIDTH-1:0] bank,
  output logic             busy
);

  logic ack_sync;
  logic reload_sync;
  logic reload_seen;
  logic running;
  logic pending;
  logic captured;
  logic blocked;
  logic acked;
  logic reload;
  logic send;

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

  assign acked  = (ack_sync == req_toggle) && !blocked;
  assign reload = reload_sync != reload_seen;
  assign send   = acked && (pending || write || reload);

  // A reset may only lower the bank's write enable: pending and captured clear, and blocked is set, so a send
  // cut by hresetn never toggles. The reset snapshot goes out once running has risen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      pending  <= 1'b0;
      captured <= 1'b0;
      blocked  <= 1'b1;
      busy     <= 1'b1;
    end else begin
      running <= 1'b1;
      if (send)
        pending <= 1'b0;
      else if (write || reload || !running)
        pending <= 1'b1;
      captured <= send;
      blocked  <= send || !running;
      busy     <= send || captured || !acked || pending;
    end
  end

  // The bank is taken one cycle ahead of the toggle. A bank that an hresetn edge caught half written is then never
  // announced, because the reset holds captured low at the toggle edge.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_toggle  <= 1'b0;
      reload_seen <= 1'b0;
      bank        <= RESET_VALUE;
    end else begin
      reload_seen <= reload_sync;
      if (captured)
        req_toggle <= !req_toggle;
      if (send)
        bank <= bank_in;
    end
  end

endmodule
