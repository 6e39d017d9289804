// Per-branch cubic Farrow resampler of the time-multiplexed front, with symbol position, window mark and tag.
// Each branch keeps its last four samples, its distance to the next output in 2.24 format and its symbol
// position in four-entry arrays indexed by the branch that travels with the sample. The Catmull-Rom
// polynomial is evaluated in Horner form with one multiply-accumulate per stage, five stages after input,
// and step adjustments and slips for all four branches load together when branch 0 enters.
module farrow_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        nco_valid,
  input  logic [1:0]  nco_branch,
  input  logic [11:0] nco_i,
  input  logic [11:0] nco_q,
  input  logic        restart,
  input  logic        isdbt,
  input  logic [13:0] n_len,
  input  logic [11:0] ng_len,
  input  logic [14:0] l_len,
  input  logic        upd_time_valid,
  input  logic [25:0] upd_step_adj0,
  input  logic [25:0] upd_step_adj1,
  input  logic [25:0] upd_step_adj2,
  input  logic [25:0] upd_step_adj3,
  input  logic [13:0] upd_slip0,
  input  logic [13:0] upd_slip1,
  input  logic [13:0] upd_slip2,
  input  logic [13:0] upd_slip3,
  output logic        upd_time_taken,
  output logic        rs_valid,
  output logic [1:0]  rs_branch,
  output logic [11:0] rs_i,
  output logic [11:0] rs_q,
  output logic        rs_mark,
  output logic [6:0]  rs_tag,
  output logic [6:0]  tag0
);

  localparam logic [25:0] StepIsdbt = 26'h2000000;
  localparam logic [25:0] StepDvbt = 26'h1C71C72;
  localparam logic [25:0] OneSample = 26'h1000000;

  // Per-branch state
  logic signed [11:0] history_i [4][3];
  logic signed [11:0] history_q [4][3];
  logic [25:0]        distance [4];
  logic [25:0]        step_adj [4];
  logic [13:0]        slip [4];
  logic [13:0]        pos [4];
  logic [6:0]         tag [4];

  logic        load;
  logic        emit;
  logic [25:0] distance_now;
  logic [25:0] step_nominal;
  logic [25:0] adj_now;
  logic [25:0] distance_next;
  logic [13:0] slip_now;

  // Stage 1: window of four samples
  logic               window_valid;
  logic [1:0]         window_branch;
  logic [9:0]         window_mu;
  logic signed [11:0] window_i [4];
  logic signed [11:0] window_q [4];
  logic signed [15:0] pos_sum;

  logic signed [15:0] pos_wrapped;
  logic [13:0]        pos_new;
  logic               mark_new;
  logic [6:0]         tag_new;

  // Stage 2: polynomial coefficients
  logic               coef_valid;
  logic [1:0]         coef_branch;
  logic [9:0]         coef_mu;
  logic               coef_mark;
  logic [6:0]         coef_tag;
  logic signed [14:0] d3_i;
  logic signed [14:0] d3_q;
  logic signed [15:0] d2_i;
  logic signed [15:0] d2_q;
  logic signed [12:0] d1_i;
  logic signed [12:0] d1_q;
  logic signed [11:0] center_i;
  logic signed [11:0] center_q;

  // Stages 3 to 5: Horner steps
  logic               horner2_valid;
  logic [1:0]         horner2_branch;
  logic [9:0]         horner2_mu;
  logic               horner2_mark;
  logic [6:0]         horner2_tag;
  logic signed [16:0] t2_i;
  logic signed [16:0] t2_q;
  logic signed [12:0] horner2_d1_i;
  logic signed [12:0] horner2_d1_q;
  logic signed [11:0] horner2_center_i;
  logic signed [11:0] horner2_center_q;

  logic               horner1_valid;
  logic [1:0]         horner1_branch;
  logic [9:0]         horner1_mu;
  logic               horner1_mark;
  logic [6:0]         horner1_tag;
  logic signed [16:0] t1_i;
  logic signed [16:0] t1_q;
  logic signed [11:0] horner1_center_i;
  logic signed [11:0] horner1_center_q;

  logic signed [10:0] mu2;
  logic signed [27:0] acc2_i;
  logic signed [27:0] acc2_q;
  logic signed [10:0] mu1;
  logic signed [28:0] acc1_i;
  logic signed [28:0] acc1_q;
  logic signed [10:0] mu0;
  logic signed [28:0] acc0_i;
  logic signed [28:0] acc0_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;

  // Round start and loop update load. The NCO flushes on the same restart and resumes at branch 0.
  assign load = nco_valid & (nco_branch == 2'd0) & upd_time_valid;
  assign upd_time_taken = load;

  // Output decision and distance to the next output
  assign step_nominal = isdbt ? StepIsdbt : StepDvbt;
  assign distance_now = distance[nco_branch];
  assign adj_now = load ? upd_step_adj0 : step_adj[nco_branch];
  assign slip_now = load ? upd_slip0 : slip[nco_branch];
  assign emit = (distance_now[25:24] == 2'b00);
  assign distance_next = emit ? distance_now + step_nominal + adj_now - OneSample : distance_now - OneSample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        distance[b] <= '0;
        step_adj[b] <= '0;
        slip[b] <= '0;
        for (int k = 0; k < 3; k++) begin
          history_i[b][k] <= '0;
          history_q[b][k] <= '0;
        end
      end
    end else if (restart) begin
      for (int b = 0; b < 4; b++) begin
        distance[b] <= '0;
        step_adj[b] <= '0;
        slip[b] <= '0;
        for (int k = 0; k < 3; k++) begin
          history_i[b][k] <= '0;
          history_q[b][k] <= '0;
        end
      end
    end else begin
      if (load) begin
        step_adj[0] <= upd_step_adj0;
        step_adj[1] <= upd_step_adj1;
        step_adj[2] <= upd_step_adj2;
        step_adj[3] <= upd_step_adj3;
        slip[0] <= upd_slip0;
        slip[1] <= upd_slip1;
        slip[2] <= upd_slip2;
        slip[3] <= upd_slip3;
      end
      if (nco_valid) begin
        distance[nco_branch] <= distance_next;
        history_i[nco_branch][0] <= history_i[nco_branch][1];
        history_i[nco_branch][1] <= history_i[nco_branch][2];
        history_i[nco_branch][2] <= nco_i;
        history_q[nco_branch][0] <= history_q[nco_branch][1];
        history_q[nco_branch][1] <= history_q[nco_branch][2];
        history_q[nco_branch][2] <= nco_q;
        if (emit) begin
          slip[nco_branch] <= '0;
        end
      end
    end
  end

  // Window after the shift, position before the wrap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_branch <= '0;
      window_mu <= '0;
      pos_sum <= '0;
      for (int k = 0; k < 4; k++) begin
        window_i[k] <= '0;
        window_q[k] <= '0;
      end
    end else begin
      window_valid <= nco_valid & emit & !restart;
      window_branch <= nco_branch;
      window_mu <= distance_now[23:14];
      pos_sum <= $signed({2'b00, pos[nco_branch]}) + 16'sd1 - $signed({{2{slip_now[13]}}, slip_now});
      for (int k = 0; k < 3; k++) begin
        window_i[k] <= history_i[nco_branch][k];
        window_q[k] <= history_q[nco_branch][k];
      end
      window_i[3] <= nco_i;
      window_q[3] <= nco_q;
    end
  end

  // Symbol position, mark and tag
  always_comb begin
    if (pos_sum < 0) begin
      pos_wrapped = pos_sum + $signed({1'b0, l_len});
    end else if (pos_sum >= $signed({1'b0, l_len})) begin
      pos_wrapped = pos_sum - $signed({1'b0, l_len});
    end else begin
      pos_wrapped = pos_sum;
    end
  end

  assign pos_new = pos_wrapped[13:0];
  assign mark_new = (pos_new == {2'b00, ng_len});
  assign tag_new = tag[window_branch] + {6'd0, mark_new};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        pos[b] <= '0;
        tag[b] <= '0;
      end
    end else if (restart) begin
      for (int b = 0; b < 4; b++) begin
        pos[b] <= '0;
        tag[b] <= '0;
      end
    end else if (window_valid) begin
      pos[window_branch] <= pos_new;
      tag[window_branch] <= tag_new;
    end
  end

  assign tag0 = tag[0];

  // Coefficients of the Catmull-Rom cubic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_branch <= '0;
      coef_mu <= '0;
      coef_mark <= 1'b0;
      coef_tag <= '0;
      d3_i <= '0;
      d3_q <= '0;
      d2_i <= '0;
      d2_q <= '0;
      d1_i <= '0;
      d1_q <= '0;
      center_i <= '0;
      center_q <= '0;
    end else begin
      coef_valid <= window_valid & !restart;
      coef_branch <= window_branch;
      coef_mu <= window_mu;
      coef_mark <= mark_new;
      coef_tag <= tag_new;
      d3_i <= 15'(window_i[3] - window_i[0]) + 15'sd3 * 15'(window_i[1] - window_i[2]);
      d3_q <= 15'(window_q[3] - window_q[0]) + 15'sd3 * 15'(window_q[1] - window_q[2]);
      d2_i <= 16'sd2 * window_i[0] - 16'sd5 * window_i[1] + 16'sd4 * window_i[2] - 16'(window_i[3]);
      d2_q <= 16'sd2 * window_q[0] - 16'sd5 * window_q[1] + 16'sd4 * window_q[2] - 16'(window_q[3]);
      d1_i <= 13'(window_i[2] - window_i[0]);
      d1_q <= 13'(window_q[2] - window_q[0]);
      center_i <= window_i[1];
      center_q <= window_q[1];
    end
  end

  // t2 = D2 + (D3 * mu) >>> 10, with D2 added as one more row of the product
  assign mu2 = $signed({1'b0, coef_mu});
  assign acc2_i = d3_i * mu2 + (28'(d2_i) <<< 10);
  assign acc2_q = d3_q * mu2 + (28'(d2_q) <<< 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner2_valid <= 1'b0;
      horner2_branch <= '0;
      horner2_mu <= '0;
      horner2_mark <= 1'b0;
      horner2_tag <= '0;
      t2_i <= '0;
      t2_q <= '0;
      horner2_d1_i <= '0;
      horner2_d1_q <= '0;
      horner2_center_i <= '0;
      horner2_center_q <= '0;
    end else begin
      horner2_valid <= coef_valid & !restart;
      horner2_branch <= coef_branch;
      horner2_mu <= coef_mu;
      horner2_mark <= coef_mark;
      horner2_tag <= coef_tag;
      t2_i <= acc2_i[26:10];
      t2_q <= acc2_q[26:10];
      horner2_d1_i <= d1_i;
      horner2_d1_q <= d1_q;
      horner2_center_i <= center_i;
      horner2_center_q <= center_q;
    end
  end

  // t1 = D1 + (t2 * mu) >>> 10
  assign mu1 = $signed({1'b0, horner2_mu});
  assign acc1_i = t2_i * mu1 + (29'(horner2_d1_i) <<< 10);
  assign acc1_q = t2_q * mu1 + (29'(horner2_d1_q) <<< 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner1_valid <= 1'b0;
      horner1_branch <= '0;
      horner1_mu <= '0;
      horner1_mark <= 1'b0;
      horner1_tag <= '0;
      t1_i <= '0;
      t1_q <= '0;
      horner1_center_i <= '0;
      horner1_center_q <= '0;
    end else begin
      horner1_valid <= horner2_valid & !restart;
      horner1_branch <= horner2_branch;
      horner1_mu <= horner2_mu;
      horner1_mark <= horner2_mark;
      horner1_tag <= horner2_tag;
      t1_i <= acc1_i[26:10];
      t1_q <= acc1_q[26:10];
      horner1_center_i <= horner2_center_i;
      horner1_center_q <= horner2_center_q;
    end
  end

  // Output (t0 + 1) >>> 1 with D0 + 1 = 2 * p1 + 1 folded into the last product.
  // No saturation: NCO outputs stay within 1449 and the cubic gains at most 1.25, so 12 bits always hold y.
  assign mu0 = $signed({1'b0, horner1_mu});
  assign acc0_i = t1_i * mu0 + (29'($signed({horner1_center_i, 1'b1})) <<< 10);
  assign acc0_q = t1_q * mu0 + (29'($signed({horner1_center_q, 1'b1})) <<< 10);
  assign y_i = acc0_i[22:11];
  assign y_q = acc0_q[22:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_branch <= '0;
      rs_mark <= 1'b0;
      rs_tag <= '0;
      rs_i <= '0;
      rs_q <= '0;
    end else begin
      rs_valid <= horner1_valid & !restart;
      rs_branch <= horner1_branch;
      rs_mark <= horner1_mark;
      rs_tag <= horner1_tag;
      rs_i <= y_i;
      rs_q <= y_q;
    end
  end

endmodule
