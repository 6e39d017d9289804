// Hunza-DIV: pre-FFT alignment and maximum-ratio combining front of a four-tuner diversity demodulator.
// The clk_adc front derotates and resamples each branch and writes it into its elastic buffer. The clk_dsp core
// reads the four buffers in lockstep, drives the FFT port, feeds the guard-interval correlators and the loop
// controller, and combines the FFT outputs carrier by carrier. Registers sit on hclk, and configuration and
// status cross by held data with toggle and acknowledge.
module hunza_div #(
  parameter int MRC_LANES = 1
) (
  input  logic        clk_adc,
  input  logic        adc_rst_n,
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_clk,

  input  logic        tun_strobe,
  input  logic [9:0]  tun0_i,
  input  logic [9:0]  tun0_q,
  input  logic [9:0]  tun1_i,
  input  logic [9:0]  tun1_q,
  input  logic [9:0]  tun2_i,
  input  logic [9:0]  tun2_q,
  input  logic [9:0]  tun3_i,
  input  logic [9:0]  tun3_q,

  output logic        fft_valid,
  output logic        fft_start,
  output logic [6:0]  fft_tag,
  output logic [11:0] fft_b0_i,
  output logic [11:0] fft_b0_q,
  output logic [11:0] fft_b1_i,
  output logic [11:0] fft_b1_q,
  output logic [11:0] fft_b2_i,
  output logic [11:0] fft_b2_q,
  output logic [11:0] fft_b3_i,
  output logic [11:0] fft_b3_q,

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

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_cap_adc,
  input  logic        test_cap_dsp,
  input  logic        test_cap_hclk,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);


  assign scan_out = 16'h0000;

  // clock roots
  logic adc_root;
  logic adc_clk;
  logic adc_running;
  logic adc_wake;
  logic adc_stay_on;
  logic strobe_seen;
  logic dsp_root;
  logic dsp_clk;
  logic dsp_running;
  logic dsp_wake;
  logic dsp_stay_on;
  logic hclk_root;
  logic adc_rst_sync_n;
  logic dsp_rst_sync_n;
  logic hclk_rst_n;
  logic adc_cfg_busy;
  logic dsp_cfg_busy;
  logic front_writing;

  clock_control #(
    .HAS_GATE    (1'b1),
    .ASYNC_WAKES (1),
    .SYNC_WAKES  (1),
    .DIRECT_WAKE (1'b1)
  ) u_clk_adc (
    .clk_func       (clk_adc),
    .clk_test       (test_clk),
    .rst_n          (adc_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_cap       (test_cap_adc),
    .stay_on        (adc_stay_on),
    .wake_async     (adc_cfg_busy),
    .wake_sync      (tun_strobe),
    .clk_root       (adc_root),
    .clk_gated      (adc_clk),
    .clk_running    (adc_running),
    .wake           (adc_wake),
    .wake_sync_seen (strobe_seen)
  );

  clock_control #(
    .HAS_GATE    (1'b1),
    .ASYNC_WAKES (2),
    .SYNC_WAKES  (4)
  ) u_clk_dsp (
    .clk_func       (clk_dsp),
    .clk_test       (test_clk),
    .rst_n          (dsp_rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_cap       (test_cap_dsp),
    .stay_on        (dsp_stay_on),
    .wake_async     ({dsp_cfg_busy, front_writing}),
    .wake_sync      ({mrc_in3_valid, mrc_in2_valid, mrc_in1_valid, mrc_in0_valid}),
    .clk_root       (dsp_root),
    .clk_gated      (dsp_clk),
    .clk_running    (dsp_running),
    .wake           (dsp_wake),
    .wake_sync_seen ()
  );

  clock_control #(
    .HAS_GATE    (1'b0),
    .ASYNC_WAKES (1),
    .SYNC_WAKES  (1)
  ) u_clk_hclk (
    .clk_func       (hclk),
    .clk_test       (test_clk),
    .rst_n          (hclk_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_cap       (test_cap_hclk),
    .stay_on        (1'b1),
    .wake_async     (1'b0),
    .wake_sync      (1'b0),
    .clk_root       (hclk_root),
    .clk_gated      (),
    .clk_running    (),
    .wake           (),
    .wake_sync_seen ()
  );

  // resets
  logic buffer_rst_n;
  logic adc_restart;
  logic buffer_wrst_n;
  logic buffer_rrst_n;

  reset_sync u_rst_adc (
    .clk       (adc_root),
    .rst_in_n  (adc_rst_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_sync_n)
  );

  reset_sync u_rst_dsp (
    .clk       (dsp_root),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_sync_n)
  );

  reset_sync u_rst_hclk (
    .clk       (hclk_root),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hclk_rst_n)
  );

  // A reset of either domain, or a restart of the front, resets both buffer ends, each end released on its own
  // clock. Restarting only one end would move a pointer by many Gray bits under the other end's synchronizer.
  // The restart term is masked in test mode, where the synchronizers pass resets straight through and the
  // restart register shifts with the scan chains.
  assign buffer_rst_n = adc_rst_n & dsp_rst_n & (test_mode | !adc_restart);

  reset_sync u_rst_buffer_write (
    .clk       (adc_root),
    .rst_in_n  (buffer_rst_n),
    .test_mode (test_mode),
    .rst_out_n (buffer_wrst_n)
  );

  reset_sync u_rst_buffer_read (
    .clk       (dsp_root),
    .rst_in_n  (buffer_rst_n),
    .test_mode (test_mode),
    .rst_out_n (buffer_rrst_n)
  );

  // Link resets of the held-bank crossings, asserted only while both domains of a crossing are in reset.
  // A reset of one domain alone then leaves every toggle, acknowledge and held bank as it was, and neither
  // side can take it for a transfer. The update link also takes the front restart, as the buffers do.
  logic adc_link_rst;
  logic dsp_link_rst;
  logic update_link_rst;
  logic hclk_adc_link_rst_n;
  logic adc_hclk_link_rst_n;
  logic hclk_dsp_link_rst_n;
  logic dsp_hclk_link_rst_n;
  logic update_wrst_n;
  logic update_rrst_n;

  assign adc_link_rst    = hresetn | adc_rst_n;
  assign dsp_link_rst    = hresetn | dsp_rst_n;
  assign update_link_rst = (adc_rst_n | dsp_rst_n) & (test_mode | !adc_restart);

  reset_sync u_rst_link_adc_hclk (
    .clk       (hclk_root),
    .rst_in_n  (adc_link_rst),
    .test_mode (test_mode),
    .rst_out_n (hclk_adc_link_rst_n)
  );

  reset_sync u_rst_link_adc (
    .clk       (adc_root),
    .rst_in_n  (adc_link_rst),
    .test_mode (test_mode),
    .rst_out_n (adc_hclk_link_rst_n)
  );

  reset_sync u_rst_link_dsp_hclk (
    .clk       (hclk_root),
    .rst_in_n  (dsp_link_rst),
    .test_mode (test_mode),
    .rst_out_n (hclk_dsp_link_rst_n)
  );

  reset_sync u_rst_link_dsp (
    .clk       (dsp_root),
    .rst_in_n  (dsp_link_rst),
    .test_mode (test_mode),
    .rst_out_n (dsp_hclk_link_rst_n)
  );

  reset_sync u_rst_update_write (
    .clk       (adc_root),
    .rst_in_n  (update_link_rst),
    .test_mode (test_mode),
    .rst_out_n (update_wrst_n)
  );

  reset_sync u_rst_update_read (
    .clk       (dsp_root),
    .rst_in_n  (update_link_rst),
    .test_mode (test_mode),
    .rst_out_n (update_rrst_n)
  );

  // configuration crossings
  localparam logic [159:0] CFG_RESET = {16'h0000, 96'h0, 3'b000, 13'd64, 16'h4321, 6'b000000, 10'h000};

  logic [164:0] cfg_bank;
  logic         cfg_write;
  logic         adc_cfg_req;
  logic         adc_cfg_ack;
  logic         adc_cfg_reload;
  logic [159:0] adc_cfg_held;
  logic         dsp_cfg_req;
  logic         dsp_cfg_ack;
  logic         dsp_cfg_reload;
  logic [164:0] dsp_cfg_held;
  logic [159:0] adc_cfg;
  logic         adc_cfg_load;
  logic [164:0] dsp_cfg;
  logic         dsp_cfg_load;
  logic         dsp_cfg_primed;

  config_tx #(
    .WIDTH       (160),
    .RESET_VALUE (CFG_RESET)
  ) u_cfg_tx_adc (
    .clk           (hclk_root),
    .rst_n         (hclk_rst_n),
    .link_rst_n    (hclk_adc_link_rst_n),
    .bank_in       (cfg_bank[159:0]),
    .write         (cfg_write),
    .reload_toggle (adc_cfg_reload),
    .ack_toggle (adc_cfg_ack),
    .req_toggle (adc_cfg_req),
    .bank       (adc_cfg_held),
    .busy       (adc_cfg_busy)
  );

  config_tx #(
    .WIDTH       (165),
    .RESET_VALUE ({1'b0, 4'hF, CFG_RESET})
  ) u_cfg_tx_dsp (
    .clk           (hclk_root),
    .rst_n         (hclk_rst_n),
    .link_rst_n    (hclk_dsp_link_rst_n),
    .bank_in       (cfg_bank),
    .write         (cfg_write),
    .reload_toggle (dsp_cfg_reload),
    .ack_toggle (dsp_cfg_ack),
    .req_toggle (dsp_cfg_req),
    .bank       (dsp_cfg_held),
    .busy       (dsp_cfg_busy)
  );

  config_rx #(
    .WIDTH (160)
  ) u_cfg_rx_adc (
    .clk           (adc_clk),
    .rst_n         (adc_rst_sync_n),
    .link_rst_n    (adc_hclk_link_rst_n),
    .req_toggle    (adc_cfg_req),
    .bank_in       (adc_cfg_held),
    .reload_toggle (adc_cfg_reload),
    .ack_toggle (adc_cfg_ack),
    .cfg_bank   (adc_cfg),
    .cfg_load   (adc_cfg_load),
    .primed     ()
  );

  config_rx #(
    .WIDTH       (165),
    .RESET_VALUE ({1'b0, 4'hF, 160'h0})
  ) u_cfg_rx_dsp (
    .clk           (dsp_clk),
    .rst_n         (dsp_rst_sync_n),
    .link_rst_n    (dsp_hclk_link_rst_n),
    .req_toggle    (dsp_cfg_req),
    .bank_in       (dsp_cfg_held),
    .reload_toggle (dsp_cfg_reload),
    .ack_toggle (dsp_cfg_ack),
    .cfg_bank   (dsp_cfg),
    .cfg_load   (dsp_cfg_load),
    .primed     (dsp_cfg_primed)
  );

  // clk_adc configuration fields
  logic        adc_run;
  logic        adc_std;
  logic [1:0]  adc_fft_mode;
  logic [1:0]  adc_guard;
  logic        adc_idle_en;
  logic [23:0] adc_freq_init0;
  logic [23:0] adc_freq_init1;
  logic [23:0] adc_freq_init2;
  logic [23:0] adc_freq_init3;

  assign adc_run        = adc_cfg[0];
  assign adc_std        = adc_cfg[1];
  assign adc_fft_mode   = adc_cfg[3:2];
  assign adc_guard      = adc_cfg[5:4];
  assign adc_idle_en    = adc_cfg[8];
  assign adc_freq_init0 = adc_cfg[71:48];
  assign adc_freq_init1 = adc_cfg[95:72];
  assign adc_freq_init2 = adc_cfg[119:96];
  assign adc_freq_init3 = adc_cfg[143:120];

  // clk_dsp configuration fields
  logic        dsp_std;
  logic [1:0]  dsp_fft_mode;
  logic [1:0]  dsp_guard;
  logic        dsp_freq_loop_en;
  logic        dsp_time_loop_en;
  logic        dsp_idle_en;
  logic        dsp_align_en;
  logic [3:0]  dsp_kp_f;
  logic [3:0]  dsp_ki_f;
  logic [3:0]  dsp_kp_t;
  logic [3:0]  dsp_ki_t;
  logic [12:0] dsp_threshold;
  logic [23:0] dsp_freq_init0;
  logic [23:0] dsp_freq_init1;
  logic [23:0] dsp_freq_init2;
  logic [23:0] dsp_freq_init3;
  logic [3:0]  dsp_branch_enable;
  logic        dsp_drop_faded;

  assign dsp_std          = dsp_cfg[1];
  assign dsp_fft_mode     = dsp_cfg[3:2];
  assign dsp_guard        = dsp_cfg[5:4];
  assign dsp_freq_loop_en = dsp_cfg[6];
  assign dsp_time_loop_en = dsp_cfg[7];
  assign dsp_idle_en      = dsp_cfg[8];
  assign dsp_align_en     = dsp_cfg[9];
  assign dsp_kp_f         = dsp_cfg[19:16];
  assign dsp_ki_f         = dsp_cfg[23:20];
  assign dsp_kp_t         = dsp_cfg[27:24];
  assign dsp_ki_t         = dsp_cfg[31:28];
  assign dsp_threshold    = dsp_cfg[44:32];
  assign dsp_freq_init0   = dsp_cfg[71:48];
  assign dsp_freq_init1   = dsp_cfg[95:72];
  assign dsp_freq_init2   = dsp_cfg[119:96];
  assign dsp_freq_init3   = dsp_cfg[143:120];
  assign dsp_branch_enable = dsp_cfg[163:160];
  assign dsp_drop_faded    = dsp_cfg[164];

  // Symbol lengths are registered, and the restart pulse is delayed with them so that every unit restarts
  // on the new lengths
  logic [13:0] adc_n_len;
  logic [11:0] adc_ng_len;
  logic [14:0] adc_l_len;
  logic [5:0]  adc_frame_key;
  logic [13:0] dsp_n_len;
  logic [11:0] dsp_ng_len;
  logic [14:0] dsp_l_len;
  logic [5:0]  dsp_frame_key;
  logic        dsp_restart;

  always_ff @(posedge adc_clk or negedge adc_rst_sync_n) begin
    if (!adc_rst_sync_n) begin
      adc_n_len     <= 14'd2048;
      adc_ng_len    <= 12'd64;
      adc_l_len     <= 15'd2112;
      adc_frame_key <= '0;
      adc_restart   <= 1'b0;
    end else begin
      adc_n_len   <= symbol_length(adc_fft_mode);
      adc_ng_len  <= guard_length(adc_fft_mode, adc_guard);
      adc_l_len   <= {1'b0, symbol_length(adc_fft_mode)} + {3'b000, guard_length(adc_fft_mode, adc_guard)};
      adc_restart <= adc_cfg_load && (adc_cfg[5:0] != adc_frame_key);
      if (adc_cfg_load)
        adc_frame_key <= adc_cfg[5:0];
    end
  end

  always_ff @(posedge dsp_clk or negedge dsp_rst_sync_n) begin
    if (!dsp_rst_sync_n) begin
      dsp_n_len     <= 14'd2048;
      dsp_ng_len    <= 12'd64;
      dsp_l_len     <= 15'd2112;
      dsp_frame_key <= '0;
      dsp_restart   <= 1'b0;
    end else begin
      dsp_n_len   <= symbol_length(dsp_fft_mode);
      dsp_ng_len  <= guard_length(dsp_fft_mode, dsp_guard);
      dsp_l_len   <= {1'b0, symbol_length(dsp_fft_mode)} + {3'b000, guard_length(dsp_fft_mode, dsp_guard)};
      dsp_restart <= dsp_cfg_load && (dsp_cfg[5:0] != dsp_frame_key);
      if (dsp_cfg_load)
        dsp_frame_key <= dsp_cfg[5:0];
    end
  end

  // FFT_MODE 3 is taken as 8K
  function automatic logic [13:0] symbol_length(input logic [1:0] fft_mode);
    case (fft_mode)
      2'd0:    return 14'd2048;
      2'd1:    return 14'd4096;
      default: return 14'd8192;
    endcase
  endfunction

  function automatic logic [11:0] guard_length(input logic [1:0] fft_mode, input logic [1:0] guard);
    logic [2:0] size_shift;
    size_shift = (fft_mode == 2'd3) ? 3'd2 : {1'b0, fft_mode};
    return 12'd64 << (size_shift + {1'b0, guard});
  endfunction

  // front
  logic        cap_valid;
  logic [1:0]  cap_branch;
  logic [9:0]  cap_i;
  logic [9:0]  cap_q;
  logic        cap_active;
  logic        nco_valid;
  logic [1:0]  nco_branch;
  logic [11:0] nco_i;
  logic [11:0] nco_q;
  logic [23:0] freq_now0;
  logic [23:0] freq_now1;
  logic [23:0] freq_now2;
  logic [23:0] freq_now3;
  logic        rs_valid;
  logic [1:0]  rs_branch;
  logic [11:0] rs_i;
  logic [11:0] rs_q;
  logic        rs_mark;
  logic [6:0]  rs_tag;
  logic [6:0]  tag0;
  logic        start_arm;
  logic [6:0]  start_tag;

  logic         upd_req;
  logic         upd_ack;
  logic [255:0] upd_bank;
  logic         upd_freq_valid;
  logic [23:0]  upd_freq0;
  logic [23:0]  upd_freq1;
  logic [23:0]  upd_freq2;
  logic [23:0]  upd_freq3;
  logic         upd_freq_taken;
  logic         upd_time_valid;
  logic [25:0]  upd_step_adj0;
  logic [25:0]  upd_step_adj1;
  logic [25:0]  upd_step_adj2;
  logic [25:0]  upd_step_adj3;
  logic [13:0]  upd_slip0;
  logic [13:0]  upd_slip1;
  logic [13:0]  upd_slip2;
  logic [13:0]  upd_slip3;
  logic         upd_time_taken;

  tuner_capture u_capture (
    .clk         (adc_clk),
    .rst_n       (adc_rst_sync_n),
    .tun_strobe  (tun_strobe),
    .strobe_seen (strobe_seen),
    .tun0_i      (tun0_i),
    .tun0_q      (tun0_q),
    .tun1_i      (tun1_i),
    .tun1_q      (tun1_q),
    .tun2_i      (tun2_i),
    .tun2_q      (tun2_q),
    .tun3_i      (tun3_i),
    .tun3_q      (tun3_q),
    .cap_valid   (cap_valid),
    .cap_branch  (cap_branch),
    .cap_i       (cap_i),
    .cap_q       (cap_q),
    .cap_active  (cap_active)
  );

  nco_derotator u_nco (
    .clk            (adc_clk),
    .rst_n          (adc_rst_sync_n),
    .cap_valid      (cap_valid),
    .cap_branch     (cap_branch),
    .cap_i          (cap_i),
    .cap_q          (cap_q),
    .restart        (adc_restart),
    .freq_init0     (adc_freq_init0),
    .freq_init1     (adc_freq_init1),
    .freq_init2     (adc_freq_init2),
    .freq_init3     (adc_freq_init3),
    .upd_freq_valid (upd_freq_valid),
    .upd_freq0      (upd_freq0),
    .upd_freq1      (upd_freq1),
    .upd_freq2      (upd_freq2),
    .upd_freq3      (upd_freq3),
    .upd_freq_taken (upd_freq_taken),
    .nco_valid      (nco_valid),
    .nco_branch     (nco_branch),
    .nco_i          (nco_i),
    .nco_q          (nco_q),
    .freq_now0      (freq_now0),
    .freq_now1      (freq_now1),
    .freq_now2      (freq_now2),
    .freq_now3      (freq_now3)
  );

  farrow_resampler u_farrow (
    .clk            (adc_clk),
    .rst_n          (adc_rst_sync_n),
    .nco_valid      (nco_valid),
    .nco_branch     (nco_branch),
    .nco_i          (nco_i),
    .nco_q          (nco_q),
    .restart        (adc_restart),
    .isdbt          (adc_std),
    .n_len          (adc_n_len),
    .ng_len         (adc_ng_len),
    .l_len          (adc_l_len),
    .upd_time_valid (upd_time_valid),
    .upd_step_adj0  (upd_step_adj0),
    .upd_step_adj1  (upd_step_adj1),
    .upd_step_adj2  (upd_step_adj2),
    .upd_step_adj3  (upd_step_adj3),
    .upd_slip0      (upd_slip0),
    .upd_slip1      (upd_slip1),
    .upd_slip2      (upd_slip2),
    .upd_slip3      (upd_slip3),
    .upd_time_taken (upd_time_taken),
    .rs_valid       (rs_valid),
    .rs_branch      (rs_branch),
    .rs_i           (rs_i),
    .rs_q           (rs_q),
    .rs_mark        (rs_mark),
    .rs_tag         (rs_tag),
    .tag0           (tag0)
  );

  front_start u_start (
    .clk       (adc_clk),
    .rst_n     (buffer_wrst_n),
    .restart   (adc_restart),
    .tag0      (tag0),
    .start_arm (start_arm),
    .start_tag (start_tag)
  );

  // The front's side clears with clk_adc or with the link, and the link alone holds the toggles
  loop_update_rx u_upd_rx (
    .clk            (adc_clk),
    .rst_n          (adc_rst_sync_n & update_wrst_n),
    .link_rst_n     (update_wrst_n),
    .req_toggle     (upd_req),
    .bank           (upd_bank),
    .ack_toggle     (upd_ack),
    .upd_freq_valid (upd_freq_valid),
    .upd_freq0      (upd_freq0),
    .upd_freq1      (upd_freq1),
    .upd_freq2      (upd_freq2),
    .upd_freq3      (upd_freq3),
    .upd_time_valid (upd_time_valid),
    .upd_step_adj0  (upd_step_adj0),
    .upd_step_adj1  (upd_step_adj1),
    .upd_step_adj2  (upd_step_adj2),
    .upd_step_adj3  (upd_step_adj3),
    .upd_slip0      (upd_slip0),
    .upd_slip1      (upd_slip1),
    .upd_slip2      (upd_slip2),
    .upd_slip3      (upd_slip3),
    .upd_freq_taken (upd_freq_taken),
    .upd_time_taken (upd_time_taken)
  );

`ifndef SYNTHESIS
  // Loop update budget: with the tuners streaming, both front stages load an update within 9 clk_adc cycles of
  // the clk_dsp edge that wrote it. The toggle leaves one clk_dsp cycle after that write, and the first clk_adc
  // edge that sees it comes less than one clk_adc period later, so one edge is added to the count.
  // After a reset or restart of the front the resampler holds no sample until the NCO's first one reaches it,
  // four edges later. A resampler load on the very sample that the NCO loaded on is judged by the NCO's count.
  logic       update_done_toggle;
  logic       update_freq_done;
  logic       update_time_done;
  logic       update_clean;
  logic       update_same_sample;
  logic [3:0] update_nco_age;
  int         update_edges;
  int         update_freq_edges;
  int         update_time_edges;
  int         strobe_gap = 1000;
  logic       update_monitor_rst_n;

  assign update_monitor_rst_n = adc_rst_sync_n & update_wrst_n;

  // Tuner strobe gap at the port, kept through every reset of the front
  always_ff @(posedge adc_clk) begin
    strobe_gap <= tun_strobe ? 0 : (strobe_gap < 1000 ? strobe_gap + 1 : strobe_gap);
  end

  always_ff @(posedge adc_clk or negedge update_monitor_rst_n) begin
    if (!update_monitor_rst_n) begin
      update_done_toggle <= upd_req;
      update_freq_done <= 1'b0;
      update_time_done <= 1'b0;
      update_clean <= 1'b0;
      update_same_sample <= 1'b0;
      update_nco_age <= '0;
      update_edges <= 0;
      update_freq_edges <= 0;
      update_time_edges <= 0;
    end else begin
      // NCO loads still in its pipeline, one bit per edge
      update_nco_age <= adc_restart ? '0 : {update_nco_age[2:0], upd_freq_taken};

      if (upd_req != update_done_toggle) begin
        if (update_edges == 0) begin
          update_clean <= 1'b1;
        end
        if (strobe_gap > 3 || adc_restart) begin
          update_clean <= 1'b0;
        end
        update_edges <= update_edges + 1;
        if (upd_freq_taken) begin
          update_freq_done <= 1'b1;
          update_freq_edges <= update_edges + 2;
        end
        if (upd_time_taken) begin
          update_time_done <= 1'b1;
          update_time_edges <= update_edges + 2;
          update_same_sample <= update_nco_age[3];
        end
        if ((update_freq_done || upd_freq_taken) && (update_time_done || upd_time_taken)) begin
          update_done_toggle <= upd_req;
          update_freq_done <= 1'b0;
          update_time_done <= 1'b0;
          update_edges <= 0;
          assert (!update_clean || (update_freq_done ? update_freq_edges : update_edges + 2) <= 9)
            else $error("loop update loaded by the NCO %0d clk_adc edges after its write",
                        update_freq_done ? update_freq_edges : update_edges + 2);
          assert (!update_clean || (update_time_done ? update_same_sample : update_nco_age[3]) ||
                  (update_time_done ? update_time_edges : update_edges + 2) <= 9)
            else $error("loop update loaded by the resampler %0d clk_adc edges after its write",
                        update_time_done ? update_time_edges : update_edges + 2);
        end
      end
    end
  end
`endif

  // elastic buffers
  logic [31:0] rs_word;
  logic [3:0]  eb_write;
  logic [3:0]  eb_overflow;
  logic [3:0]  eb_overflow_sticky;
  logic [3:0]  eb_writing;
  logic [9:0]  wr_ptr_sync0;
  logic [9:0]  wr_ptr_sync1;
  logic [9:0]  wr_ptr_sync2;
  logic [9:0]  wr_ptr_sync3;
  logic [31:0] rd_word0;
  logic [31:0] rd_word1;
  logic [31:0] rd_word2;
  logic [31:0] rd_word3;
  logic        rd_en0;
  logic        rd_en1;
  logic        rd_en2;
  logic        rd_en3;
  logic [8:0]  rd_addr0;
  logic [8:0]  rd_addr1;
  logic [8:0]  rd_addr2;
  logic [8:0]  rd_addr3;
  logic [9:0]  rd_common_gray;

  assign rs_word = {rs_tag, rs_mark, rs_q, rs_i};

  // With RUN low the front writes nothing
  for (genvar b = 0; b < 4; b++) begin : g_write
    assign eb_write[b] = rs_valid && adc_run && (rs_branch == b);
  end

  elastic_buffer u_eb0 (
    .wclk            (adc_clk),
    .wrst_n          (buffer_wrst_n),
    .w_valid         (eb_write[0]),
    .w_word          (rs_word),
    .w_mark          (rs_mark),
    .w_tag           (rs_tag),
    .start_arm       (start_arm),
    .start_tag       (start_tag),
    .rd_common_gray  (rd_common_gray),
    .overflow        (eb_overflow[0]),
    .overflow_sticky (eb_overflow_sticky[0]),
    .writing         (eb_writing[0]),
    .wr_ptr_gray     (),
    .rclk            (dsp_clk),
    .rrst_n          (buffer_rrst_n),
    .rd_en           (rd_en0),
    .rd_addr         (rd_addr0),
    .rd_word         (rd_word0),
    .wr_ptr_sync     (wr_ptr_sync0)
  );

  elastic_buffer u_eb1 (
    .wclk            (adc_clk),
    .wrst_n          (buffer_wrst_n),
    .w_valid         (eb_write[1]),
    .w_word          (rs_word),
    .w_mark          (rs_mark),
    .w_tag           (rs_tag),
    .start_arm       (start_arm),
    .start_tag       (start_tag),
    .rd_common_gray  (rd_common_gray),
    .overflow        (eb_overflow[1]),
    .overflow_sticky (eb_overflow_sticky[1]),
    .writing         (eb_writing[1]),
    .wr_ptr_gray     (),
    .rclk            (dsp_clk),
    .rrst_n          (buffer_rrst_n),
    .rd_en           (rd_en1),
    .rd_addr         (rd_addr1),
    .rd_word         (rd_word1),
    .wr_ptr_sync     (wr_ptr_sync1)
  );

  elastic_buffer u_eb2 (
    .wclk            (adc_clk),
    .wrst_n          (buffer_wrst_n),
    .w_valid         (eb_write[2]),
    .w_word          (rs_word),
    .w_mark          (rs_mark),
    .w_tag           (rs_tag),
    .start_arm       (start_arm),
    .start_tag       (start_tag),
    .rd_common_gray  (rd_common_gray),
    .overflow        (eb_overflow[2]),
    .overflow_sticky (eb_overflow_sticky[2]),
    .writing         (eb_writing[2]),
    .wr_ptr_gray     (),
    .rclk            (dsp_clk),
    .rrst_n          (buffer_rrst_n),
    .rd_en           (rd_en2),
    .rd_addr         (rd_addr2),
    .rd_word         (rd_word2),
    .wr_ptr_sync     (wr_ptr_sync2)
  );

  elastic_buffer u_eb3 (
    .wclk            (adc_clk),
    .wrst_n          (buffer_wrst_n),
    .w_valid         (eb_write[3]),
    .w_word          (rs_word),
    .w_mark          (rs_mark),
    .w_tag           (rs_tag),
    .start_arm       (start_arm),
    .start_tag       (start_tag),
    .rd_common_gray  (rd_common_gray),
    .overflow        (eb_overflow[3]),
    .overflow_sticky (eb_overflow_sticky[3]),
    .writing         (eb_writing[3]),
    .wr_ptr_gray     (),
    .rclk            (dsp_clk),
    .rrst_n          (buffer_rrst_n),
    .rd_en           (rd_en3),
    .rd_addr         (rd_addr3),
    .rd_word         (rd_word3),
    .wr_ptr_sync     (wr_ptr_sync3)
  );

  // core
  logic        buffer_restart;
  logic        read_released;
  logic        slot_valid;
  logic [11:0] slot_i0;
  logic [11:0] slot_q0;
  logic [11:0] slot_i1;
  logic [11:0] slot_q1;
  logic [11:0] slot_i2;
  logic [11:0] slot_q2;
  logic [11:0] slot_i3;
  logic [11:0] slot_q3;
  logic [13:0] slot_pos;
  logic        slot_restart;
  logic [6:0]  ref_tag;
  logic        buffers_empty;
  logic [8:0]  offset0;
  logic [8:0]  offset1;
  logic [8:0]  offset2;
  logic [8:0]  offset3;

  // The read end restarts on its own release, which also follows every restart of the front
  always_ff @(posedge dsp_clk or negedge buffer_rrst_n) begin
    if (!buffer_rrst_n)
      read_released <= 1'b0;
    else
      read_released <= 1'b1;
  end

  assign buffer_restart = !read_released;

  window_aligner u_aligner (
    .clk            (dsp_clk),
    .rst_n          (dsp_rst_sync_n),
    .wr_ptr_sync0   (wr_ptr_sync0),
    .wr_ptr_sync1   (wr_ptr_sync1),
    .wr_ptr_sync2   (wr_ptr_sync2),
    .wr_ptr_sync3   (wr_ptr_sync3),
    .rd_word0       (rd_word0),
    .rd_word1       (rd_word1),
    .rd_word2       (rd_word2),
    .rd_word3       (rd_word3),
    .rd_en0         (rd_en0),
    .rd_en1         (rd_en1),
    .rd_en2         (rd_en2),
    .rd_en3         (rd_en3),
    .rd_addr0       (rd_addr0),
    .rd_addr1       (rd_addr1),
    .rd_addr2       (rd_addr2),
    .rd_addr3       (rd_addr3),
    .rd_common_gray (rd_common_gray),
    .offset0        (offset0),
    .offset1        (offset1),
    .offset2        (offset2),
    .offset3        (offset3),
    .align_en       (dsp_align_en),
    .n_len          (dsp_n_len),
    .ng_len         (dsp_ng_len),
    .l_len          (dsp_l_len),
    .buffer_restart (buffer_restart),
    .fft_valid      (fft_valid),
    .fft_start      (fft_start),
    .fft_tag        (fft_tag),
    .fft_b0_i       (fft_b0_i),
    .fft_b0_q       (fft_b0_q),
    .fft_b1_i       (fft_b1_i),
    .fft_b1_q       (fft_b1_q),
    .fft_b2_i       (fft_b2_i),
    .fft_b2_q       (fft_b2_q),
    .fft_b3_i       (fft_b3_i),
    .fft_b3_q       (fft_b3_q),
    .slot_valid     (slot_valid),
    .slot_i0        (slot_i0),
    .slot_q0        (slot_q0),
    .slot_i1        (slot_i1),
    .slot_q1        (slot_q1),
    .slot_i2        (slot_i2),
    .slot_q2        (slot_q2),
    .slot_i3        (slot_i3),
    .slot_q3        (slot_q3),
    .slot_pos       (slot_pos),
    .slot_restart   (slot_restart),
    .ref_tag        (ref_tag),
    .buffers_empty  (buffers_empty)
  );

  logic        res_valid;
  logic [13:0] res_pos0;
  logic [13:0] res_pos1;
  logic [13:0] res_pos2;
  logic [13:0] res_pos3;
  logic [12:0] res_m0;
  logic [12:0] res_m1;
  logic [12:0] res_m2;
  logic [12:0] res_m3;
  logic [12:0] res_re0;
  logic [12:0] res_re1;
  logic [12:0] res_re2;
  logic [12:0] res_re3;
  logic [12:0] res_im0;
  logic [12:0] res_im1;
  logic [12:0] res_im2;
  logic [12:0] res_im3;
  logic [13:0] res_pos_sum;

  gi_correlator u_corr (
    .clk          (dsp_clk),
    .rst_n        (dsp_rst_sync_n),
    .slot_valid   (slot_valid),
    .slot_i0      (slot_i0),
    .slot_q0      (slot_q0),
    .slot_i1      (slot_i1),
    .slot_q1      (slot_q1),
    .slot_i2      (slot_i2),
    .slot_q2      (slot_q2),
    .slot_i3      (slot_i3),
    .slot_q3      (slot_q3),
    .slot_pos     (slot_pos),
    .slot_restart (slot_restart),
    .cfg_restart  (dsp_restart),
    .n_len        (dsp_n_len),
    .ng_len       (dsp_ng_len),
    .l_len        (dsp_l_len),
    .res_valid    (res_valid),
    .res_pos0     (res_pos0),
    .res_pos1     (res_pos1),
    .res_pos2     (res_pos2),
    .res_pos3     (res_pos3),
    .res_m0       (res_m0),
    .res_m1       (res_m1),
    .res_m2       (res_m2),
    .res_m3       (res_m3),
    .res_re0      (res_re0),
    .res_re1      (res_re1),
    .res_re2      (res_re2),
    .res_re3      (res_re3),
    .res_im0      (res_im0),
    .res_im1      (res_im1),
    .res_im2      (res_im2),
    .res_im3      (res_im3),
    .res_pos_sum  (res_pos_sum),
    .res_m_sum    ()
  );

  logic        upd_load;
  logic [23:0] upd_out_freq0;
  logic [23:0] upd_out_freq1;
  logic [23:0] upd_out_freq2;
  logic [23:0] upd_out_freq3;
  logic [25:0] upd_out_step_adj0;
  logic [25:0] upd_out_step_adj1;
  logic [25:0] upd_out_step_adj2;
  logic [25:0] upd_out_step_adj3;
  logic [13:0] upd_out_slip0;
  logic [13:0] upd_out_slip1;
  logic [13:0] upd_out_slip2;
  logic [13:0] upd_out_slip3;
  logic        upd_busy;
  logic [3:0]  faded;
  logic [3:0]  clamped;
  logic        locked;
  logic [15:0] timing_error;
  logic [13:0] peak_pos_sum;
  logic [15:0] results;
  logic [12:0] peak_m0;
  logic [12:0] peak_m1;
  logic [12:0] peak_m2;
  logic [12:0] peak_m3;
  logic        ev_result;
  logic        ev_faded;
  logic        ev_clamp;

  loop_controller u_loop (
    .clk          (dsp_clk),
    .rst_n        (dsp_rst_sync_n),
    .res_valid    (res_valid),
    .res_pos0     (res_pos0),
    .res_pos1     (res_pos1),
    .res_pos2     (res_pos2),
    .res_pos3     (res_pos3),
    .res_m0       (res_m0),
    .res_m1       (res_m1),
    .res_m2       (res_m2),
    .res_m3       (res_m3),
    .res_re0      (res_re0),
    .res_re1      (res_re1),
    .res_re2      (res_re2),
    .res_re3      (res_re3),
    .res_im0      (res_im0),
    .res_im1      (res_im1),
    .res_im2      (res_im2),
    .res_im3      (res_im3),
    .res_pos_sum  (res_pos_sum),
    .cfg_restart  (dsp_restart),
    .freq_loop_en (dsp_freq_loop_en),
    .time_loop_en (dsp_time_loop_en),
    .align_en     (dsp_align_en),
    .isdbt        (dsp_std),
    .fft_mode     (dsp_fft_mode),
    .guard        (dsp_guard),
    .kp_f         (dsp_kp_f),
    .ki_f         (dsp_ki_f),
    .kp_t         (dsp_kp_t),
    .ki_t         (dsp_ki_t),
    .threshold    (dsp_threshold),
    .freq_init0   (dsp_freq_init0),
    .freq_init1   (dsp_freq_init1),
    .freq_init2   (dsp_freq_init2),
    .freq_init3   (dsp_freq_init3),
    .offset0      (offset0),
    .offset1      (offset1),
    .offset2      (offset2),
    .offset3      (offset3),
    .load         (upd_load),
    .freq0        (upd_out_freq0),
    .freq1        (upd_out_freq1),
    .freq2        (upd_out_freq2),
    .freq3        (upd_out_freq3),
    .step_adj0    (upd_out_step_adj0),
    .step_adj1    (upd_out_step_adj1),
    .step_adj2    (upd_out_step_adj2),
    .step_adj3    (upd_out_step_adj3),
    .slip0        (upd_out_slip0),
    .slip1        (upd_out_slip1),
    .slip2        (upd_out_slip2),
    .slip3        (upd_out_slip3),
    .busy         (upd_busy),
    .faded        (faded),
    .clamped      (clamped),
    .locked       (locked),
    .timing_error (timing_error),
    .peak_pos_sum (peak_pos_sum),
    .results      (results),
    .freq_now0    (),
    .freq_now1    (),
    .freq_now2    (),
    .freq_now3    (),
    .peak_m0      (peak_m0),
    .peak_m1      (peak_m1),
    .peak_m2      (peak_m2),
    .peak_m3      (peak_m3),
    .ev_result    (ev_result),
    .ev_faded     (ev_faded),
    .ev_clamp     (ev_clamp)
  );

  loop_update_tx u_upd_tx (
    .clk        (dsp_clk),
    .rst_n      (dsp_rst_sync_n & update_rrst_n),
    .link_rst_n (update_rrst_n),
    .load       (upd_load),
    .freq0      (upd_out_freq0),
    .freq1      (upd_out_freq1),
    .freq2      (upd_out_freq2),
    .freq3      (upd_out_freq3),
    .step_adj0  (upd_out_step_adj0),
    .step_adj1  (upd_out_step_adj1),
    .step_adj2  (upd_out_step_adj2),
    .step_adj3  (upd_out_step_adj3),
    .slip0      (upd_out_slip0),
    .slip1      (upd_out_slip1),
    .slip2      (upd_out_slip2),
    .slip3      (upd_out_slip3),
    .busy       (upd_busy),
    .req_toggle (upd_req),
    .bank       (upd_bank),
    .ack_toggle (upd_ack)
  );

  // combiner
  logic        mrc_idle;
  logic [31:0] carriers;
  logic        dsp_stay_next;

  mrc_combiner #(
    .MRC_LANES (MRC_LANES)
  ) u_mrc (
    .clk           (dsp_clk),
    .rst_n         (dsp_rst_sync_n),
    .ready_enable  (dsp_stay_next && dsp_cfg_primed),
    .branch_enable (dsp_branch_enable),
    .drop_faded    (dsp_drop_faded),
    .faded         (faded),
    .mrc_in0_valid (mrc_in0_valid),
    .mrc_in0_ready (mrc_in0_ready),
    .mrc_in0_first (mrc_in0_first),
    .mrc_in0_y_i   (mrc_in0_y_i),
    .mrc_in0_y_q   (mrc_in0_y_q),
    .mrc_in0_h_i   (mrc_in0_h_i),
    .mrc_in0_h_q   (mrc_in0_h_q),
    .mrc_in1_valid (mrc_in1_valid),
    .mrc_in1_ready (mrc_in1_ready),
    .mrc_in1_first (mrc_in1_first),
    .mrc_in1_y_i   (mrc_in1_y_i),
    .mrc_in1_y_q   (mrc_in1_y_q),
    .mrc_in1_h_i   (mrc_in1_h_i),
    .mrc_in1_h_q   (mrc_in1_h_q),
    .mrc_in2_valid (mrc_in2_valid),
    .mrc_in2_ready (mrc_in2_ready),
    .mrc_in2_first (mrc_in2_first),
    .mrc_in2_y_i   (mrc_in2_y_i),
    .mrc_in2_y_q   (mrc_in2_y_q),
    .mrc_in2_h_i   (mrc_in2_h_i),
    .mrc_in2_h_q   (mrc_in2_h_q),
    .mrc_in3_valid (mrc_in3_valid),
    .mrc_in3_ready (mrc_in3_ready),
    .mrc_in3_first (mrc_in3_first),
    .mrc_in3_y_i   (mrc_in3_y_i),
    .mrc_in3_y_q   (mrc_in3_y_q),
    .mrc_in3_h_i   (mrc_in3_h_i),
    .mrc_in3_h_q   (mrc_in3_h_q),
    .mrc_out_valid (mrc_out_valid),
    .mrc_out_ready (mrc_out_ready),
    .mrc_out_first (mrc_out_first),
    .mrc_out_i     (mrc_out_i),
    .mrc_out_q     (mrc_out_q),
    .mrc_out_power (mrc_out_power),
    .idle          (mrc_idle),
    .carriers      (carriers)
  );

  // clk_adc stay_on
  logic adc_status_busy;

  // The tuner capture already holds the front awake for 64 cycles after the last strobe
  always_ff @(posedge adc_clk or negedge adc_rst_sync_n) begin
    if (!adc_rst_sync_n)
      adc_stay_on <= 1'b1;
    else
      adc_stay_on <= !adc_idle_en || cap_active || adc_wake || adc_status_busy;
  end

  always_ff @(posedge adc_clk or negedge adc_rst_sync_n) begin
    if (!adc_rst_sync_n)
      front_writing <= 1'b0;
    else
      front_writing <= cap_active && (|eb_writing);
  end

  // clk_dsp stay_on
  logic       dsp_status_busy;
  logic       dsp_activity;
  logic [5:0] dsp_quiet;

  assign dsp_activity  = !dsp_idle_en || !buffers_empty || !mrc_idle || dsp_wake || dsp_status_busy;
  assign dsp_stay_next = dsp_activity || (dsp_quiet != 6'd0);

  // The combiner's readys follow dsp_stay_next, so they are low from the edge on which stay_on falls, which is
  // one cycle before the last gated edge
  always_ff @(posedge dsp_clk or negedge dsp_rst_sync_n) begin
    if (!dsp_rst_sync_n) begin
      dsp_quiet   <= 6'd63;
      dsp_stay_on <= 1'b1;
    end else begin
      if (dsp_activity)
        dsp_quiet <= 6'd63;
      else if (dsp_quiet != 6'd0)
        dsp_quiet <= dsp_quiet - 6'd1;
      dsp_stay_on <= dsp_stay_next;
    end
  end

  // status snapshots
  logic         adc_event_overflow;
  logic [100:0] adc_status;
  logic         adc_status_sent;
  logic         adc_status_req;
  logic         adc_status_ack;
  logic         adc_status_reload;
  logic [100:0] adc_status_held;
  logic [100:0] adc_status_copy;
  logic         adc_status_load;
  logic         dsp_event_result;
  logic         dsp_event_faded;
  logic         dsp_event_clamp;
  logic [184:0] dsp_status;
  logic         dsp_status_sent;
  logic         dsp_status_req;
  logic         dsp_status_ack;
  logic         dsp_status_reload;
  logic [184:0] dsp_status_held;
  logic [184:0] dsp_status_copy;
  logic         dsp_status_load;

  // An event stays flagged until a snapshot has carried it
  always_ff @(posedge adc_clk or negedge adc_rst_sync_n) begin
    if (!adc_rst_sync_n)
      adc_event_overflow <= 1'b0;
    else
      adc_event_overflow <= (adc_event_overflow && !adc_status_sent) || (|eb_overflow);
  end

  always_ff @(posedge dsp_clk or negedge dsp_rst_sync_n) begin
    if (!dsp_rst_sync_n) begin
      dsp_event_result <= 1'b0;
      dsp_event_faded  <= 1'b0;
      dsp_event_clamp  <= 1'b0;
    end else begin
      dsp_event_result <= (dsp_event_result && !dsp_status_sent) || ev_result;
      dsp_event_faded  <= (dsp_event_faded && !dsp_status_sent) || ev_faded;
      dsp_event_clamp  <= (dsp_event_clamp && !dsp_status_sent) || ev_clamp;
    end
  end

  assign adc_status = {freq_now3, freq_now2, freq_now1, freq_now0, eb_overflow_sticky, adc_event_overflow};

  assign dsp_status = {carriers,
                       peak_m3, peak_m2, peak_m1, peak_m0,
                       offset3, offset2, offset1, offset0,
                       ref_tag, results, peak_pos_sum, timing_error, locked, clamped, faded,
                       dsp_event_clamp, dsp_event_faded, dsp_event_result};

  status_tx #(
    .WIDTH (101)
  ) u_status_tx_adc (
    .clk        (adc_clk),
    .rst_n         (adc_rst_sync_n),
    .link_rst_n    (adc_hclk_link_rst_n),
    .status        (adc_status),
    .reload_toggle (adc_status_reload),
    .ack_toggle (adc_status_ack),
    .req_toggle (adc_status_req),
    .bank       (adc_status_held),
    .sent       (adc_status_sent),
    .busy       (adc_status_busy)
  );

  status_tx #(
    .WIDTH (185)
  ) u_status_tx_dsp (
    .clk        (dsp_clk),
    .rst_n         (dsp_rst_sync_n),
    .link_rst_n    (dsp_hclk_link_rst_n),
    .status        (dsp_status),
    .reload_toggle (dsp_status_reload),
    .ack_toggle (dsp_status_ack),
    .req_toggle (dsp_status_req),
    .bank       (dsp_status_held),
    .sent       (dsp_status_sent),
    .busy       (dsp_status_busy)
  );

  status_rx #(
    .WIDTH (101)
  ) u_status_rx_adc (
    .clk        (hclk_root),
    .rst_n         (hclk_rst_n),
    .link_rst_n    (hclk_adc_link_rst_n),
    .reload_toggle (adc_status_reload),
    .req_toggle (adc_status_req),
    .bank_in    (adc_status_held),
    .ack_toggle (adc_status_ack),
    .status     (adc_status_copy),
    .update     (adc_status_load)
  );

  status_rx #(
    .WIDTH (185)
  ) u_status_rx_dsp (
    .clk        (hclk_root),
    .rst_n         (hclk_rst_n),
    .link_rst_n    (hclk_dsp_link_rst_n),
    .reload_toggle (dsp_status_reload),
    .req_toggle (dsp_status_req),
    .bank_in    (dsp_status_held),
    .ack_toggle (dsp_status_ack),
    .status     (dsp_status_copy),
    .update     (dsp_status_load)
  );

  logic adc_on;
  logic dsp_on;

  sync_2ff #(
    .WIDTH (2)
  ) u_sync_running (
    .clk   (hclk_root),
    .rst_n (hclk_rst_n),
    .d     ({dsp_running, adc_running}),
    .q     ({dsp_on, adc_on})
  );

  // registers
  ahb_regs u_regs (
    .hclk            (hclk_root),
    .hresetn         (hclk_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .cfg_bank        (cfg_bank),
    .cfg_write       (cfg_write),
    .adc_status      (adc_status_copy),
    .adc_status_load (adc_status_load),
    .dsp_status      (dsp_status_copy),
    .dsp_status_load (dsp_status_load),
    .adc_on          (adc_on),
    .dsp_on          (dsp_on)
  );

endmodule
