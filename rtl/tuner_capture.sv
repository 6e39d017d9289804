// Tuner port registers and branch round of the time-multiplexed front
module tuner_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tun_strobe,
  input  logic       strobe_seen,
  input  logic [9:0] tun0_i,
  input  logic [9:0] tun0_q,
  input  logic [9:0] tun1_i,
  input  logic [9:0] tun1_q,
  input  logic [9:0] tun2_i,
  input  logic [9:0] tun2_q,
  input  logic [9:0] tun3_i,
  input  logic [9:0] tun3_q,
  output logic       cap_valid,
  output logic [1:0] cap_branch,
  output logic [9:0] cap_i,
  output logic [9:0] cap_q,
  output logic       cap_active
);

  logic [9:0] hold_i [4];
  logic [9:0] hold_q [4];
  logic       round_active;
  logic [1:0] slot;
  logic [6:0] quiet_cycles;

  // Port registers, loaded on the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        hold_i[b] <= '0;
        hold_q[b] <= '0;
      end
    end else if (tun_strobe) begin
      hold_i[0] <= tun0_i;
      hold_q[0] <= tun0_q;
      hold_i[1] <= tun1_i;
      hold_q[1] <= tun1_q;
      hold_i[2] <= tun2_i;
      hold_q[2] <= tun2_q;
      hold_i[3] <= tun3_i;
      hold_q[3] <= tun3_q;
    end
  end

  // Round of four branch slots after each strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_active <= 1'b0;
      slot <= '0;
    end else if (tun_strobe) begin
      round_active <= 1'b1;
      slot <= '0;
    end else if (round_active) begin
      round_active <= (slot != 2'd3);
      slot <= slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_branch <= '0;
      cap_i <= '0;
      cap_q <= '0;
    end else begin
      cap_valid <= round_active;
      cap_branch <= slot;
      cap_i <= hold_i[slot];
      cap_q <= hold_q[slot];
    end
  end

  // Strobe activity over the last 64 cycles. The count restarts on strobe_seen, the strobe registered one cycle
  // later by the wake flop on the ungated root, which also sees a strobe that found the gate closed. That strobe
  // is lost, but it keeps the front awake for the strobes behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= 7'd64;
    end else if (strobe_seen) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 7'd64) begin
      quiet_cycles <= quiet_cycles + 7'd1;
    end
  end

  assign cap_active = (quiet_cycles != 7'd64);

endmodule
