// Guard-interval correlator of the four branches and of their sum.
// Every slot the sign codes of the four samples pass through a delay line of N samples (u_gdl0, u_gdl1),
// and the code of the product with the sample N earlier goes into a ring of Ng products (u_gsum).
// The moving sums M_b take in the new product and drop the one Ng slots old, both gated by a fill counter,
// and the peak search over one symbol hands the peak positions, metrics and sums to the loop controller.
module gi_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_valid,
  input  logic [11:0] slot_i0,
  input  logic [11:0] slot_q0,
  input  logic [11:0] slot_i1,
  input  logic [11:0] slot_q1,
  input  logic [11:0] slot_i2,
  input  logic [11:0] slot_q2,
  input  logic [11:0] slot_i3,
  input  logic [11:0] slot_q3,
  input  logic [13:0] slot_pos,
  input  logic        slot_restart,
  input  logic        cfg_restart,
  input  logic [13:0] n_len,
  input  logic [11:0] ng_len,
  input  logic [14:0] l_len,
  output logic        res_valid,
  output logic [13:0] res_pos0,
  output logic [13:0] res_pos1,
  output logic [13:0] res_pos2,
  output logic [13:0] res_pos3,
  output logic [12:0] res_m0,
  output logic [12:0] res_m1,
  output logic [12:0] res_m2,
  output logic [12:0] res_m3,
  output logic [12:0] res_re0,
  output logic [12:0] res_re1,
  output logic [12:0] res_re2,
  output logic [12:0] res_re3,
  output logic [12:0] res_im0,
  output logic [12:0] res_im1,
  output logic [12:0] res_im2,
  output logic [12:0] res_im3,
  output logic [13:0] res_pos_sum,
  output logic [14:0] res_m_sum
);

  // Slot pipeline
  logic [6:0]  stage;
  logic        restart_pending;
  logic        slot_clear;
  logic [1:0]  code_new [4];
  logic [13:0] position;

  // Ring counters and fill
  logic [3:0]  delay_index;
  logic [8:0]  delay_address;
  logic [7:0]  product_address;
  logic [14:0] fill_count;
  logic [9:0]  delay_words;
  logic [8:0]  product_words;
  logic        restart_now;

  // Memory ports
  logic [63:0] delay_rdata0;
  logic [63:0] delay_rdata1;
  logic [63:0] product_rdata;
  logic [63:0] delay_read0;
  logic [63:0] delay_read1;
  logic [63:0] product_read;
  logic [63:0] delay_write0;
  logic [63:0] delay_write1;
  logic [63:0] product_write;
  logic [63:0] delay_wdata0;
  logic [63:0] delay_wdata1;
  logic [63:0] product_wdata;
  logic        delay_enable;
  logic [5:0]  delay_shift;
  logic [5:0]  product_shift;
  logic [63:0] delay_group0;
  logic [63:0] delay_group1;
  logic [63:0] product_group;
  logic        product_enable;

  // Products and moving sums
  logic [1:0]  code_old [4];
  logic [1:0]  product_code [4];
  logic [1:0]  product_old [4];
  logic        add_enable;
  logic        subtract_enable;
  logic signed [12:0] sum_re [4];
  logic signed [12:0] sum_im [4];

  // Metrics
  logic [12:0] metric [4];
  logic [14:0] metric_sum;

  // Peak search
  logic        in_window;
  logic        window_done;
  logic [14:0] window_count;
  logic        window_start;
  logic        window_last;
  logic        tie_replaces;
  logic [12:0] best_metric [4];
  logic [13:0] best_position [4];
  logic [12:0] best_re [4];
  logic [12:0] best_im [4];
  logic [14:0] best_sum;
  logic [13:0] best_sum_position;
  logic        at_end;
  logic        end_seen;
  logic [12:0] end_metric [4];
  logic [14:0] end_sum;
  logic        hold_end [4];
  logic        hold_end_sum;
  logic [13:0] hand_position [4];
  logic [13:0] hand_sum_position;

  logic [11:0] slot_i [4];
  logic [11:0] slot_q [4];

  assign slot_i[0] = slot_i0;
  assign slot_i[1] = slot_i1;
  assign slot_i[2] = slot_i2;
  assign slot_i[3] = slot_i3;
  assign slot_q[0] = slot_q0;
  assign slot_q[1] = slot_q1;
  assign slot_q[2] = slot_q2;
  assign slot_q[3] = slot_q3;

  // Slot capture and counters
  assign restart_now = slot_restart | restart_pending | cfg_restart;
  assign delay_words = n_len[13:4];
  assign product_words = ng_len[11:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:0], slot_valid};
    end
  end

  // A restart between slots waits here, so the next slot becomes sample zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
    end else if (slot_valid) begin
      restart_pending <= 1'b0;
    end else if (cfg_restart) begin
      restart_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_clear <= 1'b0;
      position <= '0;
      for (int b = 0; b < 4; b++) begin
        code_new[b] <= '0;
      end
    end else if (slot_valid) begin
      slot_clear <= restart_now;
      position <= slot_pos;
      for (int b = 0; b < 4; b++) begin
        code_new[b] <= {slot_q[b][11], slot_i[b][11] ^ slot_q[b][11]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_index <= '0;
      delay_address <= '0;
      product_address <= '0;
      fill_count <= '0;
    end else if (slot_valid) begin
      if (restart_now) begin
        delay_index <= '0;
        delay_address <= '0;
        product_address <= '0;
        fill_count <= '0;
      end else begin
        delay_index <= delay_index + 4'd1;
        if (delay_index == 4'd15) begin
          if ({1'b0, delay_address} == delay_words - 10'd1) begin
            delay_address <= '0;
          end else begin
            delay_address <= delay_address + 9'd1;
          end
        end
        if (delay_index[2:0] == 3'd7) begin
          if ({1'b0, product_address} == product_words - 9'd1) begin
            product_address <= '0;
          end else begin
            product_address <= product_address + 8'd1;
          end
        end
        if (fill_count < l_len) begin
          fill_count <= fill_count + 15'd1;
        end
      end
    end
  end

  // Delay line and product ring
  // Each memory is read in stage 0 and rewritten a few cycles later with one group of codes replaced.
  // The read data is captured every cycle with no enable, so nothing sits between the macro and its flop.
  assign delay_enable = stage[0] | stage[3];
  assign product_enable = stage[0] | stage[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_read0 <= '0;
      delay_read1 <= '0;
      product_read <= '0;
    end else begin
      delay_read0 <= delay_rdata0;
      delay_read1 <= delay_rdata1;
      product_read <= product_rdata;
    end
  end

  assign delay_shift = {delay_index, 2'b00};
  assign product_shift = {delay_index[2:0], 3'b000};
  assign delay_write0 = (delay_read0 & ~(64'hF << delay_shift)) | (64'({code_new[1], code_new[0]}) << delay_shift);
  assign delay_write1 = (delay_read1 & ~(64'hF << delay_shift)) | (64'({code_new[3], code_new[2]}) << delay_shift);
  assign product_write = (product_read & ~(64'hFF << product_shift)) |
                         (64'({product_code[3], product_code[2], product_code[1], product_code[0]}) << product_shift);
  assign delay_group0 = delay_read0 >> delay_shift;
  assign delay_group1 = delay_read1 >> delay_shift;
  assign product_group = product_read >> product_shift;

  // Write words are registered a cycle ahead of the write, so the group decode never drives a macro pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_wdata0 <= '0;
      delay_wdata1 <= '0;
      product_wdata <= '0;
    end else begin
      if (stage[2]) begin
        delay_wdata0 <= delay_write0;
        delay_wdata1 <= delay_write1;
      end
      if (stage[3]) begin
        product_wdata <= product_write;
      end
    end
  end

  sram_1p_512x64 u_gdl0 (
    .clk   (clk),
    .en    (delay_enable),
    .we    (stage[3]),
    .addr  (delay_address),
    .wdata (delay_wdata0),
    .rdata (delay_rdata0)
  );

  sram_1p_512x64 u_gdl1 (
    .clk   (clk),
    .en    (delay_enable),
    .we    (stage[3]),
    .addr  (delay_address),
    .wdata (delay_wdata1),
    .rdata (delay_rdata1)
  );

  sram_1p_256x64 u_gsum (
    .clk   (clk),
    .en    (product_enable),
    .we    (stage[4]),
    .addr  (product_address),
    .wdata (product_wdata),
    .rdata (product_rdata)
  );

  // Product codes
  assign code_old[0] = delay_group0[1:0];
  assign code_old[1] = delay_group0[3:2];
  assign code_old[2] = delay_group1[1:0];
  assign code_old[3] = delay_group1[3:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        product_code[b] <= '0;
        product_old[b] <= '0;
      end
    end else if (stage[2]) begin
      for (int b = 0; b < 4; b++) begin
        product_code[b] <= code_new[b] - code_old[b];
        product_old[b] <= product_group[2 * b +: 2];
      end
    end
  end

  // Fill and window flags
  // Products before n = N and drops before n = N + Ng would come from memory not yet written since the restart.
  // The flags are taken in stage 0, while the counters of the slot are settled, to keep the compares
  // off the sum and peak paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_enable <= 1'b0;
      subtract_enable <= 1'b0;
      window_start <= 1'b0;
      window_last <= 1'b0;
      tie_replaces <= 1'b0;
      at_end <= 1'b0;
    end else if (stage[0]) begin
      add_enable <= fill_count >= {1'b0, n_len};
      subtract_enable <= fill_count >= l_len;
      window_start <= !in_window && position == l_len[14:1];
      window_last <= window_count == l_len - 15'd1;
      tie_replaces <= position >= l_len[14:1];
      at_end <= 15'(position) == l_len - 15'd1;
    end
  end

  // Moving sums

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        sum_re[b] <= '0;
        sum_im[b] <= '0;
      end
    end else if (stage[3]) begin
      for (int b = 0; b < 4; b++) begin
        sum_re[b] <= slot_clear ? 13'sd0 : sum_re[b] + unit_re(add_enable, product_code[b]) - unit_re(subtract_enable, product_old[b]);
        sum_im[b] <= slot_clear ? 13'sd0 : sum_im[b] + unit_im(add_enable, product_code[b]) - unit_im(subtract_enable, product_old[b]);
      end
    end
  end

  // Metrics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        metric[b] <= '0;
      end
      metric_sum <= '0;
    end else begin
      if (stage[4]) begin
        for (int b = 0; b < 4; b++) begin
          metric[b] <= approximate_norm(magnitude(sum_re[b]), magnitude(sum_im[b]));
        end
      end
      if (stage[5]) begin
        metric_sum <= 15'(metric[0]) + 15'(metric[1]) + 15'(metric[2]) + 15'(metric[3]);
      end
    end
  end

  // Peak search
  // Up to sym_pos L - 1 an equal metric also replaces the kept peak, after it only a greater one, so a plateau of
  // equal maxima gives its slot nearest L - 1, where the peak lies with correct timing. The extra low bit makes
  // this one compare.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window <= 1'b0;
      window_done <= 1'b0;
      window_count <= '0;
      best_sum <= '0;
      best_sum_position <= '0;
      for (int b = 0; b < 4; b++) begin
        best_metric[b] <= '0;
        best_position[b] <= '0;
        best_re[b] <= '0;
        best_im[b] <= '0;
      end
    end else begin
      window_done <= 1'b0;
      if (stage[6]) begin
        if (!subtract_enable) begin
          in_window <= 1'b0;
        end else if (in_window || window_start) begin
          for (int b = 0; b < 4; b++) begin
            if (window_start || {metric[b], tie_replaces} > {best_metric[b], 1'b0}) begin
              best_metric[b] <= metric[b];
              best_position[b] <= position;
              best_re[b] <= sum_re[b];
              best_im[b] <= sum_im[b];
            end
          end
          if (window_start || {metric_sum, tie_replaces} > {best_sum, 1'b0}) begin
            best_sum <= metric_sum;
            best_sum_position <= position;
          end
          if (window_start) begin
            in_window <= 1'b1;
            window_count <= 15'd1;
          end else if (window_last) begin
            in_window <= 1'b0;
            window_done <= 1'b1;
          end else begin
            window_count <= window_count + 15'd1;
          end
        end
      end
    end
  end

  // Position handed on
  // A neighbour of the true peak differs from it only in the products at the two ends of the window, and where the
  // resampler interpolates a product or two there turn, so the kept peak can lie a slot past the true peak. The
  // position handed on is therefore the peak's moved one slot toward L - 1, and L - 1 itself for a peak on it or
  // next to it. A peak two slots after L - 1, where the window is early and takes only guard samples, is handed on
  // as L - 1 while the metric at L - 1 lies within a margin of it. Positions from L / 2 on lie before L - 1, the
  // others after it. The metrics and sums handed on are the peak's own. A slip inside the window can repeat L - 1,
  // and the last one counts.
  localparam logic [12:0] BRANCH_MARGIN = 13'd2;
  localparam logic [14:0] SUM_MARGIN = 15'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_seen <= 1'b0;
      end_sum <= '0;
      for (int b = 0; b < 4; b++) begin
        end_metric[b] <= '0;
      end
    end else if (stage[6] && subtract_enable && (in_window || window_start)) begin
      if (at_end) begin
        end_seen <= 1'b1;
        end_sum <= metric_sum;
        for (int b = 0; b < 4; b++) begin
          end_metric[b] <= metric[b];
        end
      end else if (window_start) begin
        end_seen <= 1'b0;
      end
    end
  end

  function automatic logic [13:0] toward_end(input logic [13:0] peak, input logic [14:0] length, input logic hold);
    if (15'(peak) == length - 15'd1 || 15'(peak) == length - 15'd2 || peak == 14'd0 || (peak == 14'd1 && hold)) begin
      return 14'(length - 15'd1);
    end
    if (peak >= length[14:1]) begin
      return peak + 14'd1;
    end
    return peak - 14'd1;
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hold_end[b] = end_seen && 14'(end_metric[b]) + 14'(BRANCH_MARGIN) >= 14'(best_metric[b]);
      hand_position[b] = toward_end(best_position[b], l_len, hold_end[b]);
    end
    hold_end_sum = end_seen && 16'(end_sum) + 16'(SUM_MARGIN) >= 16'(best_sum);
    hand_sum_position = toward_end(best_sum_position, l_len, hold_end_sum);
  end

  // Result hand-off
  // The results hold for a whole symbol, so the loop controller reads them in place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_pos0 <= '0;
      res_pos1 <= '0;
      res_pos2 <= '0;
      res_pos3 <= '0;
      res_m0 <= '0;
      res_m1 <= '0;
      res_m2 <= '0;
      res_m3 <= '0;
      res_re0 <= '0;
      res_re1 <= '0;
      res_re2 <= '0;
      res_re3 <= '0;
      res_im0 <= '0;
      res_im1 <= '0;
      res_im2 <= '0;
      res_im3 <= '0;
      res_pos_sum <= '0;
      res_m_sum <= '0;
    end else begin
      res_valid <= window_done;
      if (window_done) begin
        res_pos0 <= hand_position[0];
        res_pos1 <= hand_position[1];
        res_pos2 <= hand_position[2];
        res_pos3 <= hand_position[3];
        res_m0 <= best_metric[0];
        res_m1 <= best_metric[1];
        res_m2 <= best_metric[2];
        res_m3 <= best_metric[3];
        res_re0 <= best_re[0];
        res_re1 <= best_re[1];
        res_re2 <= best_re[2];
        res_re3 <= best_re[3];
        res_im0 <= best_im[0];
        res_im1 <= best_im[1];
        res_im2 <= best_im[2];
        res_im3 <= best_im[3];
        res_pos_sum <= hand_sum_position;
        res_m_sum <= best_sum;
      end
    end
  end

  // Unit steps of p/2 for codes +1, +j, -1, -j
  function automatic logic signed [12:0] unit_re(input logic enable, input logic [1:0] code);
    if (!enable) begin
      return 13'sd0;
    end
    if (code == 2'd0) begin
      return 13'sd1;
    end
    if (code == 2'd2) begin
      return -13'sd1;
    end
    return 13'sd0;
  endfunction

  function automatic logic signed [12:0] unit_im(input logic enable, input logic [1:0] code);
    if (!enable) begin
      return 13'sd0;
    end
    if (code == 2'd1) begin
      return 13'sd1;
    end
    if (code == 2'd3) begin
      return -13'sd1;
    end
    return 13'sd0;
  endfunction

  // Sums stay within +-2048, so the magnitude fits 12 bits
  function automatic logic [11:0] magnitude(input logic signed [12:0] value);
    return value[12] ? 12'(-value) : value[11:0];
  endfunction

  function automatic logic [12:0] approximate_norm(input logic [11:0] a, input logic [11:0] b);
    if (a >= b) begin
      return 13'(a) + 13'(b[11:1]);
    end
    return 13'(b) + 13'(a[11:1]);
  endfunction

endmodule
