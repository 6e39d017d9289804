// Configuration receiver in a clk_adc or clk_dsp domain.
// A change of the synchronized request loads the held bank from hclk, pulses cfg_load with the new bank and
// returns the request as the acknowledge. Once the synchronizer has settled after reset the bank is loaded
// unconditionally, because the sender may have toggled an even number of times while this domain was in reset.
module config_rx #(
  parameter int               WIDTH       = 160,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_toggle,
  input  logic [WIDTH-1:0] bank_in,
  output logic             ack_toggle,
  output logic [WIDTH-1:0] cfg_bank,
  output logic             cfg_load,
  output logic             primed
);

  logic       req_sync;
  logic [1:0] settle;
  logic       load;

  sync_2ff #(.WIDTH(1)) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // A bank that changes under the first load comes with a toggle that is still in the synchronizer, so it is
  // loaded again once that toggle arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign load = settle[1] && (!primed || (req_sync != ack_toggle));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed     <= 1'b0;
      ack_toggle <= 1'b0;
      cfg_load   <= 1'b0;
      cfg_bank   <= RESET_VALUE;
    end else begin
      primed   <= settle[1];
      cfg_load <= load;
      if (load) begin
        ack_toggle <= req_sync;
        cfg_bank   <= bank_in;
      end
    end
  end

endmodule
