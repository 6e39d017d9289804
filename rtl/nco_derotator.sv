// Per-branch NCO and complex derotator of the time-multiplexed front.
// Each branch keeps a 24-bit phase and frequency word in a four-entry array indexed by the branch that
// travels with the sample. The phase selects sine and cosine from a quarter-wave table, and the sample is
// multiplied by cos - j sin and rounded back to 12 bits, four stages after capture.
// New frequency words for all four branches load together when branch 0 enters, so they take effect on
// one tuner sample.
module nco_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cap_valid,
  input  logic [1:0]  cap_branch,
  input  logic [9:0]  cap_i,
  input  logic [9:0]  cap_q,
  input  logic        restart,
  input  logic [23:0] freq_init0,
  input  logic [23:0] freq_init1,
  input  logic [23:0] freq_init2,
  input  logic [23:0] freq_init3,
  input  logic        upd_freq_valid,
  input  logic [23:0] upd_freq0,
  input  logic [23:0] upd_freq1,
  input  logic [23:0] upd_freq2,
  input  logic [23:0] upd_freq3,
  output logic        upd_freq_taken,
  output logic        nco_valid,
  output logic [1:0]  nco_branch,
  output logic [11:0] nco_i,
  output logic [11:0] nco_q,
  output logic [23:0] freq_now0,
  output logic [23:0] freq_now1,
  output logic [23:0] freq_now2,
  output logic [23:0] freq_now3
);

  logic [23:0] phase [4];
  logic [23:0] freq [4];
  logic        started;

  logic        take;
  logic        load;
  logic [23:0] phase_now;
  logic [23:0] freq_step;
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  offset_mirror;

  logic              index_valid;
  logic [1:0]        index_branch;
  logic signed [9:0] index_i;
  logic signed [9:0] index_q;
  logic [8:0]        sin_addr;
  logic [8:0]        cos_addr;
  logic              sin_negate;
  logic              cos_negate;

  logic [10:0]        sin_magnitude;
  logic [10:0]        cos_magnitude;
  logic               trig_valid;
  logic [1:0]         trig_branch;
  logic signed [9:0]  trig_i;
  logic signed [9:0]  trig_q;
  logic signed [11:0] sin_value;
  logic signed [11:0] cos_value;

  logic               product_valid;
  logic [1:0]         product_branch;
  logic signed [21:0] product_ic;
  logic signed [21:0] product_qs;
  logic signed [21:0] product_qc;
  logic signed [21:0] product_is;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;

  // Round start and loop update load
  assign take = cap_valid & (started | (cap_branch == 2'd0));
  assign load = take & (cap_branch == 2'd0) & upd_freq_valid;
  assign upd_freq_taken = load;

  // Branch 0 steps with its new word already, like the other three later in the round
  assign phase_now = phase[cap_branch];
  assign freq_step = load ? upd_freq0 : freq[cap_branch];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        phase[b] <= '0;
        freq[b] <= '0;
      end
    end else if (restart) begin
      started <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        phase[b] <= '0;
      end
      freq[0] <= freq_init0;
      freq[1] <= freq_init1;
      freq[2] <= freq_init2;
      freq[3] <= freq_init3;
    end else begin
      if (take) begin
        started <= 1'b1;
        phase[cap_branch] <= phase_now + freq_step;
      end
      if (load) begin
        freq[0] <= upd_freq0;
        freq[1] <= upd_freq1;
        freq[2] <= upd_freq2;
        freq[3] <= upd_freq3;
      end
    end
  end

  // Table addresses from the phase before the step
  assign quadrant = phase_now[23:22];
  assign offset = phase_now[21:14];
  assign offset_mirror = 9'd256 - {1'b0, offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      index_branch <= '0;
      index_i <= '0;
      index_q <= '0;
      sin_addr <= '0;
      cos_addr <= '0;
      sin_negate <= 1'b0;
      cos_negate <= 1'b0;
    end else begin
      index_valid <= take & !restart;
      index_branch <= cap_branch;
      index_i <= cap_i;
      index_q <= cap_q;
      sin_addr <= quadrant[0] ? offset_mirror : {1'b0, offset};
      cos_addr <= quadrant[0] ? {1'b0, offset} : offset_mirror;
      sin_negate <= quadrant[1];
      cos_negate <= quadrant[1] ^ quadrant[0];
    end
  end

  // Sine and cosine lookup
  nco_sine_table u_sin_table (
    .addr  (sin_addr),
    .value (sin_magnitude)
  );

  nco_sine_table u_cos_table (
    .addr  (cos_addr),
    .value (cos_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
      trig_branch <= '0;
      trig_i <= '0;
      trig_q <= '0;
      sin_value <= '0;
      cos_value <= '0;
    end else begin
      trig_valid <= index_valid & !restart;
      trig_branch <= index_branch;
      trig_i <= index_i;
      trig_q <= index_q;
      sin_value <= sin_negate ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
      cos_value <= cos_negate ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
    end
  end

  // Four partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_branch <= '0;
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else begin
      product_valid <= trig_valid & !restart;
      product_branch <= trig_branch;
      product_ic <= trig_i * cos_value;
      product_qs <= trig_q * sin_value;
      product_qc <= trig_q * cos_value;
      product_is <= trig_i * sin_value;
    end
  end

  // Sum and round to 12 bits
  assign sum_i = product_ic + product_qs + 23'sd512;
  assign sum_q = product_qc - product_is + 23'sd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid <= 1'b0;
      nco_branch <= '0;
      nco_i <= '0;
      nco_q <= '0;
    end else begin
      nco_valid <= product_valid & !restart;
      nco_branch <= product_branch;
      nco_i <= sum_i[21:10];
      nco_q <= sum_q[21:10];
    end
  end

  assign freq_now0 = freq[0];
  assign freq_now1 = freq[1];
  assign freq_now2 = freq[2];
  assign freq_now3 = freq[3];

endmodule
