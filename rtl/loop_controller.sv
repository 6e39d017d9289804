// Loop controller: turns each correlator result into one loop update for the front and new read offsets.
// The summed peak gives the common timing error and the integer slip, and each branch's own peak gives
// its offset from the common timing. The shared CORDIC measures each branch's angle at its peak, and
// per-branch PI filters, run one branch after another on one datapath, steer the NCO and the resampler.
module loop_controller (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        res_valid,
  input  logic [13:0] res_pos0,
  input  logic [13:0] res_pos1,
  input  logic [13:0] res_pos2,
  input  logic [13:0] res_pos3,
  input  logic [12:0] res_m0,
  input  logic [12:0] res_m1,
  input  logic [12:0] res_m2,
  input  logic [12:0] res_m3,
  input  logic [12:0] res_re0,
  input  logic [12:0] res_re1,
  input  logic [12:0] res_re2,
  input  logic [12:0] res_re3,
  input  logic [12:0] res_im0,
  input  logic [12:0] res_im1,
  input  logic [12:0] res_im2,
  input  logic [12:0] res_im3,
  input  logic [13:0] res_pos_sum,

  input  logic        cfg_restart,
  input  logic        freq_loop_en,
  input  logic        time_loop_en,
  input  logic        align_en,
  input  logic        isdbt,
  input  logic [1:0]  fft_mode,
  input  logic [1:0]  guard,
  input  logic [3:0]  kp_f,
  input  logic [3:0]  ki_f,
  input  logic [3:0]  kp_t,
  input  logic [3:0]  ki_t,
  input  logic [12:0] threshold,
  input  logic [23:0] freq_init0,
  input  logic [23:0] freq_init1,
  input  logic [23:0] freq_init2,
  input  logic [23:0] freq_init3,

  output logic [8:0]  offset0,
  output logic [8:0]  offset1,
  output logic [8:0]  offset2,
  output logic [8:0]  offset3,

  output logic        load,
  output logic [23:0] freq0,
  output logic [23:0] freq1,
  output logic [23:0] freq2,
  output logic [23:0] freq3,
  output logic [25:0] step_adj0,
  output logic [25:0] step_adj1,
  output logic [25:0] step_adj2,
  output logic [25:0] step_adj3,
  output logic [13:0] slip0,
  output logic [13:0] slip1,
  output logic [13:0] slip2,
  output logic [13:0] slip3,
  input  logic        busy,

  output logic [3:0]  faded,
  output logic [3:0]  clamped,
  output logic        locked,
  output logic [15:0] timing_error,
  output logic [13:0] peak_pos_sum,
  output logic [15:0] results,
  output logic [23:0] freq_now0,
  output logic [23:0] freq_now1,
  output logic [23:0] freq_now2,
  output logic [23:0] freq_now3,
  output logic [12:0] peak_m0,
  output logic [12:0] peak_m1,
  output logic [12:0] peak_m2,
  output logic [12:0] peak_m3,
  output logic        ev_result,
  output logic        ev_faded,
  output logic        ev_clamp
);

  typedef enum logic [2:0] {
    IDLE,
    COMMON,
    ANGLE,
    MEASURE,
    PREPARE,
    UPDATE,
    OUTPUT,
    SEND
  } state_t;

  state_t state;
  logic [1:0] branch;

  // Result views per branch
  logic [13:0] result_pos [4];
  logic [12:0] result_metric [4];
  logic signed [12:0] result_re [4];
  logic signed [12:0] result_im [4];
  logic [23:0] freq_init [4];

  assign result_pos[0] = res_pos0;
  assign result_pos[1] = res_pos1;
  assign result_pos[2] = res_pos2;
  assign result_pos[3] = res_pos3;
  assign result_metric[0] = res_m0;
  assign result_metric[1] = res_m1;
  assign result_metric[2] = res_m2;
  assign result_metric[3] = res_m3;
  assign result_re[0] = res_re0;
  assign result_re[1] = res_re1;
  assign result_re[2] = res_re2;
  assign result_re[3] = res_re3;
  assign result_im[0] = res_im0;
  assign result_im[1] = res_im1;
  assign result_im[2] = res_im2;
  assign result_im[3] = res_im3;
  assign freq_init[0] = freq_init0;
  assign freq_init[1] = freq_init1;
  assign freq_init[2] = freq_init2;
  assign freq_init[3] = freq_init3;

  // Symbol geometry
  logic [14:0] symbol_length;
  logic [3:0]  fft_shift;
  logic [14:0] fft_size;
  logic        loops_on;

  assign loops_on = freq_loop_en | time_loop_en;

  always_comb begin
    case (fft_mode)
      2'd0:    fft_shift = 4'd11;
      2'd1:    fft_shift = 4'd12;
      default: fft_shift = 4'd13;
    endcase
  end

  assign fft_size = 15'd1 << fft_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_length <= 15'd2112;
    end else begin
      symbol_length <= fft_size + (fft_size >> (3'd5 - 3'(guard)));
    end
  end

  // Position difference wrapped into [-L/2, L/2)
  // The difference is registered every cycle: in IDLE it is the common error, read in COMMON,
  // and otherwise the branch offset, read in MEASURE after the long CORDIC wait.
  logic [14:0] wrap_minuend;
  logic [14:0] wrap_subtrahend;
  logic signed [15:0] wrap_difference;
  logic signed [15:0] wrap_half;
  logic signed [13:0] wrapped;

  assign wrap_minuend = (state == IDLE) ? 15'(res_pos_sum) : 15'(result_pos[branch]);
  assign wrap_subtrahend = (state == IDLE) ? symbol_length - 15'd1 : 15'(res_pos_sum);
  assign wrap_half = $signed({2'b00, symbol_length[14:1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_difference <= '0;
    end else begin
      wrap_difference <= $signed({1'b0, wrap_minuend}) - $signed({1'b0, wrap_subtrahend});
    end
  end

  always_comb begin
    if (wrap_difference >= wrap_half) begin
      wrapped = 14'(wrap_difference - $signed({1'b0, symbol_length}));
    end else if (wrap_difference < -wrap_half) begin
      wrapped = 14'(wrap_difference + $signed({1'b0, symbol_length}));
    end else begin
      wrapped = 14'(wrap_difference);
    end
  end

  // Shared CORDIC
  logic        cordic_start;
  logic        cordic_done;
  logic [15:0] cordic_angle;

  cordic_vector u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .x_in  (result_re[branch]),
    .y_in  (result_im[branch]),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  // Frequency error: angle * ratio * 2^8 / N, with the ratio 9/16 (DVB-T) or 8/16 (ISDB-T)
  logic signed [15:0] angle;
  logic signed [19:0] angle_scaled;
  logic signed [19:0] angle_shifted;

  assign angle_scaled = (20'(angle) <<< 3) + (isdbt ? 20'sd0 : 20'(angle));
  assign angle_shifted = angle_scaled >>> (fft_shift - 4'd4);

  // Loop state
  logic signed [13:0] common_error;
  logic [13:0]        common_peak;
  logic signed [13:0] slip;
  logic [1:0]         hold_count;
  logic signed [13:0] raw_offset;
  logic signed [13:0] freq_error;
  logic               faded_now;
  logic signed [8:0]  offset [4];
  logic signed [23:0] freq_integral [4];
  logic signed [21:0] time_integral [4];
  logic signed [23:0] freq_word [4];
  logic signed [21:0] step_word [4];
  logic signed [13:0] freq_step;
  logic signed [13:0] freq_proportional;
  logic [23:0]        freq_base;
  logic signed [17:0] time_error;
  logic signed [17:0] time_proportional;
  logic signed [8:0]  offset_next;
  logic               offset_clamp;
  logic               updated;

  // Branch update terms
  logic               active;
  logic signed [13:0] freq_error_used;
  logic signed [14:0] branch_error;
  logic signed [1:0]  branch_error_sign;
  logic               branch_error_fine;
  logic signed [17:0] time_error_used;
  logic signed [14:0] offset_sum;
  logic signed [8:0]  offset_limited;
  logic               offset_outside;
  logic               offset_move;

  assign active = !faded_now;
  assign freq_error_used = (freq_loop_en && active) ? freq_error : 14'sd0;
  // A branch reading under the offsets' threshold is a near tie, to the drift loop as to the offsets. Taken as a
  // fine error, a whole sample left by the threshold would walk the step for as long as it stands.
  assign branch_error = 15'(common_error) + (offset_move ? 15'(raw_offset) : 15'sd0);
  assign branch_error_sign = branch_error > 15'sd0 ? 2'sd1 : (branch_error < 15'sd0 ? -2'sd1 : 2'sd0);
  assign branch_error_fine = branch_error >= -15'sd2 && branch_error <= 15'sd2;

  // Only the fine error steers the step, one unit of 2^-14 samples a result, because whole samples are taken by
  // the slip and the offsets and would otherwise pull the resampler far off its rate
  assign time_error_used = (time_loop_en && active && branch_error_fine) ? (18'(branch_error_sign) <<< 10) : 18'sd0;
  assign offset_sum = 15'(offset[branch]) + 15'(raw_offset);
  assign offset_move = raw_offset >= 14'sd2 || raw_offset <= -14'sd2;
  assign offset_outside = offset_sum > 15'sd192 || offset_sum < -15'sd192;

  always_comb begin
    if (offset_sum > 15'sd192) begin
      offset_limited = 9'sd192;
    end else if (offset_sum < -15'sd192) begin
      offset_limited = -9'sd192;
    end else begin
      offset_limited = 9'(offset_sum);
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      branch <= '0;
      cordic_start <= 1'b0;
      load <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      load <= 1'b0;
      if (cfg_restart) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (res_valid) begin
              state <= COMMON;
            end
          end

          COMMON: begin
            branch <= '0;
            if (loops_on && hold_count == 2'd0) begin
              cordic_start <= 1'b1;
              state <= ANGLE;
            end else begin
              state <= IDLE;
            end
          end

          ANGLE: begin
            if (cordic_done) begin
              state <= MEASURE;
            end
          end

          MEASURE: begin
            state <= PREPARE;
          end

          PREPARE: begin
            state <= UPDATE;
          end

          UPDATE: begin
            state <= OUTPUT;
          end

          OUTPUT: begin
            branch <= branch + 2'd1;
            if (branch == 2'd3) begin
              state <= SEND;
            end else begin
              cordic_start <= 1'b1;
              state <= ANGLE;
            end
          end

          // One update in flight at a time: wait for the acknowledge of the last one
          SEND: begin
            if (!busy) begin
              load <= 1'b1;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Common timing, slip and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common_error <= '0;
      common_peak <= '0;
      slip <= '0;
      hold_count <= '0;
      locked <= 1'b0;
      results <= '0;
      ev_result <= 1'b0;
    end else begin
      ev_result <= 1'b0;
      if (cfg_restart) begin
        common_error <= '0;
        common_peak <= '0;
        slip <= '0;
        hold_count <= '0;
        locked <= 1'b0;
        results <= '0;
      end else if (state == COMMON) begin
        common_error <= wrapped;
        common_peak <= res_pos_sum;
        locked <= wrapped == 14'sd0;
        results <= results + 16'd1;
        ev_result <= 1'b1;
        // A held result still counts, but steers nothing
        if (loops_on) begin
          if (hold_count != 2'd0) begin
            hold_count <= hold_count - 2'd1;
          end else begin
            slip <= (time_loop_en && wrapped != 14'sd0) ? wrapped : 14'sd0;
          end
        end
      end else if (state == UPDATE) begin
        // A new offset moves the branch at the next reference mark, so the window after next still straddles
        // the jump and two results are held
        if (time_loop_en && align_en && active && offset_move && offset_next != offset[branch]) begin
          hold_count <= 2'd2;
        end
      end else if (load && slip != 14'sd0 && hold_count == 2'd0) begin
        hold_count <= 2'd1;
      end
    end
  end

  // Branch measurement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
      raw_offset <= '0;
      freq_error <= '0;
      faded_now <= 1'b0;
    end else begin
      if (cordic_done) begin
        angle <= cordic_angle;
      end
      if (state == MEASURE) begin
        raw_offset <= wrapped;
        freq_error <= 14'(angle_shifted);
        faded_now <= result_metric[branch] < threshold;
      end
    end
  end

  // Branch loop terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_step <= '0;
      freq_proportional <= '0;
      time_error <= '0;
      offset_next <= '0;
      offset_clamp <= 1'b0;
    end else if (state == PREPARE) begin
      freq_step <= freq_error_used >>> ki_f;
      freq_proportional <= freq_error_used >>> kp_f;
      time_error <= time_error_used;
      offset_next <= offset_limited;
      offset_clamp <= offset_outside;
    end
  end

  // Branch loops
  // The integrators rotate by one branch after each update, so the datapath always works on entry 0
  // and needs no branch multiplexer. After the fourth branch they are back in place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      faded <= '0;
      clamped <= '0;
      ev_faded <= 1'b0;
      ev_clamp <= 1'b0;
      time_proportional <= '0;
      freq_base <= '0;
      for (int b = 0; b < 4; b++) begin
        offset[b] <= '0;
        freq_integral[b] <= '0;
        time_integral[b] <= '0;
      end
    end else begin
      ev_faded <= 1'b0;
      ev_clamp <= 1'b0;
      if (cfg_restart) begin
        faded <= '0;
        clamped <= '0;
        for (int b = 0; b < 4; b++) begin
          offset[b] <= '0;
          freq_integral[b] <= '0;
          time_integral[b] <= '0;
        end
      end else if (state == UPDATE) begin
        freq_integral[0] <= saturate_24(25'(freq_integral[0]) + 25'(freq_step));
        time_integral[0] <= saturate_22(23'(time_integral[0]) + 23'(time_error >>> ki_t));
        time_proportional <= time_error >>> kp_t;
        freq_base <= freq_init[branch] + 24'(freq_proportional);
        faded[branch] <= faded_now;
        ev_faded <= faded_now && !faded[branch];
        if (time_loop_en && align_en && active && offset_move) begin
          offset[branch] <= offset_next;
          clamped[branch] <= offset_clamp;
          ev_clamp <= offset_clamp && !clamped[branch];
        end
      end else if (state == OUTPUT) begin
        for (int b = 0; b < 4; b++) begin
          freq_integral[b] <= freq_integral[(b + 1) % 4];
          time_integral[b] <= time_integral[(b + 1) % 4];
        end
      end
    end
  end

  // Update words
  // Until the first update after a restart the words follow the initial frequencies, as the front does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updated <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        freq_word[b] <= '0;
        step_word[b] <= '0;
      end
    end else begin
      if (cfg_restart) begin
        updated <= 1'b0;
        for (int b = 0; b < 4; b++) begin
          step_word[b] <= '0;
        end
      end else if (state == OUTPUT) begin
        updated <= 1'b1;
      end
      if (state == OUTPUT && !cfg_restart) begin
        freq_word[branch] <= freq_base + freq_integral[0];
        step_word[branch] <= saturate_22(23'(time_integral[0]) + 23'(time_proportional));
      end else if (state == IDLE && !updated) begin
        for (int b = 0; b < 4; b++) begin
          freq_word[b] <= freq_init[b];
        end
      end
    end
  end

  // Outputs
  assign offset0 = offset[0];
  assign offset1 = offset[1];
  assign offset2 = offset[2];
  assign offset3 = offset[3];
  assign freq0 = freq_word[0];
  assign freq1 = freq_word[1];
  assign freq2 = freq_word[2];
  assign freq3 = freq_word[3];
  assign step_adj0 = 26'(step_word[0]);
  assign step_adj1 = 26'(step_word[1]);
  assign step_adj2 = 26'(step_word[2]);
  assign step_adj3 = 26'(step_word[3]);
  assign slip0 = slip;
  assign slip1 = slip;
  assign slip2 = slip;
  assign slip3 = slip;
  assign freq_now0 = freq_word[0];
  assign freq_now1 = freq_word[1];
  assign freq_now2 = freq_word[2];
  assign freq_now3 = freq_word[3];
  assign timing_error = 16'(common_error);
  assign peak_pos_sum = common_peak;
  assign peak_m0 = res_m0;
  assign peak_m1 = res_m1;
  assign peak_m2 = res_m2;
  assign peak_m3 = res_m3;

  // Saturation of a sum of two narrower terms, from its top two bits
  function automatic logic signed [23:0] saturate_24(input logic signed [24:0] value);
    if (value[24] != value[23]) begin
      return {value[24], {23{!value[24]}}};
    end
    return value[23:0];
  endfunction

  function automatic logic signed [21:0] saturate_22(input logic signed [22:0] value);
    if (value[22] != value[21]) begin
      return {value[22], {21{!value[22]}}};
    end
    return value[21:0];
  endfunction

endmodule
