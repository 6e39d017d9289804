// Maximum-ratio combiner. Each branch port holds at most one beat, and its registered
// ready is high only while that holding register is empty. The lanes issue the held
// beats of the current carrier as they arrive, their carry-save products are added into
// one accumulator in the next cycle, and the last accumulate loads the output register.
// While the output stalls, the accumulator keeps the finished result and nothing issues.
module mrc_combiner #(
  parameter int MRC_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_enable,
  input  logic [3:0]  branch_enable,
  input  logic        drop_faded,
  input  logic [3:0]  faded,

  input  logic        mrc_in0_valid,
  output logic        mrc_in0_ready,
  input  logic        mrc_in0_first,
  input  logic [11:0] mrc_in0_y_i,
  input  logic [11:0] mrc_in0_y_q,
  input  logic [11:0] mrc_in0_h_i,
  input  logic [11:0] mrc_in0_h_q,

  input  logic        mrc_in1_valid,
  output logic        mrc_in1_ready,
  input  logic        mrc_in1_first,
  input  logic [11:0] mrc_in1_y_i,
  input  logic [11:0] mrc_in1_y_q,
  input  logic [11:0] mrc_in1_h_i,
  input  logic [11:0] mrc_in1_h_q,

  input  logic        mrc_in2_valid,
  output logic        mrc_in2_ready,
  input  logic        mrc_in2_first,
  input  logic [11:0] mrc_in2_y_i,
  input  logic [11:0] mrc_in2_y_q,
  input  logic [11:0] mrc_in2_h_i,
  input  logic [11:0] mrc_in2_h_q,

  input  logic        mrc_in3_valid,
  output logic        mrc_in3_ready,
  input  logic        mrc_in3_first,
  input  logic [11:0] mrc_in3_y_i,
  input  logic [11:0] mrc_in3_y_q,
  input  logic [11:0] mrc_in3_h_i,
  input  logic [11:0] mrc_in3_h_q,

  output logic        mrc_out_valid,
  input  logic        mrc_out_ready,
  output logic        mrc_out_first,
  output logic [15:0] mrc_out_i,
  output logic [15:0] mrc_out_q,
  output logic [15:0] mrc_out_power,

  output logic        idle,
  output logic [31:0] carriers
);

  logic [3:0]                 in_valid;
  logic [3:0][11:0]           in_y_i;
  logic [3:0][11:0]           in_y_q;
  logic [3:0][11:0]           in_h_i;
  logic [3:0][11:0]           in_h_q;
  logic [3:0]                 ready;
  logic [3:0]                 take;

  logic [3:0]                 held;
  logic [3:0]                 held_next;
  logic [3:0][11:0]           held_y_i;
  logic [3:0][11:0]           held_y_q;
  logic [3:0][11:0]           held_h_i;
  logic [3:0][11:0]           held_h_q;
  logic                       held_first;

  logic [3:0]                 issued;
  logic [3:0]                 issued_all;
  logic [3:0]                 issued_next;
  logic                       last_next;
  logic                       blocked_next;
  logic [3:0]                 eligible_next;
  logic [MRC_LANES-1:0][3:0]  select_next;
  logic [MRC_LANES-1:0][3:0]  lane_select;
  logic [3:0]                 issue;
  logic                       carrier_first;
  logic [3:0]                 carrier_enable;

  logic [MRC_LANES-1:0][26:0] re_sum;
  logic [MRC_LANES-1:0][26:0] re_carry;
  logic [MRC_LANES-1:0][26:0] im_sum;
  logic [MRC_LANES-1:0][26:0] im_carry;
  logic [MRC_LANES-1:0][25:0] power_sum;
  logic [MRC_LANES-1:0][25:0] power_carry;
  logic                       product_last;

  logic [26:0]                acc_re;
  logic [26:0]                acc_im;
  logic [25:0]                acc_power;
  logic [2*MRC_LANES:0][26:0] re_rows;
  logic [2*MRC_LANES:0][26:0] im_rows;
  logic [2*MRC_LANES:0][25:0] power_rows;
  logic [26:0]                re_left;
  logic [26:0]                re_right;
  logic [26:0]                im_left;
  logic [26:0]                im_right;
  logic [25:0]                power_left;
  logic [25:0]                power_right;
  logic [26:0]                total_re;
  logic [26:0]                total_im;
  logic [25:0]                total_power;

  logic                       pending;
  logic                       pending_next;
  logic                       out_valid_next;
  logic                       result_due;
  logic                       out_free;
  logic                       out_load;
  logic                       delivered;

  // Branch ports
  assign in_valid = {mrc_in3_valid, mrc_in2_valid, mrc_in1_valid, mrc_in0_valid};
  assign in_y_i   = {mrc_in3_y_i, mrc_in2_y_i, mrc_in1_y_i, mrc_in0_y_i};
  assign in_y_q   = {mrc_in3_y_q, mrc_in2_y_q, mrc_in1_y_q, mrc_in0_y_q};
  assign in_h_i   = {mrc_in3_h_i, mrc_in2_h_i, mrc_in1_h_i, mrc_in0_h_i};
  assign in_h_q   = {mrc_in3_h_q, mrc_in2_h_q, mrc_in1_h_q, mrc_in0_h_q};

  assign mrc_in0_ready = ready[0];
  assign mrc_in1_ready = ready[1];
  assign mrc_in2_ready = ready[2];
  assign mrc_in3_ready = ready[3];

  assign take = in_valid & ready;

  // Holding registers, one beat per branch
  assign held_next = take | (held & ~issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held  <= '0;
      ready <= '0;
    end else begin
      held  <= held_next;
      // ready_enable takes effect at the next edge, as the readys are registers
      ready <= {4{ready_enable}} & ~held_next;
    end
  end

  // A ready branch holds nothing, so its register follows the port until a beat is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_y_i   <= '0;
      held_y_q   <= '0;
      held_h_i   <= '0;
      held_h_q   <= '0;
      held_first <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (ready[k]) begin
          held_y_i[k] <= in_y_i[k];
          held_y_q[k] <= in_y_q[k];
          held_h_i[k] <= in_h_i[k];
          held_h_q[k] <= in_h_q[k];
        end
      end
      if (ready[0]) begin
        held_first <= mrc_in0_first;
      end
    end
  end

  // Issue
  // The lane selects are registered so that the multipliers start from a flop, and are
  // therefore computed from the next state. A held beat whose branch was already issued
  // belongs to the next carrier. Nothing issues while a finished result may still be
  // waiting for the output register, because the accumulator has to keep that result.
  always_comb begin
    issue = '0;
    for (int l = 0; l < MRC_LANES; l++) begin
      issue = issue | lane_select[l];
    end
  end

  assign issued_all  = issued | issue;
  assign last_next   = (issued_all == 4'b1111);
  assign issued_next = last_next ? 4'b0000 : issued_all;

  assign blocked_next  = pending_next | (last_next & out_valid_next);
  assign eligible_next = blocked_next ? 4'b0000 : held_next & ~issued_next;

  always_comb begin
    logic [3:0] remaining;
    remaining = eligible_next;
    for (int l = 0; l < MRC_LANES; l++) begin
      select_next[l] = remaining & (~remaining + 4'd1);
      remaining      = remaining & ~select_next[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_select   <= '0;
      issued        <= '0;
      product_last  <= 1'b0;
      carrier_first <= 1'b0;
    end else begin
      lane_select   <= select_next;
      issued        <= issued_next;
      product_last  <= last_next;
      if (issue[0]) begin
        carrier_first <= held_first;
      end
    end
  end

  // Branch enables
  // A carrier takes the enables once, in the cycle before its first issue, and keeps them until its last issue,
  // so a configuration load in the middle of a carrier waits for the next one. A disabled branch still issues,
  // but its lane select is gated off the operands, which then add nothing. With drop_faded set, a branch that the
  // loop controller flags as faded is left out in the same way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_enable <= 4'hF;
    end else if (issued_next == 4'b0000) begin
      carrier_enable <= branch_enable & ~({4{drop_faded}} & faded);
    end
  end

  // Lanes
  for (genvar l = 0; l < MRC_LANES; l++) begin : g_lane
    mrc_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .select      (lane_select[l] & carrier_enable),
      .y_i         (held_y_i),
      .y_q         (held_y_q),
      .h_i         (held_h_i),
      .h_q         (held_h_q),
      .re_sum      (re_sum[l]),
      .re_carry    (re_carry[l]),
      .im_sum      (im_sum[l]),
      .im_carry    (im_carry[l]),
      .power_sum   (power_sum[l]),
      .power_carry (power_carry[l])
    );
  end

  // Accumulate
  // The accumulator restarts from the rounding constant of the output shift once
  // its result goes to the output register, so the output needs no adder of its
  // own. An idle lane's rows add up to zero, so the accumulator loads every cycle
  // and holds its value between beats.
  always_comb begin
    re_rows[0]    = acc_re;
    im_rows[0]    = acc_im;
    power_rows[0] = acc_power;
    for (int l = 0; l < MRC_LANES; l++) begin
      re_rows[2 * l + 1]    = re_sum[l];
      re_rows[2 * l + 2]    = re_carry[l];
      im_rows[2 * l + 1]    = im_sum[l];
      im_rows[2 * l + 2]    = im_carry[l];
      power_rows[2 * l + 1] = power_sum[l];
      power_rows[2 * l + 2] = power_carry[l];
    end
  end

  mrc_csa_tree #(
    .WIDTH (27),
    .ROWS  (2 * MRC_LANES + 1)
  ) u_re_tree (
    .rows  (re_rows),
    .sum   (re_left),
    .carry (re_right)
  );

  mrc_csa_tree #(
    .WIDTH (27),
    .ROWS  (2 * MRC_LANES + 1)
  ) u_im_tree (
    .rows  (im_rows),
    .sum   (im_left),
    .carry (im_right)
  );

  mrc_csa_tree #(
    .WIDTH (26),
    .ROWS  (2 * MRC_LANES + 1)
  ) u_power_tree (
    .rows  (power_rows),
    .sum   (power_left),
    .carry (power_right)
  );

  assign total_re    = re_left + re_right;
  assign total_im    = im_left + im_right;
  assign total_power = power_left + power_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re    <= 27'd512;
      acc_im    <= 27'd512;
      acc_power <= 26'd512;
    end else if (out_load) begin
      acc_re    <= 27'd512;
      acc_im    <= 27'd512;
      acc_power <= 26'd512;
    end else begin
      acc_re    <= total_re;
      acc_im    <= total_im;
      acc_power <= total_power;
    end
  end

  // Output register
  assign result_due = product_last | pending;
  assign out_free   = !mrc_out_valid | mrc_out_ready;
  assign out_load   = result_due & out_free;

  assign pending_next   = result_due & !out_free;
  assign out_valid_next = result_due | !out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      mrc_out_valid <= 1'b0;
      mrc_out_first <= 1'b0;
      mrc_out_i     <= '0;
      mrc_out_q     <= '0;
      mrc_out_power <= '0;
    end else begin
      pending       <= pending_next;
      mrc_out_valid <= out_valid_next;
      if (out_load) begin
        mrc_out_first <= carrier_first;
        mrc_out_i     <= saturate(total_re);
        mrc_out_q     <= saturate(total_im);
        mrc_out_power <= total_power[25:10];
      end
    end
  end

  // Delivered carriers
  // The handshake is registered before the count so that the output port's ready
  // does not ripple through the incrementer. The count trails by one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered <= 1'b0;
      carriers  <= '0;
    end else begin
      delivered <= mrc_out_valid & mrc_out_ready;
      if (delivered) begin
        carriers <= carriers + 32'd1;
      end
    end
  end

  assign idle = (held == 4'b0000) & (issued == 4'b0000) & !product_last & !pending & !mrc_out_valid;

  function automatic logic [15:0] saturate(logic [26:0] value);
    if (value[26] != value[25]) begin
      return value[26] ? 16'h8000 : 16'h7fff;
    end
    return value[25:10];
  endfunction

endmodule
