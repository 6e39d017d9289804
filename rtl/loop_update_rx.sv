// Loop update receiver on clk_adc: toggle detect, load enables and acknowledge.
// While the front is in reset an update is acknowledged without a load. The edge detect and the acknowledge keep
// their state through a clk_adc reset alone, and only the link reset clears them.
module loop_update_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         req_toggle,
  input  logic [255:0] bank,
  output logic         ack_toggle,
  output logic         upd_freq_valid,
  output logic [23:0]  upd_freq0,
  output logic [23:0]  upd_freq1,
  output logic [23:0]  upd_freq2,
  output logic [23:0]  upd_freq3,
  output logic         upd_time_valid,
  output logic [25:0]  upd_step_adj0,
  output logic [25:0]  upd_step_adj1,
  output logic [25:0]  upd_step_adj2,
  output logic [25:0]  upd_step_adj3,
  output logic [13:0]  upd_slip0,
  output logic [13:0]  upd_slip1,
  output logic [13:0]  upd_slip2,
  output logic [13:0]  upd_slip3,
  input  logic         upd_freq_taken,
  input  logic         upd_time_taken
);

  logic req_sync;
  logic req_seen;
  logic running;
  logic request;
  logic freq_wait;
  logic time_wait;
  logic freq_wait_next;
  logic time_wait_next;

  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // The edge drives the load enables in the same cycle: the update budget leaves no room for a register here
  assign request = running & (req_sync ^ req_seen);
  assign upd_freq_valid = request | freq_wait;
  assign upd_time_valid = request | time_wait;
  assign freq_wait_next = upd_freq_valid & !upd_freq_taken;
  assign time_wait_next = upd_time_valid & !upd_time_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      freq_wait <= 1'b0;
      time_wait <= 1'b0;
    end else begin
      running <= 1'b1;
      freq_wait <= freq_wait_next;
      time_wait <= time_wait_next;
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      req_seen <= req_sync;
      if (!freq_wait_next && !time_wait_next) begin
        ack_toggle <= req_sync;
      end
    end
  end

  // Held bank, stable from the toggle until the acknowledge
  assign upd_freq0 = bank[23:0];
  assign upd_freq1 = bank[47:24];
  assign upd_freq2 = bank[71:48];
  assign upd_freq3 = bank[95:72];
  assign upd_step_adj0 = bank[121:96];
  assign upd_step_adj1 = bank[147:122];
  assign upd_step_adj2 = bank[173:148];
  assign upd_step_adj3 = bank[199:174];
  assign upd_slip0 = bank[213:200];
  assign upd_slip1 = bank[227:214];
  assign upd_slip2 = bank[241:228];
  assign upd_slip3 = bank[255:242];

endmodule
