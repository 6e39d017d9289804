`timescale 1ns/1ps

// Self-checking top-level testbench of hunza_div
module hunza_div_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LOOP_GAIN = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_FREQ_INIT = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] ADDR_STATUS = 12'h028;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h02C;
  localparam logic [11:0] ADDR_TIMING = 12'h030;
  localparam logic [11:0] ADDR_MRC_CTRL = 12'h034;
  localparam logic [11:0] ADDR_FREQ = 12'h040;
  localparam logic [11:0] ADDR_BRANCH = 12'h050;
  localparam logic [11:0] ADDR_CARRIERS = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h4844_4956;

  localparam logic [31:0] CTRL_RUN = 32'h001;
  localparam logic [31:0] CTRL_ISDBT = 32'h002;
  localparam logic [31:0] CTRL_FREQ_LOOP = 32'h040;
  localparam logic [31:0] CTRL_TIME_LOOP = 32'h080;
  localparam logic [31:0] CTRL_IDLE = 32'h100;
  localparam logic [31:0] CTRL_ALIGN = 32'h200;

  localparam logic [31:0] IRQ_RESULT = 32'h1;
  localparam logic [31:0] IRQ_FADED = 32'h2;
  localparam logic [31:0] IRQ_OVERFLOW = 32'h4;
  localparam logic [31:0] IRQ_CLAMP = 32'h8;

  localparam logic [31:0] STATUS_ADC_ON = 32'h2000;
  localparam logic [31:0] STATUS_DSP_ON = 32'h4000;

  // Case files, from the project's root unless +cases= names a patched copy's own folder
  string cases_dir = "tests/cases/";

  // Clocks
  logic clk_adc = 1'b0;
  logic clk_dsp = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  real  dsp_period = 8.203;
  real  adc_period = 15.380;
  real  hclk_period = 16.666;
  real  test_period = 40.0;
  bit   dsp_hold = 0;
  bit   clocks_on = 0;
  bit   scan_shift = 0;
  bit   chain_flush = 0;

  // The agents follow their domain's root clock, which is test_clk in scan shift. They stop while the chains are
  // flushed, because the ports then carry shift data.
  logic front_clk;
  logic core_clk;
  logic bus_clk;

  assign front_clk = scan_shift ? test_clk & !chain_flush : clk_adc;
  assign core_clk = scan_shift ? test_clk & !chain_flush : clk_dsp;
  assign bus_clk = scan_shift ? test_clk & !chain_flush : hclk;

  longint dsp_cycle = 0;
  longint adc_cycle = 0;
  longint hclk_cycle = 0;

  always @(posedge core_clk) dsp_cycle <= dsp_cycle + 1;
  always @(posedge front_clk) adc_cycle <= adc_cycle + 1;
  always @(posedge bus_clk) hclk_cycle <= hclk_cycle + 1;

  // clk_dsp stops low while dsp_hold is set, to build a backlog in the buffers
  initial begin
    wait (clocks_on);
    #(0.37);
    forever begin
      #(dsp_period / 2.0);
      if (clk_dsp)
        clk_dsp = 1'b0;
      else if (!dsp_hold)
        clk_dsp = 1'b1;
    end
  end

  initial begin
    wait (clocks_on);
    #(2.91);
    forever #(adc_period / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    wait (clocks_on);
    #(5.13);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // test_clk runs only in scan shift, with the functional clocks stopped
  initial begin
    wait (scan_shift);
    #(7.0);
    forever #(test_period / 2.0) test_clk = ~test_clk;
  end

  // Resets and test pins
  logic adc_rst_n = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_cap_adc = 1'b0;
  logic test_cap_dsp = 1'b0;
  logic test_cap_hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Ports
  logic        tun_strobe;
  logic [9:0]  tun0_i, tun0_q, tun1_i, tun1_q, tun2_i, tun2_q, tun3_i, tun3_q;
  logic        fft_valid;
  logic        fft_start;
  logic [6:0]  fft_tag;
  logic [11:0] fft_b0_i, fft_b0_q, fft_b1_i, fft_b1_q, fft_b2_i, fft_b2_q, fft_b3_i, fft_b3_q;
  logic [3:0]       mrc_in_valid;
  logic [3:0]       mrc_in_ready;
  logic [3:0]       mrc_in_first;
  logic [3:0][11:0] mrc_in_y_i;
  logic [3:0][11:0] mrc_in_y_q;
  logic [3:0][11:0] mrc_in_h_i;
  logic [3:0][11:0] mrc_in_h_q;
  logic        mrc_out_valid;
  logic        mrc_out_ready;
  logic        mrc_out_first;
  logic [15:0] mrc_out_i, mrc_out_q, mrc_out_power;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  // The register slave is alone on the bus unless bus_shared is set. A zero-wait slave then takes every transfer
  // with hsel low, and, as in an AHB-Lite interconnect, hready follows the slave that owns the data phase.
  bit   bus_shared = 0;
  logic data_phase_ours;

  always @(posedge bus_clk or negedge hresetn) begin
    if (!hresetn)
      data_phase_ours <= 1'b0;
    else if (hready)
      data_phase_ours <= hsel;
  end

  assign hready = (bus_shared && !data_phase_ours) ? 1'b1 : hreadyout;

  hunza_div dut (
    .clk_adc        (clk_adc),
    .adc_rst_n      (adc_rst_n),
    .clk_dsp        (clk_dsp),
    .dsp_rst_n      (dsp_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_clk       (test_clk),
    .tun_strobe     (tun_strobe),
    .tun0_i         (tun0_i),
    .tun0_q         (tun0_q),
    .tun1_i         (tun1_i),
    .tun1_q         (tun1_q),
    .tun2_i         (tun2_i),
    .tun2_q         (tun2_q),
    .tun3_i         (tun3_i),
    .tun3_q         (tun3_q),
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
    .mrc_in0_valid  (mrc_in_valid[0]),
    .mrc_in0_ready  (mrc_in_ready[0]),
    .mrc_in0_first  (mrc_in_first[0]),
    .mrc_in0_y_i    (mrc_in_y_i[0]),
    .mrc_in0_y_q    (mrc_in_y_q[0]),
    .mrc_in0_h_i    (mrc_in_h_i[0]),
    .mrc_in0_h_q    (mrc_in_h_q[0]),
    .mrc_in1_valid  (mrc_in_valid[1]),
    .mrc_in1_ready  (mrc_in_ready[1]),
    .mrc_in1_first  (mrc_in_first[1]),
    .mrc_in1_y_i    (mrc_in_y_i[1]),
    .mrc_in1_y_q    (mrc_in_y_q[1]),
    .mrc_in1_h_i    (mrc_in_h_i[1]),
    .mrc_in1_h_q    (mrc_in_h_q[1]),
    .mrc_in2_valid  (mrc_in_valid[2]),
    .mrc_in2_ready  (mrc_in_ready[2]),
    .mrc_in2_first  (mrc_in_first[2]),
    .mrc_in2_y_i    (mrc_in_y_i[2]),
    .mrc_in2_y_q    (mrc_in_y_q[2]),
    .mrc_in2_h_i    (mrc_in_h_i[2]),
    .mrc_in2_h_q    (mrc_in_h_q[2]),
    .mrc_in3_valid  (mrc_in_valid[3]),
    .mrc_in3_ready  (mrc_in_ready[3]),
    .mrc_in3_first  (mrc_in_first[3]),
    .mrc_in3_y_i    (mrc_in_y_i[3]),
    .mrc_in3_y_q    (mrc_in_y_q[3]),
    .mrc_in3_h_i    (mrc_in_h_i[3]),
    .mrc_in3_h_q    (mrc_in_h_q[3]),
    .mrc_out_valid  (mrc_out_valid),
    .mrc_out_ready  (mrc_out_ready),
    .mrc_out_first  (mrc_out_first),
    .mrc_out_i      (mrc_out_i),
    .mrc_out_q      (mrc_out_q),
    .mrc_out_power  (mrc_out_power),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_cap_adc   (test_cap_adc),
    .test_cap_dsp   (test_cap_dsp),
    .test_cap_hclk  (test_cap_hclk),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Stream drivers and monitors
  tuner_source u_tuner (
    .clk        (front_clk),
    .tun_strobe (tun_strobe),
    .tun0_i     (tun0_i),
    .tun0_q     (tun0_q),
    .tun1_i     (tun1_i),
    .tun1_q     (tun1_q),
    .tun2_i     (tun2_i),
    .tun2_q     (tun2_q),
    .tun3_i     (tun3_i),
    .tun3_q     (tun3_q)
  );

  fft_monitor u_fft (
    .clk           (core_clk),
    .rst_n         (dsp_rst_n),
    .cycle         (dsp_cycle),
    .tuner_strobes (u_tuner.strobes),
    .fft_valid     (fft_valid),
    .fft_start     (fft_start),
    .fft_tag       (fft_tag),
    .fft_b0_i      (fft_b0_i),
    .fft_b0_q      (fft_b0_q),
    .fft_b1_i      (fft_b1_i),
    .fft_b1_q      (fft_b1_q),
    .fft_b2_i      (fft_b2_i),
    .fft_b2_q      (fft_b2_q),
    .fft_b3_i      (fft_b3_i),
    .fft_b3_q      (fft_b3_q)
  );

  mrc_agent u_mrc (
    .clk       (core_clk),
    .rst_n     (dsp_rst_n),
    .cycle     (dsp_cycle),
    .in_valid  (mrc_in_valid),
    .in_ready  (mrc_in_ready),
    .in_first  (mrc_in_first),
    .in_y_i    (mrc_in_y_i),
    .in_y_q    (mrc_in_y_q),
    .in_h_i    (mrc_in_h_i),
    .in_h_q    (mrc_in_h_q),
    .out_valid (mrc_out_valid),
    .out_ready (mrc_out_ready),
    .out_first (mrc_out_first),
    .out_i     (mrc_out_i),
    .out_q     (mrc_out_q),
    .out_power (mrc_out_power)
  );

  ahb_master u_ahb (
    .hclk      (bus_clk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // MRC_CTRL as the register port writes it, for the combiner's reference. The slave takes transfers from the
  // third hclk edge after hresetn rises, and the reset snapshot goes out after its release on the second.
  logic [4:0] mrc_ctrl = 5'h0F;
  bit         enable_write = 0;
  logic [2:0] enable_size;
  logic [1:0] enable_lane;
  int         bus_edges = 0;
  longint     enable_writes = 0;
  bit         config_write = 0;

  // clk_dsp configuration sender, from the bench's own writes and resets, to count its transfers. The count is
  // link state, which only a reset of both domains together clears. A send toggles on the second hclk edge after
  // the write, and its acknowledge comes back through two clk_dsp and two hclk flops, no later than ACK_MAX_NS.
  // A write while a send is outstanding is held for one more send. Only a second write held while the
  // acknowledge may already be back, or a write that may still join a send, leaves the count unknown until the
  // next link reset.
  localparam real ACK_MAX_NS = 600.0;
  localparam real RELOAD_MAX_NS = 200.0;
  int  sender_transfers = 0;
  bit  sender_known = 1;
  bit  sender_acked = 1;
  bit  sender_pending = 0;
  real send_to_ns = -1.0;
  real ack_from_ns = 0.0;
  real ack_to_ns = 0.0;
  real hreset_rise_ns = -1.0;

  function automatic void sender_send(input real from_ns, input real to_ns);
    sender_transfers++;
    sender_acked = 0;
    sender_pending = 0;
    send_to_ns = to_ns + 2.5 * hclk_period;
    ack_from_ns = from_ns + 3.0 * hclk_period + 2.0 * dsp_period;
    ack_to_ns = send_to_ns + ACK_MAX_NS;
  endfunction

  // Acknowledges that have surely come back by now, and the held write that each one lets go. A receiver in reset
  // returns none.
  function automatic void sender_settle(input real now_ns);
    while (!sender_acked && now_ns > ack_to_ns && dsp_rst_n) begin
      sender_acked = 1;
      if (sender_pending)
        sender_send(ack_from_ns, ack_to_ns);
    end
  endfunction

  function automatic void sender_write(input real now_ns);
    sender_settle(now_ns);
    if (dsp_hold)
      sender_known = 0;
    if (sender_acked)
      sender_send(now_ns, now_ns);
    else if (now_ns <= send_to_ns || (sender_pending && now_ns >= ack_from_ns))
      sender_known = 0;
    else
      sender_pending = 1;
  endfunction

  // A send whose reload request or write may meet another can make one transfer or two
  function automatic void sender_request(input real from_ns, input real to_ns);
    sender_settle(from_ns);
    if (sender_acked)
      sender_send(from_ns, to_ns);
    else if (sender_pending && to_ns >= ack_from_ns)
      sender_known = 0;
    else
      sender_pending = 1;
  endfunction

  // The receiver's reset keeps the link: an outstanding transfer is loaded after the release, and the reload
  // request then asks for one more transfer
  always @(posedge dsp_rst_n) begin
    if (clocks_on && hresetn) begin
      if (!sender_acked)
        ack_to_ns = $realtime + ACK_MAX_NS;
      sender_request($realtime, $realtime + RELOAD_MAX_NS);
    end
  end

  // hresetn keeps the link too. A send that has not toggled yet is dropped, and the writes held for later are
  // dropped with it, since the reset snapshot follows the release.
  always @(negedge hresetn) begin
    sender_settle($realtime);
    if ($realtime < send_to_ns)
      sender_known = 0;
    sender_pending = 0;
    u_mrc.hreset_fall($realtime, sender_known ? sender_transfers % 2 : -1);
  end

  always @(posedge hresetn) hreset_rise_ns = $realtime;

  always @(posedge bus_clk or negedge hresetn) begin
    if (!hresetn) begin
      mrc_ctrl = 5'h0F;
      enable_write = 0;
      config_write = 0;
      bus_edges = 0;
    end else begin
      if (bus_edges < 3)
        bus_edges++;
      if (bus_edges == 2) begin
        u_mrc.hreset_release($realtime, hreset_rise_ns);
        sender_request($realtime, $realtime);
      end
      if (config_write && hready) begin
        sender_write($realtime);
        config_write = 0;
      end
      if (enable_write && hready) begin
        if (enable_size >= 3'd2 || (enable_size == 3'd1 && !enable_lane[1]) || enable_lane == 2'd0) begin
          mrc_ctrl = hwdata[4:0];
          u_mrc.mask_write(mrc_ctrl, $realtime);
          enable_writes++;
        end
        enable_write = 0;
      end
      if (hready && bus_edges >= 3) begin
        config_write = hsel && htrans[1] && hwrite &&
                       (haddr[11:2] == ADDR_CTRL[11:2] || haddr[11:2] == ADDR_LOOP_GAIN[11:2] ||
                        haddr[11:2] == ADDR_THRESHOLD[11:2] || haddr[11:2] == ADDR_MRC_CTRL[11:2] ||
                        haddr[11:4] == ADDR_FREQ_INIT[11:4]);
        enable_write = hsel && htrans[1] && hwrite && haddr[11:2] == ADDR_MRC_CTRL[11:2];
        enable_size = hsize;
        enable_lane = haddr[1:0];
      end
    end
  end

  // Run state
  string  test_name = "";
  int     seed = 1;
  int     errors = 0;
  real    watchdog_us = 2000.0;
  bit     polling = 0;
  real    poll_gap_ns = 2000.0;
  longint polls = 0;
  bit     overflow_allowed = 0;
  logic [31:0] last_status = '0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t tb: %s", $time, text);
  endfunction

  function automatic void figure(input string name, input real value);
    $display("FIGURE %s %0g", name, value);
  endfunction

  // Watchdog
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_us * 1000.0) begin
        $display("ERROR %0t tb: watchdog after %0g us in %s", $time, watchdog_us, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Register access
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string text);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", text, addr, data, value, mask));
  endtask

  // Wait until a register field reads the value, within a time limit
  task automatic wait_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                          input real limit_us, input string text);
    logic [31:0] data;
    real start;
    start = $realtime;
    forever begin
      reg_read(addr, data);
      if ((data & mask) == (value & mask))
        break;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: register %03h still %08h after %0g us, waiting for %08h under %08h", text, addr, data,
                       limit_us, value, mask));
        break;
      end
      #(500.0);
    end
  endtask

  task automatic wait_us(input real time_us);
    #(time_us * 1000.0);
  endtask

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_windows(input longint count, input real limit_us, input string text);
    longint target;
    real start;
    target = u_fft.windows + count;
    start = $realtime;
    while (u_fft.windows < target) begin
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: %0d of %0d FFT windows in %0g us", text, u_fft.windows - target + count, count,
                       limit_us));
        break;
      end
      #(1000.0);
    end
  endtask

  // Background polling, as software would do it
  task automatic poll_loop();
    logic [31:0] data;
    while (polling) begin
      reg_read(ADDR_STATUS, data);
      last_status = data;
      if (!overflow_allowed && data[11:8] != 0)
        fail($sformatf("STATUS reports overflow %b", data[11:8]));
      reg_read(ADDR_IRQ_STATUS, data);
      if (!overflow_allowed && (data & IRQ_OVERFLOW) != 0)
        fail("IRQ_STATUS reports overflow");
      reg_read(ADDR_SYMBOLS, data);
      reg_read(ADDR_CARRIERS, data);
      reg_read(ADDR_ID, data);
      if (data !== ID_VALUE)
        fail($sformatf("poll of ID reads %08h", data));
      polls++;
      #(poll_gap_ns);
    end
  endtask

  task automatic start_polling(input real gap_ns);
    poll_gap_ns = gap_ns;
    polling = 1;
    fork
      poll_loop();
    join_none
  endtask

  task automatic stop_polling();
    polling = 0;
    #(poll_gap_ns + 500.0);
  endtask

  // Resets
  task automatic reset_all();
    adc_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    hresetn = 1'b0;
    sender_transfers = 0;
    sender_known = 1;
    sender_acked = 1;
    sender_pending = 0;
    #(200.0);
    @(negedge hclk);
    u_ahb.check_bus = 1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_adc);
    adc_rst_n = 1'b1;
    @(negedge clk_dsp);
    dsp_rst_n = 1'b1;
    #(300.0);
  endtask

  function automatic int fft_n(input int fft_mode);
    return 2048 << ((fft_mode == 3) ? 2 : fft_mode);
  endfunction

  function automatic int fft_ng(input int fft_mode, input int guard);
    return fft_n(fft_mode) >> (5 - guard);
  endfunction

  function automatic logic [31:0] ctrl_word(input int std, input int fft_mode, input int guard, input logic [31:0] flags);
    return flags | CTRL_RUN | (std != 0 ? CTRL_ISDBT : 0) | 32'(fft_mode << 2) | 32'(guard << 4);
  endfunction

  // Expected cycles of clk_dsp per front sample
  function automatic real cycles_per_sample(input int std);
    real rate;
    rate = (std != 0) ? (1000.0 / adc_period) / 8.0 : (1000.0 / adc_period) / 4.0 * 9.0 / 16.0;
    return (1000.0 / dsp_period) / rate;
  endfunction

  // Front outputs per tuner strobe
  function automatic real front_ratio(input int std);
    return (std != 0) ? 0.5 : 16777216.0 / 29826162.0;
  endfunction

  //--------------------------------------------------------------------------------------------------------------
  // Case files of the reference model

  logic [31:0]  case_info [0:7];
  logic [75:0]  case_regs [0:255];
  logic [127:0] case_checks [0:1023];
  int case_tuner_lines;
  int case_reg_lines;
  int case_check_lines;
  int case_fft_lines;
  int case_checked;

  task automatic need_file(input string file);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("ERROR tb: cannot open %s", file);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    need_file({cases_dir, name, "_info.hex"});
    $readmemh({cases_dir, name, "_info.hex"}, case_info, 0, 5);
    case_tuner_lines = int'(case_info[0]);
    case_reg_lines = int'(case_info[1]);
    case_check_lines = int'(case_info[2]);
    case_fft_lines = int'(case_info[3]);
    if (case_reg_lines < 1 || case_reg_lines > 256 || case_check_lines > 1024 || case_tuner_lines < 1) begin
      $display("ERROR tb: case %s has %0d writes, %0d checks, %0d tuner lines", name, case_reg_lines,
               case_check_lines, case_tuner_lines);
      $display("BENCH FAIL");
      $finish;
    end
    need_file({cases_dir, name, "_regs.hex"});
    $readmemh({cases_dir, name, "_regs.hex"}, case_regs, 0, case_reg_lines - 1);
    if (case_check_lines > 0) begin
      need_file({cases_dir, name, "_check.hex"});
      $readmemh({cases_dir, name, "_check.hex"}, case_checks, 0, case_check_lines - 1);
    end
    u_tuner.load({cases_dir, name, "_tuner.hex"}, case_tuner_lines);
    if (case_fft_lines > 0)
      u_fft.load({cases_dir, name, "_fft.hex"}, case_fft_lines);
    case_checked = 0;
  endtask

  // One check line against a register read now
  task automatic case_check(input int k);
    logic [127:0] line;
    logic [31:0]  data;
    logic [31:0]  reference_data;
    logic [11:0]  reference_addr;
    longint       reference_value;
    logic [11:0]  addr;
    int           lsb;
    int           width;
    logic [3:0]   flags;
    longint       value;
    longint       expected;
    longint       tolerance;
    bit           pass;
    line = case_checks[k];
    addr = line[95:84];
    flags = line[83:80];
    lsb = int'(line[79:72]);
    width = int'(line[71:64]);
    expected = longint'($signed(line[63:32]));
    tolerance = longint'(line[31:0]);
    reference_addr = line[127:116];
    reg_read(addr, data);
    value = longint'((data >> lsb) & ((64'd1 << width) - 1));
    if (flags[0] && value[width-1])
      value = value - (64'sd1 <<< width);

    // Relative checks subtract the same field of a reference register
    if (reference_addr != 12'h000) begin
      reg_read(reference_addr, reference_data);
      reference_value = longint'((reference_data >> lsb) & ((64'd1 << width) - 1));
      if (flags[0] && reference_value[width-1])
        reference_value = reference_value - (64'sd1 <<< width);
      value = value - reference_value;
    end
    if (flags[1])
      pass = value >= expected;
    else
      pass = (value - expected <= tolerance) && (expected - value <= tolerance);
    if (!pass)
      fail($sformatf("case check %0d: register %03h [%0d +: %0d] is %0d, expected %0d (%s %0d)", k, addr, lsb,
                     width, value, expected, flags[1] ? "at least" : "tolerance", tolerance));
    case_checked++;
  endtask

  // Checks of one phase that wait for a loop result count
  task automatic case_result_checks(input int phase);
    logic [31:0] data;
    int results;
    int k;
    k = 0;
    while (k < case_check_lines) begin
      if (int'(case_checks[k][115:112]) != phase || case_checks[k][111:96] == 16'hFFFF) begin
        k++;
        continue;
      end
      results = int'(case_checks[k][111:96]);
      forever begin
        reg_read(ADDR_SYMBOLS, data);
        if (int'(data[15:0]) == results)
          break;
        if (int'(data[15:0]) > results) begin
          fail($sformatf("SYMBOLS jumped to %0d, checks wait for %0d", data[15:0], results));
          break;
        end
        if (u_tuner.list_done && u_tuner.line >= case_tuner_lines) begin
          fail($sformatf("stimulus ended with SYMBOLS %0d, checks wait for %0d", data[15:0], results));
          return;
        end
        #(2000.0);
      end
      wait_us(5.0);
      while (k < case_check_lines && int'(case_checks[k][111:96]) == results &&
             int'(case_checks[k][115:112]) == phase) begin
        case_check(k);
        k++;
      end
    end
  endtask

  // End checks of a phase, once its stimulus has drained
  task automatic case_end_checks(input int phase);
    wait_us(300.0);
    for (int k = 0; k < case_check_lines; k++)
      if (case_checks[k][111:96] == 16'hFFFF && int'(case_checks[k][115:112]) == phase)
        case_check(k);
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // ALIGN_EN switched while the aligner waits for the first sample of a window

  // Beats of each window, by tag, and those on which branches 1 to 3 differ from branch 0
  bit switch_watch = 0;
  int switch_tag = -1;
  int switch_beats [128];
  int switch_differs [128];

  always @(negedge core_clk) begin
    if (switch_watch && dsp_rst_n && fft_valid) begin
      if (fft_start) begin
        switch_tag = int'(fft_tag);
        switch_beats[switch_tag] = 0;
        switch_differs[switch_tag] = 0;
      end
      if (switch_tag >= 0) begin
        switch_beats[switch_tag]++;
        if ({fft_b1_q, fft_b1_i} !== {fft_b0_q, fft_b0_i} || {fft_b2_q, fft_b2_i} !== {fft_b0_q, fft_b0_i} ||
            {fft_b3_q, fft_b3_i} !== {fft_b0_q, fft_b0_i})
          switch_differs[switch_tag]++;
      end
    end
  end

  task automatic read_ref_tag(output int tag);
    logic [31:0] data;
    reg_read(ADDR_SYMBOLS, data);
    tag = int'(data[22:16]);
  endtask

  // Holds the tuner once it has given this many lines, and lets the aligner read all it can
  task automatic hold_tuner_at(input int line);
    if (u_tuner.line > line)
      fail($sformatf("tuner already past line %0d", line));
    u_tuner.stop_line = line;
    wait (u_tuner.line >= line);
    wait_us(2.0);
  endtask

  // One tuner line at a time until REF_TAG shows the mark of the tag, giving the number of lines it took
  task automatic step_to_mark(input int tag, input int limit, output int steps);
    int seen;
    steps = 0;
    forever begin
      read_ref_tag(seen);
      if (seen == tag)
        break;
      if (steps == limit) begin
        fail($sformatf("REF_TAG still %0d after %0d single tuner lines, waiting for %0d", seen, limit, tag));
        break;
      end
      u_tuner.stop_line = u_tuner.line + 1;
      wait (u_tuner.line == u_tuner.stop_line);
      wait_us(2.0);
      steps++;
    end
  endtask

  // The case's branches carry one signal at the delays that the settled offsets take up, so an aligned window has the
  // same beats on all four branches and one with zero offsets has different ones. With the loops stopped the marks
  // come every 2L tuner lines. The first mark is found line by line, and each later one is held exactly one line
  // short of its known line while ALIGN_EN changes. The aligner then has read everything before the mark and has
  // taken its next offsets, so the change must wait for the window after.
  localparam int SWITCH_TRIALS = 4;

  task automatic align_switch();
    int lines_per_symbol;
    logic [31:0] ctrl;
    longint windows;
    int first_tag;
    int tag;
    int mark_line;
    int steps;
    bit aligned;
    real start;

    lines_per_symbol = 2 * (2048 + 64);
    ctrl = case_regs[case_reg_lines - 1][31:0] & ~CTRL_TIME_LOOP;
    if ((ctrl & CTRL_ALIGN) == 0)
      fail("the case leaves ALIGN_EN off");
    reg_write(ADDR_CTRL, ctrl);
    for (int t = 0; t < 128; t++) begin
      switch_beats[t] = 0;
      switch_differs[t] = 0;
    end
    switch_tag = -1;
    switch_watch = 1;

    // First mark, found line by line from 24 lines ahead of one symbol after a window start
    windows = u_fft.windows;
    wait (u_fft.windows > windows);
    first_tag = (u_fft.last_tag + 1) % 128;
    mark_line = u_tuner.line + lines_per_symbol - 24;
    hold_tuner_at(mark_line);
    step_to_mark(first_tag, 48, steps);
    if (steps == 0)
      fail($sformatf("the aligner read mark %0d by line %0d", first_tag, mark_line));
    mark_line = u_tuner.line;
    $display("align switch: mark %0d read with line %0d", first_tag, mark_line);

    // ALIGN_EN off, on, off, on, each one line before a mark
    for (int k = 1; k <= SWITCH_TRIALS; k++) begin
      tag = (first_tag + k) % 128;
      mark_line += lines_per_symbol;
      hold_tuner_at(mark_line - 1);
      aligned = (k % 2 == 0);
      reg_write(ADDR_CTRL, aligned ? ctrl : ctrl & ~CTRL_ALIGN);
      wait_us(2.0);
      step_to_mark(tag, 8, steps);
      if (steps != 1)
        fail($sformatf("mark %0d read after %0d more lines from line %0d, expected 1", tag, steps, mark_line - 1));
      u_tuner.stop_line = -1;
    end

    // Windows: the change of each trial shows from the window after its mark on
    start = $realtime;
    tag = (first_tag + SWITCH_TRIALS + 1) % 128;
    while (switch_beats[tag] < 2048 && $realtime - start < 700000.0)
      #(1000.0);
    for (int k = 0; k <= SWITCH_TRIALS + 1; k++) begin
      tag = (first_tag + k) % 128;
      aligned = (k % 2 == 1) || (k == 0);
      $display("align switch: window %0d, %0d beats, %0d differ between branches, %s offsets expected", tag,
               switch_beats[tag], switch_differs[tag], aligned ? "settled" : "zero");
      if (switch_beats[tag] != 2048)
        fail($sformatf("window %0d has %0d beats", tag, switch_beats[tag]));
      else if (aligned && switch_differs[tag] != 0)
        fail($sformatf("window %0d: %0d beats differ between branches, expected the settled offsets", tag,
                       switch_differs[tag]));
      else if (!aligned && switch_differs[tag] < 1024)
        fail($sformatf("window %0d: %0d beats differ between branches, expected the offsets of zero", tag,
                       switch_differs[tag]));
    end
    switch_watch = 0;
  endtask

  // Drives a whole case: write groups between tuner lines, checks by result count, end checks per phase
  task automatic run_case(input string name);
    int group_start;
    int group_end;
    int sample;
    int phase;
    load_case(name);
    u_tuner.stop_line = 0;
    u_tuner.start(u_tuner.LIST);
    group_start = 0;
    phase = 0;
    while (group_start < case_reg_lines) begin
      sample = int'(case_regs[group_start][75:44]);
      group_end = group_start;
      while (group_end < case_reg_lines && int'(case_regs[group_end][75:44]) == sample)
        group_end++;

      u_tuner.stop_line = sample;
      wait (u_tuner.line == sample);
      repeat (4) @(negedge clk_adc);
      if (phase > 0)
        case_end_checks(phase - 1);
      for (int k = group_start; k < group_end; k++)
        reg_write(case_regs[k][43:32], case_regs[k][31:0]);
      wait_us(2.0);
      u_tuner.stop_line = (group_end < case_reg_lines) ? int'(case_regs[group_end][75:44]) : -1;
      case_group_applied(phase, case_regs[group_end - 1][31:0]);
      case_result_checks(phase);
      if (name == "isdbt_2k_g32_align_switch")
        align_switch();
      group_start = group_end;
      phase++;
    end

    wait (u_tuner.list_done);
    case_end_checks(phase - 1);
    if (case_checked != case_check_lines)
      fail($sformatf("%0d of %0d case checks done", case_checked, case_check_lines));
    if (case_fft_lines > 0 && u_fft.expected_next != case_fft_lines)
      fail($sformatf("%0d FFT beats, the case expects %0d", u_fft.expected_next, case_fft_lines));
    $display("case %s: %0d checks, %0d FFT beats compared, %0d tuner lines", name, case_checked,
             u_fft.expected_next, u_tuner.line);
  endtask

  // Window length follows the CTRL word of each group
  task automatic case_group_applied(input int phase, input logic [31:0] ctrl);
    u_fft.n_len = fft_n(int'(ctrl[3:2]));
    if (phase > 0)
      u_fft.restarts_allowed += 2;
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Ignored results: the loop registers after every result, judged against the previous result's update

  typedef struct packed {
    logic [15:0]       results;
    logic [15:0]       timing_error;
    logic [13:0]       peak_pos;
    logic              locked;
    logic [3:0]        faded;
    logic [3:0]        clamp;
    logic [3:0][23:0]  freq;
    logic [3:0][8:0]   offset;
    logic [3:0][12:0]  metric;
  } loop_view_t;

  bit hold_watching = 0;
  bit hold_gaps_allowed = 0;
  bit hold_watch_done = 0;
  int hold_ignored = 0;
  int hold_resumed = 0;
  int hold_after_slip = 0;
  int hold_after_offset = 0;
  int hold_after_both = 0;

  task automatic read_loop_view(output loop_view_t view);
    logic [31:0] data;
    reg_read(ADDR_SYMBOLS, data);
    view.results = data[15:0];
    reg_read(ADDR_TIMING, data);
    view.timing_error = data[15:0];
    view.peak_pos = data[29:16];
    reg_read(ADDR_STATUS, data);
    view.faded = data[3:0];
    view.clamp = data[7:4];
    view.locked = data[12];
    for (int b = 0; b < 4; b++) begin
      reg_read(ADDR_FREQ + 12'(4 * b), data);
      view.freq[b] = data[23:0];
      reg_read(ADDR_BRANCH + 12'(4 * b), data);
      view.offset[b] = data[8:0];
      view.metric[b] = data[28:16];
    end
  endtask

  // With both loops on, the registers tell which results are ignored: after a result that moved an offset the
  // next two, and after one with a timing error alone the next one. An ignored result must leave the frequency
  // words, offsets, FADED and CLAMP alone, and the first result after it must move the frequency word of a
  // branch that is not faded, since the cases keep a frequency error on every branch.
  task automatic hold_watch();
    loop_view_t previous;
    loop_view_t current;
    logic [31:0] data;
    int hold;
    bit resuming;
    bit slip;
    bit moved;
    logic [3:0] changed;
    hold = 0;
    resuming = 0;
    read_loop_view(previous);
    while (hold_watching) begin
      reg_read(ADDR_SYMBOLS, data);
      if (data[15:0] == previous.results) begin
        #(2000.0);
        continue;
      end

      // Updates settle within 1.3 us of the result, and status snapshots within 0.5 us
      wait_us(5.0);
      read_loop_view(current);
      if (current.results != previous.results + 16'd1) begin
        if (hold_gaps_allowed)
          $display("hold check: SYMBOLS went from %0d to %0d while the bus was busy, tracking starts again",
                   previous.results, current.results);
        else
          fail($sformatf("hold check: SYMBOLS went from %0d to %0d between two reads", previous.results,
                         current.results));
        hold = 0;
        resuming = 0;
        previous = current;
        continue;
      end
      if (current.locked != (current.timing_error == 16'd0))
        fail($sformatf("hold check: result %0d has LOCKED %b with a timing error of %0d", current.results,
                       current.locked, $signed(current.timing_error)));

      if (hold > 0) begin
        $display("hold check: result %0d ignored, timing error %0d", current.results,
                 $signed(current.timing_error));
        if (current.freq != previous.freq)
          fail($sformatf("hold check: ignored result %0d moved FREQ0-3 from %06h %06h %06h %06h to %06h %06h %06h %06h",
                         current.results, previous.freq[0], previous.freq[1], previous.freq[2], previous.freq[3],
                         current.freq[0], current.freq[1], current.freq[2], current.freq[3]));
        if (current.offset != previous.offset)
          fail($sformatf("hold check: ignored result %0d moved the offsets from %0d %0d %0d %0d to %0d %0d %0d %0d",
                         current.results, $signed(previous.offset[0]), $signed(previous.offset[1]),
                         $signed(previous.offset[2]), $signed(previous.offset[3]), $signed(current.offset[0]),
                         $signed(current.offset[1]), $signed(current.offset[2]), $signed(current.offset[3])));
        if (current.faded != previous.faded || current.clamp != previous.clamp)
          fail($sformatf("hold check: ignored result %0d moved FADED from %b to %b and CLAMP from %b to %b",
                         current.results, previous.faded, current.faded, previous.clamp, current.clamp));
        if (current.timing_error == previous.timing_error && current.peak_pos == previous.peak_pos &&
            current.metric == previous.metric)
          fail($sformatf("hold check: ignored result %0d left TIMING and the peak metrics as they were",
                         current.results));
        hold_ignored++;
        hold--;
        resuming = hold == 0;
      end else begin
        moved = current.offset != previous.offset;
        slip = current.timing_error != 16'd0;
        $display("hold check: result %0d acts, timing error %0d, offsets %0d %0d %0d %0d%s", current.results,
                 $signed(current.timing_error), $signed(current.offset[0]), $signed(current.offset[1]),
                 $signed(current.offset[2]), $signed(current.offset[3]), moved ? " (moved)" : "");
        if (resuming) begin
          changed = 4'b0000;
          for (int b = 0; b < 4; b++)
            changed[b] = current.freq[b] != previous.freq[b];
          if ((changed & ~current.faded) == 4'b0000 && current.faded != 4'b1111)
            fail($sformatf("hold check: result %0d, the first after a hold, left FREQ0-3 at %06h %06h %06h %06h",
                           current.results, current.freq[0], current.freq[1], current.freq[2], current.freq[3]));
          hold_resumed++;
        end
        resuming = 0;
        if (moved && slip)
          hold_after_both++;
        else if (moved)
          hold_after_offset++;
        else if (slip)
          hold_after_slip++;
        hold = moved ? 2 : (slip ? 1 : 0);
      end
      previous = current;
    end
    hold_watch_done = 1;
  endtask

  task automatic start_hold_watch();
    hold_watching = 1;
    hold_watch_done = 0;
    fork
      hold_watch();
    join_none
  endtask

  // The least a run must judge, so that a run whose stimulus no longer forces the holds fails
  task automatic stop_hold_watch(input int slip_alone, input int both, input int ignored, input int resumed);
    hold_watching = 0;
    wait (hold_watch_done);
    $display("hold check: %0d slips alone, %0d offset moves alone, %0d both; %0d results ignored, %0d resumed",
             hold_after_slip, hold_after_offset, hold_after_both, hold_ignored, hold_resumed);
    if (hold_after_slip < slip_alone || hold_after_both < both || hold_ignored < ignored || hold_resumed < resumed)
      fail($sformatf("hold check: expected at least %0d slips alone, %0d both, %0d ignored and %0d resumed",
                     slip_alone, both, ignored, resumed));
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Backlog measurement: clk_dsp stops while the front writes, then the core drains at one sample a slot

  task automatic backlog_measure(input int std, input real hold_us);
    real backlog;
    real drain_slots;
    dsp_hold = 1;
    wait_us(hold_us);
    dsp_hold = 0;
    backlog = hold_us * 1000.0 / (cycles_per_sample(std) * dsp_period);
    drain_slots = backlog / (1.0 - 13.0 / cycles_per_sample(std));
    $display("backlog of about %0.0f samples, drained in about %0.0f slots", backlog, drain_slots);
    wait_dsp(40);
    u_fft.measure = 1;
    wait_dsp(int'(0.6 * drain_slots * 13.0));
    u_fft.measure = 0;
    if (u_fft.measure_count < 200)
      fail($sformatf("only %0d beat pairs measured with a backlog", u_fft.measure_count));
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Combiner phases for a busy core: back to back, and single carriers with all branches in one cycle

  bit combiner_busy = 0;
  bit combiner_done = 0;

  task automatic combiner_load();
    while (combiner_busy) begin
      u_mrc.mode = u_mrc.STREAM;
      wait_dsp(2000);
      u_mrc.mode = u_mrc.SINGLE;
      wait_dsp(400);
    end
    drain_combiner();
    combiner_done = 1;
  endtask

  // Complete the carriers that some branches have started, then stop
  task automatic drain_combiner();
    int cycles;
    u_mrc.mode = u_mrc.DRAIN;
    cycles = 0;
    while (u_mrc.index[0] != u_mrc.index[1] || u_mrc.index[0] != u_mrc.index[2] ||
           u_mrc.index[0] != u_mrc.index[3] || u_mrc.pending[0] || u_mrc.pending[1] || u_mrc.pending[2] ||
           u_mrc.pending[3]) begin
      wait_dsp(1);
      cycles++;
      if (cycles > 2000) begin
        fail("combiner branches never took their last beats");
        break;
      end
    end
    u_mrc.mode = u_mrc.OFF;
    wait_dsp(20);
    if (u_mrc.expected.size() != 0)
      fail($sformatf("%0d combined carriers never delivered", u_mrc.expected.size()));
  endtask

  task automatic check_carrier_count();
    logic [31:0] data;
    wait_us(3.0);
    reg_read(ADDR_CARRIERS, data);
    if (data !== 32'(u_mrc.carriers_since_reset))
      fail($sformatf("CARRIERS reads %0d, %0d delivered", data, u_mrc.carriers_since_reset));
  endtask

  task automatic mrc_figures();
    figure("mrc_cycles_per_carrier", real'(u_mrc.stream_interval_max));
    figure("mrc_latency_cycles", real'(u_mrc.latency_worst));
    $display("combiner: %0d carriers, %0d latencies checked, worst %0d back to back, %0d single; mean interval %0.2f",
             u_mrc.carriers_out, u_mrc.latency_checked, u_mrc.latency_worst_stream, u_mrc.latency_worst_single,
             u_mrc.stream_interval_count > 0 ? real'(u_mrc.stream_interval_sum) / u_mrc.stream_interval_count : 0.0);
    if (u_mrc.stream_interval_count < 50)
      fail("too few back-to-back carriers measured");
    if (u_mrc.latency_worst_single == 0 || u_mrc.latency_worst_stream == 0)
      fail("latency not measured in both arrival patterns");
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Branch enable

  task automatic expect_mrc_ctrl(input string text);
    expect_reg(ADDR_MRC_CTRL, 32'hFFFFFFFF, 32'(mrc_ctrl), text);
  endtask

  // Carriers under each MRC_CTRL value so far, how often a carrier took a value older than the newest, and how
  // often a value came too late for the carrier
  task automatic mask_summary(input string text);
    string counts;
    counts = "";
    for (int m = 0; m < 32; m++)
      if (m < 16 || u_mrc.mask_carriers[m] != 0)
        counts = {counts, $sformatf(" %h:%0d", 5'(m), u_mrc.mask_carriers[m])};
    $display("branch enable %s: %0d MRC_CTRL writes, carriers per value%s; %0d on an older value, %0d changes, %0d %s",
             text, enable_writes, counts, u_mrc.mask_late, u_mrc.mask_moves, u_mrc.mask_timed,
             "with a later value ruled out");
  endtask

  // Wait until the carriers of the list before line k have left
  task automatic wait_list_out(input int k, input string text);
    int cycles;
    cycles = 0;
    while (u_mrc.list_checked < k) begin
      wait_dsp(1);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("%s: %0d of %0d list carriers out", text, u_mrc.list_checked, k));
        break;
      end
    end
  endtask

  // Lines first to last - 1 of the loaded list, from a drained combiner: settled groups, each written and given
  // 0.6 us to reach the clk_dsp copy, and writes while a carrier is partly taken. The value written is the line's
  // MRC_CTRL after the write, BRANCH_EN with DROP_FADED above it.
  task automatic play_list(input int first, input int last, output int partly);
    logic [23:0] control;
    longint base;
    int next;
    int cycles;
    base = u_mrc.index[0] - first;
    u_mrc.list_stop = first;
    u_mrc.mode = u_mrc.LIST;
    partly = 0;
    for (int k = first; k < last; k++) begin
      control = u_mrc.list_in[k][231:208];
      if (control[15:12] == 4'd1) begin
        wait_list_out(k, "settle");
        reg_write(ADDR_MRC_CTRL, 32'({control[16], control[3:0]}));
        wait_us(0.6);
        next = k + 1;
        while (next < last && u_mrc.list_in[next][223:220] != 4'd1)
          next++;
        u_mrc.list_stop = next;
      end else if (control[15:12] == 4'd2) begin
        cycles = 0;
        while (u_mrc.index[0] - base <= k && cycles < 20000) begin
          @(negedge core_clk);
          cycles++;
        end
        if (u_mrc.index[3] - base <= k)
          partly++;
        reg_write(ADDR_MRC_CTRL, 32'({control[16], control[3:0]}));
      end
    end
    wait_list_out(last, "list end");
    u_mrc.mode = u_mrc.OFF;
  endtask

  // The model's branch enable list: settled groups under every value, and writes while a carrier is partly taken
  task automatic run_enable_list();
    int count;
    int partly;
    need_file({cases_dir, "mrc_enable_info.hex"});
    $readmemh({cases_dir, "mrc_enable_info.hex"}, case_info, 0, 0);
    count = int'(case_info[0]);
    u_mrc.load({cases_dir, "mrc_enable_in.hex"}, {cases_dir, "mrc_enable_out.hex"}, count);
    play_list(0, count, partly);
    $display("branch enable list: %0d carriers, %0d under the value after a write mid-carrier, %0d writes %s",
             u_mrc.list_checked, u_mrc.list_after, partly, "with branch 3 of the carrier still to come");
    if (u_mrc.list_checked != count)
      fail($sformatf("%0d of %0d branch enable carriers out", u_mrc.list_checked, count));
    if (u_mrc.list_after == 0 || partly == 0)
      fail("no write of the list landed inside a carrier");
  endtask

  // Verdicts of every carrier out so far, which wait while the faded flags are watched
  task automatic settle_verdicts();
    int cycles;
    cycles = 0;
    while (u_mrc.verdicts.size() != 0 && cycles < 2000) begin
      wait_dsp(1);
      cycles++;
    end
    if (u_mrc.verdicts.size() != 0)
      fail($sformatf("%0d combiner verdicts still wait after 2000 cycles", u_mrc.verdicts.size()));
  endtask

  // A carrier whose first beats issue before a write and the others after it keeps the value from before its
  // first issue, for every set of early branches. The write inverts BRANCH_EN, or with drop it inverts
  // DROP_FADED under BRANCH_EN 0xF.
  task automatic staggered_carriers(input bit drop = 0);
    logic [4:0] old_mask;
    logic [4:0] new_mask;
    longint masked;
    longint carriers;
    int cycles;
    u_mrc.gap_cycles = 0;
    for (int early = 1; early < 15; early++) begin
      if (drop) begin
        old_mask = (early % 2 == 1) ? 5'h1F : 5'h0F;
        new_mask = old_mask ^ 5'h10;
      end else begin
        old_mask = (early % 2 == 1) ? 5'h0F : 5'h00;
        new_mask = old_mask ^ 5'h0F;
      end
      reg_write(ADDR_MRC_CTRL, 32'(old_mask));
      wait_us(0.6);
      settle_verdicts();
      masked = u_mrc.mask_carriers[old_mask];
      carriers = u_mrc.carriers_out;
      u_mrc.held_back = ~4'(early);
      u_mrc.mode = u_mrc.SINGLE;
      wait_dsp(40);
      reg_write(ADDR_MRC_CTRL, 32'(new_mask));
      wait_us(0.6);
      u_mrc.held_back = 4'b0000;
      cycles = 0;
      while (u_mrc.carriers_out == carriers && cycles < 200) begin
        wait_dsp(1);
        cycles++;
      end
      drain_combiner();
      settle_verdicts();
      if (u_mrc.carriers_out != carriers + 1 || u_mrc.mask_carriers[old_mask] != masked + 1)
        fail($sformatf("branches %b ahead of a write: %0d carriers, %0d under MRC_CTRL %h", 4'(early),
                       u_mrc.carriers_out - carriers, u_mrc.mask_carriers[old_mask] - masked, old_mask));
    end
    u_mrc.gap_cycles = 3;
  endtask

  // MRC_CTRL writes at random times and widths while carriers flow. A read right behind a write returns the hclk
  // register, whatever value the combiner still uses. DROP_FADED is written only with mask_writer_drop.
  bit mask_writing = 0;
  bit mask_writer_done = 0;
  bit mask_writer_drop = 0;

  task automatic mask_writer();
    logic [31:0] data;
    logic [31:0] read_back;
    while (mask_writing) begin
      if ($urandom_range(0, 3) == 0)
        #(20.0 * $urandom_range(1, 10));
      else
        #(150.0 * $urandom_range(1, 8));
      data = $urandom;
      data[4] = data[4] & mask_writer_drop;
      case ($urandom_range(0, 5))
        0: u_ahb.write(ADDR_MRC_CTRL + 12'(1 + $urandom_range(0, 2)), data, 3'd0);
        1: u_ahb.write(ADDR_MRC_CTRL, data, 3'd0);
        2: u_ahb.write(ADDR_MRC_CTRL + 12'd2, data, 3'd1);
        3: u_ahb.write(ADDR_MRC_CTRL, data, 3'd1);
        default: begin
          u_ahb.write_read(ADDR_MRC_CTRL, data, read_back);
          if (read_back !== 32'(data[4:0]))
            fail($sformatf("MRC_CTRL read right behind a write of %08h returns %08h", data, read_back));
        end
      endcase
    end
    mask_writer_done = 1;
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Faded flags on the register port, for the combiner under DROP_FADED

  // SYMBOLS is read in short steps, and STATUS once a result's update is over. A status copy is at most 0.5 us
  // old and the loop controller sets the flags within 155 clk_dsp cycles of its result, so a result that SYMBOLS
  // shows first at t_new and not yet at t_old changes the flags between t_old - 0.5 us and t_new + 1.3 us. A fall
  // of SYMBOLS is a restart or a clk_dsp reset, and the run enters the flags that these clear itself.
  localparam real COPY_AGE_NS = 500.0;
  localparam real FLAG_UPDATE_NS = 1300.0;
  localparam real FADE_MARGIN_NS = 100.0;
  localparam real FADE_STEP_NS = 600.0;

  bit          fade_watching = 0;
  bit          fade_watch_done = 1;
  bit          fade_events = 0;
  logic [3:0]  faded_now = 4'b0000;
  logic [15:0] fade_count = '0;
  int          fade_results = 0;
  int          fade_event_checks = 0;
  real         fade_result_ns [$];
  real         fade_window_from = 0.0;
  real         fade_window_to = 0.0;

  task automatic fade_watch();
    logic [31:0] data;
    logic [31:0] events;
    logic [3:0]  flags;
    real old_ns;
    real new_ns;
    reg_read(ADDR_SYMBOLS, data);
    fade_count = data[15:0];
    old_ns = $realtime;
    while (fade_watching) begin
      u_mrc.fade_known_ns = old_ns - COPY_AGE_NS - FADE_MARGIN_NS;
      #(FADE_STEP_NS);
      reg_read(ADDR_SYMBOLS, data);
      if (data[15:0] == fade_count) begin
        old_ns = $realtime;
        continue;
      end
      new_ns = $realtime;
      if (data[15:0] < fade_count) begin
        fade_count = data[15:0];
        old_ns = new_ns;
        continue;
      end
      if (data[15:0] != fade_count + 16'd1)
        fail($sformatf("faded flags: SYMBOLS went from %0d to %0d in %0.0f ns", fade_count, data[15:0],
                       new_ns - old_ns));
      fade_count = data[15:0];

      // The flags once the update and its status snapshot are surely over
      #(FLAG_UPDATE_NS + COPY_AGE_NS + 2.0 * FADE_MARGIN_NS);
      reg_read(ADDR_STATUS, data);
      flags = data[3:0];
      fade_window_from = old_ns - COPY_AGE_NS - FADE_MARGIN_NS;
      fade_window_to = new_ns + FLAG_UPDATE_NS + FADE_MARGIN_NS;
      u_mrc.fade_change(flags, fade_window_from, fade_window_to);
      $display("faded flags %b after result %0d, set between %0.0f and %0.0f ns", flags, fade_count,
               fade_window_from, fade_window_to);

      // A rising flag raises the FADED event with the snapshot that carries it, and nothing else does
      if (fade_events) begin
        reg_read(ADDR_IRQ_STATUS, events);
        if (events[1] !== ((flags & ~faded_now) != 4'b0000))
          fail($sformatf("IRQ_STATUS.FADED is %b after flags %b turned %b", events[1], faded_now, flags));
        if (events[1])
          reg_write(ADDR_IRQ_STATUS, IRQ_FADED);
        fade_event_checks++;
      end
      faded_now = flags;
      fade_result_ns.push_back(new_ns);
      fade_results++;
      reg_read(ADDR_SYMBOLS, data);
      if (data[15:0] == fade_count)
        old_ns = $realtime;
    end
    fade_watch_done = 1;
  endtask

  task automatic start_fade_watch(input logic [3:0] flags);
    wait (fade_watch_done);
    faded_now = flags;
    u_mrc.fade_tracking = 1;
    fade_watching = 1;
    fade_watch_done = 0;
    fork
      fade_watch();
    join_none
  endtask

  // While the watch stands, verdicts wait
  task automatic stop_fade_watch();
    fade_watching = 0;
    wait (fade_watch_done);
  endtask

  // The last verdicts, under the flags as they stand
  task automatic end_fade_tracking();
    stop_fade_watch();
    u_mrc.fade_tracking = 0;
    wait_dsp(4);
    if (u_mrc.verdicts.size() != 0)
      fail($sformatf("%0d combiner verdicts left", u_mrc.verdicts.size()));
  endtask

  // A restart or a clk_dsp reset clears every flag
  task automatic fade_clear(input real from_ns, input real to_ns);
    u_mrc.fade_change(4'b0000, from_ns, to_ns, 1);
    faded_now = 4'b0000;
  endtask

  task automatic wait_faded(input logic [3:0] flags, input real limit_us, input string text);
    real start;
    start = $realtime;
    while (faded_now != flags) begin
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: faded flags %b after %0g us, waiting for %b", text, faded_now, limit_us, flags));
        break;
      end
      #(1000.0);
    end
  endtask

  // Every carrier judged over the next stretch had its branches combined as one of the allowed sets, bit K of
  // allowed standing for the set K. Verdicts come up to 1.3 us after a carrier leaves, so the stretch starts
  // 2 us from now.
  task automatic expect_enables(input logic [15:0] allowed, input real time_us, input string text);
    longint counts [16];
    longint judged;
    longint matching;
    string text_counts;
    wait_us(2.0);
    for (int m = 0; m < 16; m++)
      counts[m] = u_mrc.enable_carriers[m];
    judged = u_mrc.judged;
    wait_us(time_us);
    matching = 0;
    text_counts = "";
    for (int m = 0; m < 16; m++) begin
      if (allowed[m])
        matching += u_mrc.enable_carriers[m] - counts[m];
      if (u_mrc.enable_carriers[m] != counts[m])
        text_counts = {text_counts, $sformatf(" %b:%0d", 4'(m), u_mrc.enable_carriers[m] - counts[m])};
    end
    $display("%s: carriers by branches combined%s", text, text_counts);
    if (u_mrc.judged - judged < 10 || matching != u_mrc.judged - judged)
      fail($sformatf("%s: %0d of %0d carriers combined as allowed (%b)", text, matching, u_mrc.judged - judged,
                     allowed));
  endtask

  task automatic start_mask_writer();
    mask_writer_drop = 1;
    mask_writing = 1;
    mask_writer_done = 0;
    fork
      mask_writer();
    join_none
  endtask

  task automatic stop_mask_writer();
    mask_writing = 0;
    wait (mask_writer_done);
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Drop case: the model's faded flags after every result, with the combiner under DROP_FADED throughout. The
  // faded branch list is played in sections, each while the flags hold its value. Carriers are held back across
  // two results, and random carriers and MRC_CTRL writes run across the others.

  bit drop_traffic_stop = 0;
  bit drop_traffic_done = 0;
  int drop_played = 0;
  int drop_held = 0;

  // Register writes of the case after a count of results
  task automatic drop_writes(input string name);
    logic [31:0] info [0:0];
    logic [59:0] lines [0:15];
    int count;
    need_file({cases_dir, name, "_writes_info.hex"});

    // The count goes through a local array because Verilator 5.046, when tracing, crashes on a $readmemh into a
    // module's memory from a forked process.
    $readmemh({cases_dir, name, "_writes_info.hex"}, info, 0, 0);
    count = int'(info[0]);
    need_file({cases_dir, name, "_writes.hex"});
    $readmemh({cases_dir, name, "_writes.hex"}, lines, 0, count - 1);
    for (int k = 0; k < count; k++) begin
      wait (fade_results >= int'(lines[k][59:44]));
      reg_write(lines[k][43:32], lines[k][31:0]);
      $display("register %03h written with %08h after result %0d", lines[k][43:32], lines[k][31:0], fade_results);
    end
  endtask

  // One carrier whose early branches issue before a result and the others after its update. It keeps the flags
  // of the cycle before its first issue.
  task automatic held_across_result(input logic [3:0] early, input int seen);
    longint carriers;
    real held_ns;
    int cycles;
    carriers = u_mrc.carriers_out;
    u_mrc.gap_cycles = 0;
    u_mrc.held_back = ~early;
    u_mrc.mode = u_mrc.SINGLE;
    wait_dsp(40);
    held_ns = $realtime;
    while (fade_results == seen && $realtime - held_ns < 100000.0)
      wait_us(1.0);
    if (fade_window_to + 500.0 > $realtime)
      #(fade_window_to + 500.0 - $realtime);
    u_mrc.held_back = 4'b0000;
    cycles = 0;
    while (u_mrc.carriers_out == carriers && cycles < 200) begin
      wait_dsp(1);
      cycles++;
    end
    drain_combiner();
    if (fade_results > seen && fade_window_from > held_ns) begin
      drop_held++;
      $display("carrier with branches %b issued before result %0d and the others after its update", early,
               seen + 1);
    end else begin
      $display("carrier held from %0.0f ns missed result %0d, which came between %0.0f and %0.0f ns", held_ns,
               seen + 1, fade_window_from, fade_window_to);
    end
  endtask

  task automatic drop_traffic(input int starts[$], input int count);
    int section;
    int seen;
    int partly;
    int last;
    real next_ns;
    section = 0;
    seen = 0;
    reg_write(ADDR_MRC_CTRL, 32'h1F);
    u_mrc.valid_percent = 80;
    u_mrc.ready_percent = 85;
    u_mrc.mode = u_mrc.RANDOM;
    start_mask_writer();
    while (!drop_traffic_stop && section < starts.size()) begin
      wait (fade_results > seen || drop_traffic_stop);
      if (drop_traffic_stop)
        break;
      seen = fade_results;
      stop_mask_writer();
      drain_combiner();

      // The section of the flags that hold now, once
      if (faded_now == u_mrc.list_in[starts[section]][231:228]) begin
        last = (section + 1 < starts.size()) ? starts[section + 1] : count;
        play_list(starts[section], last, partly);
        $display("faded branch list: section of flags %b, lines %0d to %0d, %0d writes with branch 3 to come",
                 faded_now, starts[section], last - 1, partly);
        if (fade_results != seen)
          fail($sformatf("faded branch list: a result came while the section of flags %b played", faded_now));
        drop_played++;
        section++;
      end
      if (seen == 1)
        staggered_carriers(1);

      // Across the next result: a held-back carrier after results 2 and 4, random traffic otherwise
      reg_write(ADDR_MRC_CTRL, 32'h1F);
      u_mrc.mode = u_mrc.RANDOM;
      if (seen == 2 || seen == 4) begin
        next_ns = 2.0 * fade_result_ns[seen - 1] - fade_result_ns[seen - 2];
        if (next_ns - 20000.0 > $realtime)
          #(next_ns - 20000.0 - $realtime);
        drain_combiner();
        held_across_result((seen == 2) ? 4'b0001 : 4'b0111, seen);
        u_mrc.mode = u_mrc.RANDOM;
      end
      start_mask_writer();
    end
    wait_us(20.0);
    stop_mask_writer();
    drain_combiner();
    drop_traffic_done = 1;
  endtask

  task automatic drop_case();
    int count;
    int starts [$];
    watchdog_us = $realtime / 1000.0 + 3500.0;
    $display("faded branches left out, from %0t", $time);
    reset_all();
    need_file({cases_dir, "mrc_drop_info.hex"});
    $readmemh({cases_dir, "mrc_drop_info.hex"}, case_info, 0, 0);
    count = int'(case_info[0]);
    u_mrc.load({cases_dir, "mrc_drop_in.hex"}, {cases_dir, "mrc_drop_out.hex"}, count);
    for (int k = 0; k < count; k++)
      if (k == 0 || u_mrc.list_in[k][231:228] != u_mrc.list_in[k - 1][231:228])
        starts.push_back(k);
    u_mrc.fade_restart(4'b0000);
    fade_events = 1;
    start_fade_watch(4'b0000);
    drop_traffic_stop = 0;
    drop_traffic_done = 0;
    fork
      drop_writes("dvbt_2k_g32_drop");
      drop_traffic(starts, count);
    join_none
    run_case("dvbt_2k_g32_drop");
    drop_traffic_stop = 1;
    wait (drop_traffic_done);
    end_fade_tracking();
    fade_events = 0;
    check_carrier_count();
    mask_summary("under DROP_FADED");
    $display("faded branches: %0d results watched, %0d FADED events checked, %0d of %0d list sections, %0d %s, %0d %s, %0d %s",
             fade_results, fade_event_checks, drop_played, starts.size(), drop_held,
             "carriers held across a result", u_mrc.fade_open, "carriers inside a flag change",
             u_mrc.fade_late, "with a new flag");
    if (drop_played != starts.size())
      fail($sformatf("%0d of %0d sections of the faded branch list played", drop_played, starts.size()));
    if (u_mrc.list_checked != count)
      fail($sformatf("%0d of %0d faded branch list carriers out", u_mrc.list_checked, count));
    if (drop_held < 2)
      fail($sformatf("%0d carriers held across a result's update, 2 wanted", drop_held));
    if (u_mrc.fade_open < 10)
      fail($sformatf("%0d carriers started while a faded flag changed", u_mrc.fade_open));
    if (fade_event_checks < 6)
      fail($sformatf("FADED events checked at %0d results", fade_event_checks));
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // DROP_FADED through each reset alone. Random tuner samples with the frequency loop on and THRESHOLD at its
  // maximum fade all four branches at every result, and with MRC_CTRL 0x1B a carrier shows whether the flags and
  // the clk_dsp copy of DROP_FADED hold: no branch combined while both do, branches 0, 1 and 3 once either clears.

  // dsp_rst_n clears the flags, and the copy holds DROP_FADED 0 until its first load, which brings 1 back. Only the
  // next result can show that, by fading all four branches again. MRC_CTRL is written in the first cycle after.
  task automatic dsp_drop_step(input real length_ns, input logic [4:0] value);
    logic [31:0] data;
    logic [4:0] previous;
    previous = mrc_ctrl;
    u_fft.restarts_allowed += 2;
    fork
      reset_pulse(PIN_DSP, length_ns);
    join_none
    wait (dsp_rst_n === 1'b0);
    fade_clear($realtime, $realtime);
    wait (dsp_rst_n === 1'b1);
    fork
      check_ready_release();
    join_none
    u_ahb.write_then_read(ADDR_MRC_CTRL, 32'(value), ADDR_MRC_CTRL, data, 1'b1);
    if (data !== 32'(value))
      fail($sformatf("MRC_CTRL written in the first cycle after dsp_rst_n reads %08h", data));
    expect_enables(16'(1) << previous[3:0] | 16'(1) << value[3:0], 20.0,
                   $sformatf("dsp_rst_n of %0.1f ns, flags cleared", length_ns > 0.0 ? length_ns : dsp_period));
    wait_faded(4'hF, 1500.0, "all four faded again after dsp_rst_n");
    wait_us(3.0);
    expect_enables(16'h0001, 10.0, "the first result after dsp_rst_n, DROP_FADED loaded again");
  endtask

  // hresetn: MRC_CTRL reads 0x0F at once and the copy keeps DROP_FADED through the reset. The reset snapshot
  // after the release brings 0x0F and RUN 0, which restarts the core, and the flags clear with that load. The
  // status copies read 0 through the reset, so the watch stops for it.
  task automatic hreset_drop_step(input real length_ns, input bit write_first);
    logic [31:0] data;
    real rise_ns;
    stop_fade_watch();
    fork
      reset_pulse(PIN_HCLK, length_ns);
    join_none
    wait (hresetn === 1'b0);
    wait (hresetn === 1'b1);
    rise_ns = $realtime;
    fade_clear(rise_ns, rise_ns + COPY_AGE_NS + FADE_MARGIN_NS);
    if (write_first) begin
      u_ahb.write_then_read(ADDR_MRC_CTRL, 32'h1B, ADDR_MRC_CTRL, data, 1'b1);
      if (data !== 32'h1B)
        fail($sformatf("MRC_CTRL written in the first cycle after hresetn reads %08h", data));
    end else begin
      u_ahb.read(ADDR_MRC_CTRL, data, 3'd2, 1'b1);
      if (data !== 32'h0F)
        fail($sformatf("MRC_CTRL read in the first cycle after hresetn is %08h", data));
    end
    wait_after_hreset(STATUS_SETTLE_NS + 100.0);
    start_fade_watch(4'b0000);
    expect_reg(ADDR_STATUS, 32'hF, 32'h0, "faded flags after the reset snapshot");
    wait_us(3.0);
    check_hreset_outcome(-1, $sformatf("of %0.1f ns with DROP_FADED and every branch faded",
                                       length_ns > 0.0 ? length_ns : hclk_period));
    if (u_mrc.hreset_old < ((length_ns > 0.0) ? 3 : 1))
      fail($sformatf("hresetn with DROP_FADED: %0d carriers under the old value during the reset", u_mrc.hreset_old));
    if (!write_first) begin
      expect_enables(16'h8000, 10.0, "after hresetn, reset value");
      reg_write(ADDR_MRC_CTRL, 32'h1B);
      wait_us(0.6);
    end
    expect_enables(16'h0800, 20.0, "after hresetn, DROP_FADED written again");
  endtask

  task automatic drop_resets();
    logic [31:0] data;
    $display("DROP_FADED through each reset alone, from %0t", $time);
    watchdog_us = $realtime / 1000.0 + 5000.0;
    u_mrc.fade_restart(4'b0000);
    start_fade_watch(4'b0000);
    reg_write(ADDR_THRESHOLD, 32'h1FFF);
    reg_write(ADDR_MRC_CTRL, 32'h1B);
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, CTRL_FREQ_LOOP));
    u_mrc.valid_percent = 90;
    u_mrc.ready_percent = 100;
    u_mrc.mode = u_mrc.RANDOM;
    wait_faded(4'hF, 1500.0, "all four faded");
    wait_us(3.0);
    expect_enables(16'h0001, 10.0, "all four faded");

    // adc_rst_n alone, shortest, with an MRC_CTRL write and a STATUS read in the first hclk cycle after it, then
    // long with an MRC_CTRL read there. Neither touches the flags or the copy.
    u_fft.restarts_allowed += 4;
    reset_pulse(PIN_ADC, 0.0);
    u_ahb.write_then_read(ADDR_MRC_CTRL, 32'h1D, ADDR_STATUS, data, 1'b1);
    if (data[3:0] !== 4'hF)
      fail($sformatf("STATUS read in the first cycle after adc_rst_n is %08h, every branch faded", data));
    expect_enables(16'h0001, 20.0, "after the shortest adc_rst_n");
    reset_pulse(PIN_ADC, 1000.0);
    u_ahb.read(ADDR_MRC_CTRL, data, 3'd2, 1'b1);
    if (data !== 32'h1D)
      fail($sformatf("MRC_CTRL read in the first cycle after adc_rst_n is %08h", data));
    expect_enables(16'h0001, 20.0, "after adc_rst_n of 1 us");
    expect_reg(ADDR_STATUS, 32'hF, 32'hF, "faded flags through adc_rst_n");

    // dsp_rst_n alone, long and shortest
    dsp_drop_step(1000.0, 5'h1E);
    dsp_drop_step(0.0, 5'h1B);

    // hresetn alone, shortest, then long once the flags are set again
    hreset_drop_step(0.0, 1);
    u_fft.restarts_allowed += 2;
    reg_write(ADDR_THRESHOLD, 32'h1FFF);
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, CTRL_FREQ_LOOP));
    wait_faded(4'hF, 1500.0, "all four faded after hresetn");
    hreset_drop_step(1000.0, 0);

    drain_combiner();
    end_fade_tracking();
    check_carrier_count();
    mask_summary("through the resets under DROP_FADED");
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Runs

  // Sustained DVB-T 2K with loops on, a busy combiner and polled registers
  task automatic test_workload();
    watchdog_us = 4200.0;
    reset_all();
    start_polling(3000.0);
    combiner_busy = 1;
    fork
      combiner_load();
    join_none
    fork
      begin
        wait (u_fft.windows >= 1);
        wait_us(20.0);
        backlog_measure(0, 8.0);
      end
    join_none
    u_fft.slips_possible = 1;
    $display("FIGURE load_from_ns %0.0f", $realtime);
    start_hold_watch();
    run_case("dvbt_2k_g32");
    stop_hold_watch(1, 2, 3, 2);
    $display("FIGURE load_to_ns %0.0f", $realtime);
    combiner_busy = 0;
    wait (combiner_done);
    stop_polling();
    check_carrier_count();
    figure("dvbt_cycles_per_sample", real'(u_fft.measure_max));
    $display("backlog spacing: %0d pairs, mean %0.3f", u_fft.measure_count,
             real'(u_fft.measure_sum) / (u_fft.measure_count > 0 ? u_fft.measure_count : 1));
    if (u_fft.measure_max > 13)
      fail($sformatf("%0d cycles per sample with a backlog", u_fft.measure_max));
    mrc_figures();
  endtask

  // ISDB-T with a slow core clock and a sustained input
  task automatic test_isdbt();
    logic [31:0] data;
    real fill;
    real fill_max;
    real fill_last;
    real ratio;
    int  l_len;
    watchdog_us = 5000.0;
    dsp_period = dsp_period * 1.005;
    reset_all();
    start_polling(3000.0);
    u_fft.n_len = 2048;
    l_len = 2048 + 64;
    ratio = front_ratio(1);
    reg_write(ADDR_CTRL, ctrl_word(1, 0, 0, 0));
    u_tuner.start(u_tuner.RANDOM);
    wait_windows(1, 700.0, "ISDB-T start");
    wait_us(25.0);
    backlog_measure(1, 20.0);
    wait_windows(2, 700.0, "ISDB-T after the hold");
    figure("isdbt_cycles_per_sample", real'(u_fft.measure_max));
    if (u_fft.measure_max > 15)
      fail($sformatf("%0d cycles per sample with a backlog", u_fft.measure_max));

    // Fill at each window start, from tuner strobes and slots read
    fill_max = 0.0;
    fill_last = 0.0;
    for (int k = 1; k < u_fft.start_cycles.size(); k++) begin
      fill = real'(u_fft.start_strobes[k] - u_fft.start_strobes[0]) * ratio - real'(k * l_len);
      if (fill > fill_max)
        fill_max = fill;
      fill_last = fill;
    end
    $display("ISDB-T fill change at window starts: last %0.1f, most %0.1f samples", fill_last, fill_max);
    if (fill_last > 4.0 || fill_last < -4.0)
      fail($sformatf("buffer fill moved by %0.1f samples over the run", fill_last));
    stop_polling();
    reg_read(ADDR_STATUS, data);
    if (data[11:8] != 0)
      fail($sformatf("STATUS overflow %b", data[11:8]));
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[2])
      fail("IRQ_STATUS overflow");

    // TIMING across results, then cleared by a restart of the core
    timing_stream(l_len, 2, 1000.0);
    reg_read(ADDR_TIMING, data);
    if (data == 0)
      fail("TIMING reads 0 before RUN is cleared, so its clearing cannot be judged");
    reg_write(ADDR_CTRL, ctrl_word(1, 0, 0, 0) & ~CTRL_RUN);
    wait_us(1.0);
    timing_cleared(l_len, "CTRL.RUN cleared");

    // The clean signal with the timing loop on, then hresetn, whose reset snapshot clears RUN
    u_fft.restarts_allowed += 2;
    run_case("isdbt_2k_g32_ties");
    reg_read(ADDR_TIMING, data);
    if (data == 0)
      fail("TIMING reads 0 after the results of the clean case, so its clearing by hresetn cannot be judged");
    reset_pulse(PIN_HCLK, 0.0);
    wait_us(1.5);
    timing_cleared(l_len, "hresetn");

    // ALIGN_EN switched one tuner line before a mark
    watchdog_us = $realtime / 1000.0 + 6000.0;
    reset_all();
    u_fft.slips_possible = 1;
    start_polling(3000.0);
    run_case("isdbt_2k_g32_align_switch");
    stop_polling();
  endtask

  function automatic int wrap_timing(input int value, input int l_len);
    int wrapped;
    wrapped = (value + l_len / 2) % l_len;
    if (wrapped < 0)
      wrapped += l_len;
    return wrapped - l_len / 2;
  endfunction

  // TIMING read on every hclk edge over several results. PEAK_POS and TIMING_ERROR come from one snapshot, so
  // every read but the cleared value 0 has TIMING_ERROR = wrap(PEAK_POS - (L - 1)).
  task automatic timing_stream(input int l_len, input int results, input real limit_us);
    logic [31:0] reads[$];
    logic [31:0] last;
    int seen;
    int torn;
    int checked;
    int peak;
    int error;
    real start;
    seen = 0;
    torn = 0;
    checked = 0;
    last = '0;
    start = $realtime;
    while (seen < results && $realtime - start < limit_us * 1000.0) begin
      u_ahb.read_repeat(ADDR_TIMING, 3000, reads);
      foreach (reads[k]) begin
        checked++;
        if (reads[k] == 0)
          continue;
        peak = int'(reads[k][29:16]);
        error = int'($signed(reads[k][15:0]));
        if (error != wrap_timing(peak - (l_len - 1), l_len)) begin
          torn++;
          if (torn <= 3)
            fail($sformatf("TIMING reads %08h: PEAK_POS %0d with TIMING_ERROR %0d, which gives %0d", reads[k], peak,
                           error, wrap_timing(peak - (l_len - 1), l_len)));
        end else if (reads[k] != last) begin
          if (last != 0)
            seen++;
          last = reads[k];
        end
      end
    end
    $display("TIMING read %0d times back to back, %0d new results, %0d reads with fields of two results", checked, seen,
             torn);
    if (seen < results)
      fail($sformatf("TIMING changed %0d times in %0g us of reads, %0d wanted", seen, limit_us, results));
  endtask

  // A restart of the core clears TIMING, SYMBOLS.RESULTS and LOCKED
  task automatic timing_cleared(input int l_len, input string text);
    logic [31:0] data;
    reg_read(ADDR_TIMING, data);
    $display("TIMING %08h after %s", data, text);
    if (data != 0)
      fail($sformatf("TIMING reads %08h (PEAK_POS %0d, TIMING_ERROR %0d) after %s, which restarts the core", data,
                     data[29:16], $signed(data[15:0]), text));
    expect_reg(ADDR_SYMBOLS, 32'hFFFF, 0, {"SYMBOLS.RESULTS after ", text});
    expect_reg(ADDR_STATUS, 32'h1000, 0, {"LOCKED after ", text});
  endtask

  // Open loop: every FFT beat against the model
  task automatic test_open_loop();
    int mismatches;
    bit entry_done;
    watchdog_us = 5500.0;
    reset_all();
    start_polling(5000.0);
    mismatches = -1;
    entry_done = 0;
    fork
      begin
        wait (u_tuner.line >= 9000 || u_tuner.list_done);
        if (!u_tuner.list_done) begin
          stop_polling();
          mismatches = u_fft.mismatches;
          occ_entry_adc();
          start_polling(5000.0);
        end
        entry_done = 1;
      end
    join_none
    run_case("dvbt_2k_g32_open");
    wait (entry_done);
    stop_polling();
    if (u_fft.expected_next < 3 * 2048)
      fail("fewer FFT beats compared than three windows");
    if (mismatches < 0)
      fail("the stimulus ended before the test-mode entry");
    else if (u_fft.mismatches != mismatches)
      fail($sformatf("%0d FFT beats after the test-mode entry of clk_adc differ from the model, so the front did not take exactly the strobe of the capture's launch edge",
                     u_fft.mismatches - mismatches));
    offsets_case();
  endtask

  // clk_adc, seen on the FFT beats of the open-loop case: the front stops between two strobes, a strobe is held on
  // the port while scan_en is high, and the capture's launch edge takes the next tuner sample. Any further pulse
  // would take a sample twice and shift every later beat.
  task automatic occ_entry_adc();
    @(posedge clk_adc);
    u_tuner.stop_line = u_tuner.line + 1;
    wait (u_tuner.line == u_tuner.stop_line);
    repeat (12) @(negedge clk_adc);

    // The core stops between beats
    forever begin
      @(negedge clk_dsp);
      if (fft_valid === 1'b0)
        break;
    end
    #(0.5);
    test_mode = 1'b1;
    scan_en = 1'b1;
    test_cap_adc = 1'b1;
    u_tuner.held = 1;
    repeat (40) @(negedge clk_adc);
    u_tuner.held = 0;
    repeat (4) @(negedge clk_adc);

    // Capture: the strobe comes for the eighth rising edge after scan_en falls
    #(0.5);
    scan_en = 1'b0;
    repeat (7) @(posedge clk_adc);
    u_tuner.stop_line = u_tuner.line + 1;
    u_tuner.once = 1;
    repeat (13) @(negedge clk_adc);
    #(0.5);
    scan_en = 1'b1;
    repeat (8) @(negedge clk_adc);

    all_clocks_low();
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_cap_adc = 1'b0;
    repeat (4) @(negedge clk_adc);
    u_tuner.stop_line = -1;
  endtask

  // Branches 2 and 3 read up to 150 samples behind the common position while the core waits at the head of the
  // data, and they write their words after branches 0 and 1. The words in use fit the ring, so no buffer may drop a
  // sample and the windows must go on.
  bit offset_watching = 0;
  bit offset_watch_done = 0;

  task automatic offset_watch();
    logic [31:0] data;
    logic [31:0] branch [4];
    longint beats;
    while (offset_watching) begin
      #(5000.0);
      reg_read(ADDR_STATUS, data);
      if (data[11:8] == 0)
        continue;
      for (int b = 0; b < 4; b++)
        reg_read(ADDR_BRANCH + 12'(4 * b), branch[b]);
      beats = u_fft.beats;
      wait_us(30.0);
      fail($sformatf("OVERFLOW %b with offsets %0d %0d %0d %0d, clk_dsp never held, and %0d FFT beats in the 30 us after",
                     data[11:8], $signed(branch[0][8:0]), $signed(branch[1][8:0]), $signed(branch[2][8:0]),
                     $signed(branch[3][8:0]), u_fft.beats - beats));
      break;
    end
    offset_watch_done = 1;
  endtask

  task automatic offsets_case();
    longint windows;
    int expected;
    u_fft.compare = 0;
    u_fft.slips_possible = 1;
    u_fft.restarts_allowed += 2;

    // A restart first, since the case's CTRL word differs from the open-loop case's only in the loop enables
    reg_write(ADDR_CTRL, 32'h0);
    wait_us(1.0);
    windows = u_fft.windows;
    offset_watching = 1;
    offset_watch_done = 0;
    fork
      offset_watch();
    join_none
    run_case("dvbt_2k_g32_offsets");
    offset_watching = 0;
    wait (offset_watch_done);

    // Writing starts at the second mark, and a window starts every L samples from there
    expected = int'($floor((real'(case_tuner_lines) * front_ratio(0) - real'(2112 + 64)) / 2112.0)) + 1;
    $display("offsets case: %0d FFT windows, %0d expected from the stimulus", u_fft.windows - windows, expected);
    if (u_fft.windows - windows < expected - 1)
      fail($sformatf("%0d FFT windows from a stimulus of %0d", u_fft.windows - windows, expected));
  endtask

  // One branch turns to noise: windows go on, status flags that branch, no overflow
  task automatic test_fade();
    logic [31:0] data;
    longint symbols_before;
    watchdog_us = 4200.0;
    reset_all();
    u_fft.slips_possible = 1;
    start_polling(3000.0);
    fork
      begin
        // Write-one-to-clear on every edge against result events
        wait (u_tuner.line > case_tuner_lines / 2);
        reg_write(ADDR_IRQ_ENABLE, IRQ_RESULT);
        reg_read(ADDR_SYMBOLS, data);
        symbols_before = data[15:0];
        irq_pulses = 0;
        count_irq = 1;
        u_ahb.clear_stream(ADDR_IRQ_STATUS, IRQ_RESULT, 30000);
        count_irq = 0;
        reg_write(ADDR_IRQ_ENABLE, 0);
        reg_read(ADDR_SYMBOLS, data);
        $display("clear stream: %0d results, %0d irq pulses", data[15:0] - symbols_before, irq_pulses);
        if (data[15:0] - symbols_before < 1)
          fail("no loop result during the clear stream");
        else if (irq_pulses < 1 || irq_pulses + 1 < int'(data[15:0] - symbols_before))
          fail("a result set lost against a clear in the same cycle");
      end
    join_none
    // The clear stream holds the bus for 500 us, so a result can pass unread
    hold_gaps_allowed = 1;
    start_hold_watch();
    run_case("dvbt_2k_g32_fade");
    stop_hold_watch(0, 4, 6, 3);
    stop_polling();
    drop_case();
  endtask

  bit count_irq = 0;
  int irq_pulses = 0;
  logic irq_last = 1'b0;
  always @(negedge hclk) begin
    if (count_irq && irq && !irq_last)
      irq_pulses++;
    irq_last <= irq;
  end

  // Mode and guard change mid-stream
  task automatic test_mode_change();
    watchdog_us = 5600.0;
    reset_all();
    u_fft.slips_possible = 1;
    start_polling(3000.0);
    run_case("dvbt_2k_mode_change");
    stop_polling();

    // A clean window 0.47 samples after the guard, with the timing loop on: no slip once settled
    watchdog_us = $realtime / 1000.0 + 4500.0;
    reset_all();
    start_polling(3000.0);
    run_case("dvbt_2k_g16_near_ties");
    stop_polling();

    // The window first several hundred samples off: no correction past correct timing, none left at three off
    watchdog_us = $realtime / 1000.0 + 4000.0;
    reset_all();
    start_polling(3000.0);
    run_case("dvbt_2k_g32_acquire");
    stop_polling();
  endtask

  // 8K guard 1/4, clean: the frequency estimate stays at FREQ_INIT
  task automatic test_clean_8k();
    watchdog_us = 7000.0;
    reset_all();
    start_polling(5000.0);
    run_case("dvbt_8k_g4_clean");
    stop_polling();

    // Branches whole samples apart with the offsets on: no slip or offset move once settled
    watchdog_us = $realtime / 1000.0 + 5000.0;
    reset_all();
    u_fft.slips_possible = 1;
    start_polling(3000.0);
    run_case("isdbt_2k_g32_aligned");
    stop_polling();

    // The window first several hundred samples off: no correction past correct timing, none left at three off
    watchdog_us = $realtime / 1000.0 + 4000.0;
    reset_all();
    start_polling(3000.0);
    run_case("isdbt_2k_g32_acquire");
    stop_polling();
  endtask

  // Reset pins as the runs drive them
  localparam int PIN_ADC = 0;
  localparam int PIN_DSP = 1;
  localparam int PIN_HCLK = 2;
  localparam real READY_LIMIT_NS = 200.0;
  localparam real ADC_LOAD_NS = 250.0;
  localparam real STATUS_SETTLE_NS = 500.0;

  function automatic real pin_period(input int pin);
    case (pin)
      PIN_ADC: return adc_period;
      PIN_DSP: return dsp_period;
      default: return hclk_period;
    endcase
  endfunction

  // One reset pin low from a random point of its clock's cycle, away from the rising edge, for length_ns or, with
  // 0, for exactly one period of its own clock, the shortest pulse allowed. The pulse spans one rising edge or more.
  // With on_strobe it ends with a tuner strobe, which is then high in the first cycle after the reset.
  task automatic reset_pulse(input int pin, input real length_ns, input bit on_strobe = 0);
    real period;
    period = pin_period(pin);
    case (pin)
      PIN_ADC: @(negedge clk_adc);
      PIN_DSP: @(negedge clk_dsp);
      default: @(negedge hclk);
    endcase
    if ($urandom_range(0, 1) == 0)
      #(period * real'($urandom_range(10, 45)) / 100.0);
    else
      #(period * real'($urandom_range(55, 90)) / 100.0);
    case (pin)
      PIN_ADC: adc_rst_n = 1'b0;
      PIN_DSP: dsp_rst_n = 1'b0;
      default: hresetn = 1'b0;
    endcase
    #((length_ns > 0.0) ? length_ns : period);
    if (on_strobe)
      @(posedge tun_strobe);
    case (pin)
      PIN_ADC: adc_rst_n = 1'b1;
      PIN_DSP: dsp_rst_n = 1'b1;
      default: hresetn = 1'b1;
    endcase
  endtask

  // The combiner readys after dsp_rst_n: low while the internal reset holds, on the first two clk_dsp edges after
  // the pin rises, and on the third, the first on which the copy can load, since the registered readys follow the
  // load. Then all four rise together, within 0.2 us of the pin.
  real ready_worst_ns = 0.0;
  int  ready_first_edge = 1000;
  int  ready_checks = 0;

  task automatic check_ready_release();
    real rise_ns;
    int edges;
    rise_ns = $realtime;
    edges = 0;
    forever begin
      @(posedge clk_dsp);
      edges++;
      #(dsp_period / 4.0);
      if (edges > 3 && mrc_in_ready === 4'b1111)
        break;
      if (mrc_in_ready !== 4'b0000) begin
        fail($sformatf("combiner readys %b after clk_dsp edge %0d from dsp_rst_n, all four rise together from edge 4",
                       mrc_in_ready, edges));
        return;
      end
      if ($realtime - rise_ns > READY_LIMIT_NS) begin
        fail($sformatf("combiner readys still low %0.1f ns after dsp_rst_n rose", $realtime - rise_ns));
        return;
      end
    end
    ready_checks++;
    if (edges < ready_first_edge)
      ready_first_edge = edges;
    if ($realtime - rise_ns > ready_worst_ns)
      ready_worst_ns = $realtime - rise_ns;
  endtask

  // Carriers that leave while a reset is on
  task automatic carriers_through(input longint start, input string text);
    if (u_mrc.carriers_out - start < 5)
      fail($sformatf("%0d carriers while %s", u_mrc.carriers_out - start, text));
  endtask

  // Every carrier since the combiner's last reset under one mask, base being the count under it at that reset
  task automatic expect_all_under(input logic [3:0] mask, input longint base, input string text);
    longint taken;
    taken = u_mrc.mask_carriers[mask] - base;
    if (u_mrc.carriers_since_reset < 10 || taken != u_mrc.carriers_since_reset)
      fail($sformatf("%s: %0d of %0d carriers since dsp_rst_n under BRANCH_EN %h", text, taken,
                     u_mrc.carriers_since_reset, mask));
  endtask

  // A CARRIERS read from the hclk copy: a count delivered since the last clk_dsp reset, no older than the floor
  task automatic expect_carriers_copy(input logic [31:0] data, input longint floor, input longint top,
                                      input string text);
    if (longint'(data) < floor || longint'(data) > top)
      fail($sformatf("%s: CARRIERS reads %0d, the copy holds %0d to %0d", text, data, floor, top));
  endtask

  longint carriers_at_fall = 0;
  always @(negedge dsp_rst_n) carriers_at_fall = u_mrc.carriers_since_reset;

  task automatic wait_after_hreset(input real delay_ns);
    if (hreset_rise_ns + delay_ns > $realtime)
      #(hreset_rise_ns + delay_ns - $realtime);
  endtask

  // One dsp_rst_n, k hclk cycles after an MRC_CTRL write, with carriers offered back to back through it and a
  // status push outstanding, since CARRIERS changes with every carrier. The write's own transfer or the answer to
  // the reload request brings the new mask, so every carrier after the reset takes it and none the copy's reset
  // value. A CARRIERS read in the first hclk cycle after the pin rises, and during a long reset, returns the copy
  // from before the reset.
  task automatic dsp_reset_step(input logic [3:0] mask, input int k, input real length_ns);
    logic [31:0] data;
    longint floor;
    longint base;
    u_mrc.mode = u_mrc.STREAM;
    wait_us(1.0);
    floor = u_mrc.carriers_since_reset;
    wait_us(0.6);
    reg_write(ADDR_MRC_CTRL, 32'(mask));
    repeat (k) @(negedge hclk);
    u_fft.restarts_allowed += 2;
    if (length_ns > 0.0) begin
      fork
        reset_pulse(PIN_DSP, length_ns);
      join_none
      wait (dsp_rst_n === 1'b0);
      #(length_ns / 2.0);
      reg_read(ADDR_STATUS, data);
      if ((data & STATUS_DSP_ON) == 0)
        fail($sformatf("STATUS reads %08h during dsp_rst_n, DSP_ON must be 1", data));
      reg_read(ADDR_CARRIERS, data);
      expect_carriers_copy(data, floor, carriers_at_fall, "during dsp_rst_n");
      wait (dsp_rst_n === 1'b1);
    end else begin
      reset_pulse(PIN_DSP, 0.0);
    end
    base = u_mrc.mask_carriers[mask];
    fork
      check_ready_release();
    join_none
    u_ahb.read(ADDR_CARRIERS, data, 3'd2, 1'b1);
    expect_carriers_copy(data, floor, carriers_at_fall, "first hclk cycle after dsp_rst_n");
    wait_us(1.0);
    expect_all_under(mask, base, $sformatf("dsp_rst_n of %0.1f ns, %0d hclk cycles after the write",
                                           length_ns > 0.0 ? length_ns : dsp_period, k));
    expect_mrc_ctrl("MRC_CTRL kept through dsp_rst_n");
  endtask

  // One adc_rst_n, k hclk cycles after FREQ_INIT0 to FREQ_INIT3 are written back to back, optionally followed by
  // a second shortest pulse again_ns after the first ends, while the reload or the front's first status push is
  // on its way. With RUN set and the loops off, the front restarts from its copy once the copy has loaded, so
  // FREQ0 to FREQ3 end as one snapshot of the registers: the first n writes for some n of 1 to 4, never a mix,
  // never the copy's reset values. A FREQ0 read in the first hclk cycle after the pin rises returns the copy from
  // before the reset.
  logic [23:0] front_freq [4];
  int freq_snapshots [5];

  task automatic adc_reset_step(input int k, input real length_ns, input real again_ns, input int first_mask = -1);
    logic [11:0] addrs[$];
    logic [31:0] values[$];
    logic [23:0] written [4];
    logic [23:0] seen [4];
    logic [31:0] data;
    int n;
    bit same;
    for (int b = 0; b < 4; b++) begin
      written[b] = 24'($urandom) | 24'h000010;
      if (written[b] == front_freq[b])
        written[b] = ~written[b];
      addrs.push_back(ADDR_FREQ_INIT + 12'(4 * b));
      values.push_back(32'(written[b]));
    end
    u_fft.restarts_allowed += 6;
    u_ahb.write_list(addrs, values);
    repeat (k) @(negedge hclk);
    reset_pulse(PIN_ADC, length_ns, length_ns > 0.0);
    if (again_ns > 0.0) begin
      #(again_ns);
      reset_pulse(PIN_ADC, 0.0);
    end else if (first_mask >= 0) begin
      u_ahb.write_then_read(ADDR_MRC_CTRL, 32'(first_mask), ADDR_FREQ, data, 1'b1);
      if (data[23:0] !== front_freq[0])
        fail($sformatf("FREQ0 read right after adc_rst_n is %06h, the copy held %06h", data[23:0], front_freq[0]));
    end else begin
      u_ahb.read(ADDR_FREQ, data, 3'd2, 1'b1);
      if (data[23:0] !== front_freq[0])
        fail($sformatf("FREQ0 read in the first hclk cycle after adc_rst_n is %06h, the copy held %06h (written %06h)",
                       data[23:0], front_freq[0], written[0]));
    end
    #(ADC_LOAD_NS + STATUS_SETTLE_NS + 200.0);
    for (int b = 0; b < 4; b++) begin
      reg_read(ADDR_FREQ + 12'(4 * b), data);
      seen[b] = data[23:0];
    end
    n = -1;
    for (int count = 1; count <= 4 && n < 0; count++) begin
      same = 1;
      for (int b = 0; b < 4; b++)
        if (seen[b] !== (b < count ? written[b] : front_freq[b]))
          same = 0;
      if (same)
        n = count;
    end
    if (n < 0)
      fail($sformatf("adc_rst_n %0d hclk cycles after the writes: FREQ0-3 read %06h %06h %06h %06h, writes %06h %06h %06h %06h over %06h %06h %06h %06h",
                     k, seen[0], seen[1], seen[2], seen[3], written[0], written[1], written[2], written[3],
                     front_freq[0], front_freq[1], front_freq[2], front_freq[3]));
    else
      freq_snapshots[n]++;
    front_freq = seen;
  endtask

  // One hresetn, k hclk cycles after an MRC_CTRL write, with carriers back to back through it. The clk_dsp copy
  // keeps a written mask through the reset, whatever the number of transfers before, and takes F from the reset
  // snapshot within 0.5 us of the pin rising. A CARRIERS read in the first cycle after the reset waits for
  // hreadyout and returns the cleared copy, or a snapshot that a toggle announced before the reload request.
  int hreset_parities [2];
  int hreset_pushed = 0;

  task automatic check_hreset_outcome(input int parity, input string text);
    string count;
    string wanted;
    count = "an unknown number of";
    if (u_mrc.hreset_parity >= 0)
      count = (u_mrc.hreset_parity == 1) ? "an odd number of" : "an even number of";
    wanted = (parity == 1) ? "odd" : "even";
    $display("hresetn %s after %s transfers: %0d carriers started in the reset under the old value, %0d under F",
             text, count, u_mrc.hreset_old, u_mrc.hreset_new);
    if (parity >= 0 && u_mrc.hreset_parity != parity)
      fail($sformatf("hresetn %s: after %s transfers by the bench's count, the run is built for an %s number", text,
                     count, wanted));
    if (u_mrc.hreset_new != 0)
      fail($sformatf("hresetn %s: %0d carriers under F during the reset", text, u_mrc.hreset_new));
    if (u_mrc.hreset_parity >= 0)
      hreset_parities[u_mrc.hreset_parity]++;
  endtask

  task automatic hreset_step(input logic [3:0] mask, input int k, input real length_ns);
    logic [31:0] data;
    longint floor;
    longint base;
    longint carriers;
    u_mrc.mode = u_mrc.STREAM;
    wait_us(1.0);
    floor = u_mrc.carriers_since_reset;
    wait_us(0.6);
    reg_write(ADDR_MRC_CTRL, 32'(mask));
    repeat (k) @(negedge hclk);
    reset_pulse(PIN_HCLK, length_ns);
    u_ahb.read(ADDR_CARRIERS, data, 3'd2, 1'b1);
    if (data != 0) begin
      expect_carriers_copy(data, floor, u_mrc.carriers_since_reset, "first cycle after hresetn");
      hreset_pushed++;
    end
    wait_after_hreset(STATUS_SETTLE_NS + 50.0);
    expect_reg(ADDR_MRC_CTRL, 32'hFFFFFFFF, 32'hF, "MRC_CTRL after hresetn");
    base = u_mrc.mask_carriers[4'hF];
    carriers = u_mrc.carriers_out;
    wait_us(0.5);
    if (u_mrc.carriers_out - carriers < 10 || u_mrc.mask_carriers[4'hF] - base != u_mrc.carriers_out - carriers)
      fail($sformatf("hresetn %0d hclk cycles after the write: %0d of %0d carriers under F from 0.5 us after it",
                     k, u_mrc.mask_carriers[4'hF] - base, u_mrc.carriers_out - carriers));
    check_hreset_outcome(-1, $sformatf("of %0.1f ns %0d hclk cycles after the write", length_ns > 0.0 ? length_ns :
                                       hclk_period, k));
  endtask

  // With nothing changing in the domains no push is outstanding, so after hresetn a status copy reads 0 in the
  // first cycle and the domain's value again within 0.5 us of the pin rising, once it has answered the reload
  // request. A CTRL change with RUN at 0 restarts the front on FREQ_INIT0, and the reset snapshot then changes no
  // field that restarts it.
  task automatic status_reload(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reset_pulse(PIN_HCLK, 0.0);
    u_ahb.read(addr, data, 3'd2, 1'b1);
    if ((data & mask) != 0)
      fail($sformatf("register %03h reads %08h in the first cycle after hresetn, the copy is cleared", addr, data));
    wait_after_hreset(STATUS_SETTLE_NS);
    expect_reg(addr, mask, value, "status copy 0.5 us after hresetn");
  endtask

  // hresetn and dsp_rst_n low together clear the link between them, as at power-up. The bench's transfer count
  // starts again, and the combiner runs under the reset mask F from the reset snapshot.
  task automatic sender_link_reset();
    sender_transfers = 0;
    sender_known = 1;
    sender_acked = 1;
    sender_pending = 0;
  endtask

  always @(negedge dsp_rst_n) begin
    if (!hresetn)
      sender_link_reset();
  end

  // hresetn and dsp_rst_n low together. With dsp_first the core leaves reset 1 us before the registers, and the
  // copy must hold its reset values until the sender's first transfer after hresetn, so the readys stay low
  // whatever the request toggle stood at. Otherwise the registers leave reset first.
  task automatic link_reset(input bit dsp_first);
    longint base;
    real start;
    u_fft.restarts_allowed += 2;
    @(negedge hclk);
    hresetn = 1'b0;
    wait_us(0.1);
    dsp_rst_n = 1'b0;
    wait_us(0.5);
    if (dsp_first) begin
      @(negedge clk_dsp);
      dsp_rst_n = 1'b1;
      start = $realtime;
      while ($realtime - start < 1000.0) begin
        @(negedge clk_dsp);
        if (mrc_in_ready !== 4'b0000)
          fail($sformatf("combiner readys %b after dsp_rst_n with hresetn still low", mrc_in_ready));
      end
      @(negedge hclk);
      hresetn = 1'b1;
      start = $realtime;
      while (mrc_in_ready !== 4'b1111 && $realtime - start < STATUS_SETTLE_NS)
        @(negedge clk_dsp);
      if (mrc_in_ready !== 4'b1111)
        fail($sformatf("combiner readys %b 0.5 us after the link reset", mrc_in_ready));
      base = u_mrc.mask_carriers[4'hF];
    end else begin
      @(negedge hclk);
      hresetn = 1'b1;
      wait_us(1.0);
      @(negedge clk_dsp);
      dsp_rst_n = 1'b1;
      base = u_mrc.mask_carriers[4'hF];
      check_ready_release();
    end
    wait_us(2.0);
    expect_all_under(4'hF, base, "after the link reset");
    check_hreset_outcome(-1, "with dsp_rst_n");
  endtask

  // Spaced writes of THRESHOLD with its own value, until the count of transfers has the parity
  task automatic transfer_parity(input int parity);
    logic [31:0] data;
    if (!sender_known)
      fail("the bench lost the count of transfers to clk_dsp");
    if (sender_transfers % 2 != parity) begin
      reg_read(ADDR_THRESHOLD, data);
      reg_write(ADDR_THRESHOLD, data);
      wait_us(1.0);
    end
  endtask

  // Each reset alone in mid-traffic with a configuration send outstanding, at one period of its own clock and at a
  // long pulse, and an access in the first cycle after each. Tuner strobes and combiner beats are offered in every
  // cycle through the resets, so each also meets the first cycle after a release.
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] status_reads[$];
    longint windows;
    longint wait_states;
    longint carriers;
    int first;
    watchdog_us = 3000.0;
    reset_all();
    wait_us(1.0);
    start_polling(1500.0);
    u_fft.n_len = 2048;
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
    wait_us(1.0);
    reg_write(ADDR_MRC_CTRL, 32'h9);
    u_tuner.start(u_tuner.RANDOM);
    u_mrc.mode = u_mrc.RANDOM;
    wait_windows(1, 700.0, "start");
    wait_us(30.0);
    stop_polling();
    for (int b = 0; b < 4; b++) begin
      reg_read(ADDR_FREQ + 12'(4 * b), data);
      front_freq[b] = data[23:0];
    end

    // adc_rst_n alone, long, with FREQ_INIT writes outstanding, a strobe, an MRC_CTRL write and a FREQ0 read in the
    // first cycle after it. The combiner runs through it.
    $display("adc_rst_n alone at %0t", $time);
    u_fft.restarts_allowed = 2;
    carriers = u_mrc.carriers_out;
    adc_reset_step(2, 1000.0, 0.0, 4'hC);
    carriers_through(carriers, "adc_rst_n is low");
    expect_mrc_ctrl("MRC_CTRL written in the first cycle after adc_rst_n");
    start_polling(1500.0);
    wait_windows(2, 800.0, "after adc_rst_n");
    reg_read(ADDR_STATUS, data);
    if (data[11:8] != 0)
      fail("overflow after adc_rst_n");
    stop_polling();

    // adc_rst_n at one clk_adc period, at each moment of the transfers, and twice in a row
    for (int k = 0; k < 10; k++)
      adc_reset_step(k, 0.0, 0.0);
    for (int k = 0; k < 4; k++)
      adc_reset_step(k, 0.0, 100.0 + 60.0 * k);
    for (int k = 0; k < 2; k++)
      adc_reset_step(k + 4, 200.0, 0.0);
    $display("adc_rst_n: FREQ0-3 from the first 1, 2, 3 and all 4 writes %0d, %0d, %0d and %0d times",
             freq_snapshots[1], freq_snapshots[2], freq_snapshots[3], freq_snapshots[4]);

    // The front writes again from the mark with tag 2
    first = u_fft.start_tags.size();
    wait_windows(2, 800.0, "after the short adc_rst_n pulses");
    if (u_fft.start_tags.size() > first && u_fft.start_tags[first] != 2)
      fail($sformatf("first window after adc_rst_n has tag %0d", u_fft.start_tags[first]));

    // dsp_rst_n alone, long, then at one clk_dsp period at each moment of the transfer
    $display("dsp_rst_n alone at %0t", $time);
    dsp_reset_step(4'hD, 3, 1000.0);
    u_mrc.mode = u_mrc.RANDOM;
    start_polling(1500.0);
    wait_windows(2, 800.0, "after dsp_rst_n");
    stop_polling();
    drain_combiner();
    check_carrier_count();
    if (u_mrc.carriers_since_reset < 100)
      fail("combiner idle after dsp_rst_n");
    for (int k = 0; k < 10; k++)
      dsp_reset_step(4'((5 * k + 2) % 15), k, 0.0);
    for (int k = 0; k < 2; k++)
      dsp_reset_step(4'(k + 3), k + 4, 100.0);
    $display("dsp_rst_n: %0d readys checked, the earliest after edge %0d, the latest %0.1f ns after the pin rose",
             ready_checks, ready_first_edge, ready_worst_ns);

    // dsp_rst_n again, an MRC_CTRL write inside it and one in the first hclk cycle after it
    u_fft.restarts_allowed += 2;
    u_mrc.mode = u_mrc.STREAM;
    wait_dsp(53);
    dsp_rst_n = 1'b0;
    wait_us(0.3);
    reg_write(ADDR_MRC_CTRL, 32'h6);
    wait_us(0.3);
    @(negedge clk_dsp);
    dsp_rst_n = 1'b1;
    fork
      check_ready_release();
    join_none
    u_ahb.write(ADDR_MRC_CTRL, 32'h3);
    wait_dsp(300);
    expect_mrc_ctrl("MRC_CTRL written in the first cycle after dsp_rst_n");
    drain_combiner();
    check_carrier_count();
    u_mrc.mode = u_mrc.STREAM;
    wait_us(5.0);

    // hresetn and dsp_rst_n together: a link reset, after which the bench counts the transfers again
    $display("link reset at %0t", $time);
    link_reset(0);
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
    u_mrc.mode = u_mrc.RANDOM;
    wait_us(20.0);

    // hresetn alone after an odd number of transfers: writes inside the reset are ignored, and a write in the
    // first cycle after it is held by hready until the registers leave reset, then takes effect. MRC_CTRL returns
    // to F, and the combiner keeps the old mask until after the release.
    $display("hresetn alone at %0t", $time);
    u_mrc.mode = u_mrc.STREAM;
    reg_write(ADDR_THRESHOLD, 32'd100);
    wait_us(1.0);
    reg_write(ADDR_LOOP_GAIN, 32'h1234);
    wait_us(1.0);
    reg_write(ADDR_MRC_CTRL, 32'h5);
    wait_us(1.0);
    transfer_parity(1);
    wait_us(4.0);
    windows = u_fft.windows;
    carriers = u_mrc.carriers_out;
    @(negedge hclk);
    hresetn = 1'b0;
    reg_write(ADDR_THRESHOLD, 32'd200);
    reg_write(ADDR_LOOP_GAIN, 32'h5678);
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    reg_write(ADDR_MRC_CTRL, 32'h2);
    wait_us(0.5);
    carriers_through(carriers, "hresetn is low");
    wait_states = u_ahb.wait_states;
    @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.write_read(ADDR_FREQ_INIT + 12, 32'h00A5C3, data, 1'b1);
    if (data !== 32'h00A5C3)
      fail($sformatf("read behind the write in the first cycle after hresetn returns %08h", data));
    if (u_ahb.wait_states - wait_states != u_ahb.RELEASE_EDGES)
      fail($sformatf("write in the first cycle after hresetn held for %0d edges",
                     u_ahb.wait_states - wait_states));
    wait_us(0.2);
    expect_reg(ADDR_FREQ_INIT + 12, 32'hFFFFFFFF, 32'h00A5C3, "FREQ_INIT3 written in the first cycle");
    expect_reg(ADDR_THRESHOLD, 32'h1FFF, 32'd64, "THRESHOLD after hresetn, writes in reset ignored");
    expect_reg(ADDR_LOOP_GAIN, 32'hFFFF, 32'h4321, "LOOP_GAIN after hresetn");
    expect_reg(ADDR_CTRL, 32'h3FF, 32'h0, "CTRL after hresetn");
    expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after hresetn");
    expect_reg(ADDR_MRC_CTRL, 32'hFFFFFFFF, 32'hF, "MRC_CTRL after hresetn, write in reset ignored");
    carriers = u_mrc.mask_carriers[4'hF];
    wait_us(3.0);
    if (u_mrc.mask_carriers[4'hF] - carriers < 10)
      fail("carriers after hresetn not under F");
    check_hreset_outcome(1, "alone");
    if (u_mrc.hreset_old < 3)
      fail($sformatf("hresetn alone: %0d carriers under the old value during the reset", u_mrc.hreset_old));
    reg_write(ADDR_THRESHOLD, 32'd77);
    expect_reg(ADDR_THRESHOLD, 32'h1FFF, 32'd77, "THRESHOLD written after hresetn");
    wait_us(1.0);
    reg_write(ADDR_FREQ_INIT + 12, 32'h0);
    wait_us(1.0);

    // hresetn again with another slave on the bus, so hready stays high while this slave's hreadyout is low. The
    // first STATUS read is taken on the third edge after hresetn rises, one edge after the registers leave reset,
    // where the running flags' synchronizer still holds its reset value. The read behind it sees both clocks on.
    bus_shared = 1;
    @(negedge hclk);
    hresetn = 1'b0;
    wait_us(0.2);
    @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.read_behind_other(2, ADDR_STATUS, 2, status_reads);
    bus_shared = 0;
    if ((status_reads[0] & (STATUS_ADC_ON | STATUS_DSP_ON)) != 0)
      fail($sformatf("STATUS taken on the third edge after hresetn reads %08h, ADC_ON and DSP_ON must be 0",
                     status_reads[0]));
    if ((status_reads[1] & (STATUS_ADC_ON | STATUS_DSP_ON)) != (STATUS_ADC_ON | STATUS_DSP_ON))
      fail($sformatf("STATUS taken on the fourth edge after hresetn reads %08h, ADC_ON and DSP_ON must be 1",
                     status_reads[1]));

    // hresetn with mask 7 set after an even number of transfers, and an MRC_CTRL write in the first cycle after
    // it. The combiner keeps 7 through the reset, as after an odd number, then takes F from the reset snapshot
    // and then the written value. Carriers run back to back without back-pressure, so none can take F during the
    // reset.
    wait_us(1.0);
    reg_write(ADDR_MRC_CTRL, 32'h7);
    wait_us(1.0);
    transfer_parity(0);
    wait_us(2.0);
    @(negedge hclk);
    hresetn = 1'b0;
    wait_us(1.0);
    @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.write_read(ADDR_MRC_CTRL, 32'hFFFFFFEA, data, 1'b1);
    if (data !== 32'hA)
      fail($sformatf("MRC_CTRL written in the first cycle after hresetn reads %08h", data));
    carriers = u_mrc.mask_carriers[4'hA];
    wait_us(3.0);
    if (u_mrc.mask_carriers[4'hA] - carriers < 10)
      fail("carriers after the write behind hresetn not under A");
    check_hreset_outcome(0, "with mask 7");
    if (u_mrc.hreset_old < 3)
      fail($sformatf("hresetn with mask 7: %0d carriers under the old value during the reset", u_mrc.hreset_old));

    // Link resets with the core released first, twice with one transfer between them, so that the request toggle
    // stands at 1 at one of them whatever it stood at before
    wait_us(2.0);
    transfer_parity(1);
    $display("link reset after an odd number of transfers, clk_dsp released first, at %0t", $time);
    u_mrc.mode = u_mrc.STREAM;
    link_reset(1);
    link_reset(1);

    // hresetn at one hclk period at each moment of the transfer, and at a long pulse
    for (int k = 0; k < 8; k++)
      hreset_step(4'((3 * k + 1) % 15), k, 0.0);
    hreset_step(4'h6, 2, 300.0);
    $display("hresetn: %0d after an odd and %0d after an even number of transfers, %0d first reads of CARRIERS %s",
             hreset_parities[1], hreset_parities[0], hreset_pushed, "from a push announced before the reload");
    if (hreset_parities[1] < 1 || hreset_parities[0] < 1)
      fail("hresetn not checked after both an odd and an even number of transfers");

    // Status copies cleared by hresetn and reloaded, with the combiner idle and the front on FREQ_INIT0
    drain_combiner();
    reg_write(ADDR_FREQ_INIT, 32'h0ABCDE);
    reg_write(ADDR_CTRL, 32'h010);
    wait_us(1.0);
    reg_write(ADDR_CTRL, 32'h000);
    wait_reg(ADDR_FREQ, 32'hFFFFFF, 32'h0ABCDE, 5.0, "front restarted on FREQ_INIT0");
    status_reload(ADDR_CARRIERS, 32'hFFFFFFFF, 32'(u_mrc.carriers_since_reset));
    status_reload(ADDR_FREQ, 32'hFFFFFF, 32'h0ABCDE);
    u_mrc.mode = u_mrc.RANDOM;

    // RUN went to 0 with the resets, so the FFT port falls quiet
    wait_us(60.0);
    windows = u_fft.windows;
    wait_us(300.0);
    if (u_fft.windows != windows)
      fail("FFT windows go on after hresetn cleared RUN");
    drain_combiner();
    check_carrier_count();
    u_fft.restarts_allowed = 2;
    start_polling(1500.0);
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
    wait_windows(1, 800.0, "RUN after hresetn");
    stop_polling();
    drain_combiner();
    mask_summary("through the resets");
    drop_resets();
  endtask

  // A clock that has stopped runs again after a wake-up, seen on the running flag
  task automatic wake_seen(input logic [31:0] flag, input string text);
    logic [31:0] data;
    real start;
    start = $realtime;
    forever begin
      reg_read(ADDR_STATUS, data);
      if ((data & flag) != 0)
        break;
      if ($realtime - start > 2000.0) begin
        fail($sformatf("%s: STATUS still %08h 2 us after the wake-up", text, data));
        break;
      end
    end
  endtask

  // One carrier into the core, which must take the mask unless the write is still on its way
  task automatic idle_carrier(input logic [3:0] mask, input bit settled = 1);
    longint masked;
    longint carriers;
    masked = u_mrc.mask_carriers[mask];
    carriers = u_mrc.carriers_out;
    u_mrc.gap_cycles = 0;
    u_mrc.mode = u_mrc.SINGLE;
    wait (u_mrc.carriers_out > carriers);
    u_mrc.mode = u_mrc.OFF;
    wait_dsp(20);
    if (u_mrc.carriers_out != carriers + 1 || (settled && u_mrc.mask_carriers[mask] != masked + 1))
      fail($sformatf("%0d carriers, %0d under BRANCH_EN %h, of one", u_mrc.carriers_out - carriers,
                     u_mrc.mask_carriers[mask] - masked, mask));
  endtask

  // Idle: both gates close under polling, then a carrier and a tuner burst wake the block
  task automatic test_idle();
    logic [31:0] data;
    logic [31:0] ctrl;
    real idle_from;
    real period_ns;
    int last;
    int first;
    longint sent;
    real lost;
    int pauses = 16;
    watchdog_us = 4000.0;
    reset_all();
    u_mrc.mode = u_mrc.OFF;
    u_fft.n_len = 2048;
    start_polling(700.0);
    wait_reg(ADDR_STATUS, STATUS_ADC_ON | STATUS_DSP_ON, STATUS_ADC_ON | STATUS_DSP_ON, 20.0, "clocks run");
    ctrl = ctrl_word(0, 0, 0, CTRL_IDLE);
    reg_write(ADDR_CTRL, ctrl);
    wait_reg(ADDR_STATUS, STATUS_ADC_ON | STATUS_DSP_ON, 0, 100.0, "gates close");
    idle_from = $realtime;
    $display("FIGURE idle_from_ns %0.0f", idle_from);
    wait_us(40.0);
    $display("FIGURE idle_to_ns %0.0f", $realtime);
    if (polls < 40)
      fail($sformatf("%0d polls answered while idle", polls));

    // Two configuration writes one hclk apart, front stopped
    u_ahb.write_pair(ADDR_FREQ_INIT + 8, 32'h012345, ADDR_CTRL, ctrl_word(0, 0, 2, CTRL_IDLE));
    wait_reg(ADDR_FREQ + 8, 32'hFFFFFF, 32'h012345, 30.0, "FREQ_INIT2 then CTRL");
    wait_reg(ADDR_STATUS, STATUS_ADC_ON | STATUS_DSP_ON, 0, 100.0, "gates close again");
    u_ahb.write_pair(ADDR_FREQ_INIT + 12, 32'hFEDCBA, ADDR_CTRL, ctrl_word(0, 0, 3, CTRL_IDLE));
    wait_reg(ADDR_FREQ + 12, 32'hFFFFFF, 32'hFEDCBA, 30.0, "FREQ_INIT3 then CTRL");
    expect_reg(ADDR_FREQ + 8, 32'hFFFFFF, 32'h012345, "FREQ2 kept");
    wait_reg(ADDR_STATUS, STATUS_ADC_ON | STATUS_DSP_ON, 0, 100.0, "gates close again");

    // The second CTRL write lands while the first is on its way, and must win
    u_ahb.write_pair(ADDR_CTRL, ctrl_word(0, 0, 0, CTRL_IDLE), ADDR_CTRL, ctrl_word(0, 0, 1, CTRL_IDLE));
    wait_reg(ADDR_STATUS, STATUS_ADC_ON | STATUS_DSP_ON, 0, 100.0, "gates close before the wake-up");

    // A carrier into the stopped core
    u_mrc.gap_cycles = 0;
    u_mrc.mode = u_mrc.SINGLE;
    wait (u_mrc.carriers_out >= 1);
    u_mrc.mode = u_mrc.OFF;
    wait_dsp(20);
    if (u_mrc.carriers_out != 1)
      fail($sformatf("%0d carriers out of one", u_mrc.carriers_out));
    wait_reg(ADDR_STATUS, STATUS_ADC_ON | STATUS_DSP_ON, 0, 100.0, "gates close after the carrier");

    // MRC_CTRL written while clk_dsp is stopped: the transfer wakes the core, which stops again, and the next
    // carrier takes the new value
    reg_write(ADDR_MRC_CTRL, 32'h6);
    wake_seen(STATUS_DSP_ON, "MRC_CTRL write");
    wait_reg(ADDR_STATUS, STATUS_ADC_ON | STATUS_DSP_ON, 0, 100.0, "gates close after the MRC_CTRL write");
    idle_carrier(4'h6);

    // A write while stopped, with a carrier right behind it
    reg_write(ADDR_MRC_CTRL, 32'h9);
    idle_carrier(4'h9, 0);
    wait_reg(ADDR_STATUS, STATUS_ADC_ON | STATUS_DSP_ON, 0, 100.0, "gates close after the second MRC_CTRL write");
    idle_carrier(4'h9);
    expect_mrc_ctrl("MRC_CTRL after the writes while idle");

    // A tuner burst: windows of N + N/8 samples, guard from the second write pair
    u_tuner.start(u_tuner.RANDOM);
    wait_windows(3, 1200.0, "tuner burst");
    last = u_fft.start_cycles.size() - 1;
    if (last >= 1) begin
      period_ns = real'(u_fft.start_cycles[last] - u_fft.start_cycles[last - 1]) * dsp_period;
      if (period_ns < 0.99 * (2048 + 128) * cycles_per_sample(0) * dsp_period ||
          period_ns > 1.01 * (2048 + 128) * cycles_per_sample(0) * dsp_period)
        fail($sformatf("window period %0.0f ns does not fit guard 1/8", period_ns));
    end

    // Pauses in which the front's gate closes, from the window that has just started: each pause loses the
    // strobe that wakes the front
    first = u_fft.start_strobes.size() - 1;
    u_tuner.start_bursts(pauses, 12, 300);
    wait_windows(1, 700.0, "window after the pauses");
    if (u_fft.start_strobes.size() > first + 1) begin
      sent = u_fft.start_strobes[first + 1] - u_fft.start_strobes[first];
      lost = real'(sent) - real'(2048 + fft_ng(0, 1)) / front_ratio(0);
      $display("%0d strobes in a window period with %0d pauses, %0.1f lost", sent, pauses, lost);
      if (lost < pauses - 3.0 || lost > pauses + 3.0)
        fail($sformatf("%0.1f strobes lost over %0d pauses of the front, one a pause expected", lost, pauses));
    end
    stop_polling();

    // ISDB-T with the same samples and frequency words on the four branches, each window 2L strobes
    u_tuner.mirror = 1;
    u_tuner.start(u_tuner.RANDOM);
    u_fft.restarts_allowed += 2;
    reg_write(ADDR_FREQ_INIT + 8, 32'h0);
    reg_write(ADDR_FREQ_INIT + 12, 32'h0);
    reg_write(ADDR_CTRL, ctrl_word(1, 0, 0, CTRL_IDLE));
    wait_windows(1, 700.0, "ISDB-T windows with IDLE_EN");
    u_fft.lockstep = 1;
    idle_gap_sweep();
    idle_slow_strobes(12);
    idle_slow_strobes(40);
    u_fft.lockstep = 0;
    u_tuner.start(u_tuner.QUIET);
    check_carrier_count();
  endtask

  // A single strobe 60 to 72 cycles after the one before it, around the 64 cycles after which the front's gate
  // closes. Whether it is taken or lost, all four branches must do the same, so their FFT beats stay equal.
  task automatic idle_gap_sweep();
    longint beats;
    int fft_errors;
    beats = u_fft.lockstep_beats;
    for (int gap = 60; gap <= 72; gap++) begin
      fft_errors = u_fft.errors;
      u_tuner.gap_next = gap;
      wait_us(20.0);
      if (u_fft.errors != fft_errors) begin
        fail($sformatf("a strobe %0d cycles after the one before it was taken on some branches and lost on others, so the FFT beats of identical inputs differ",
                       gap));
        break;
      end
    end
    $display("gaps of 60 to 72 cycles: %0d beats compared across the branches", u_fft.lockstep_beats - beats);
    if (u_fft.lockstep_beats - beats < 1000)
      fail("too few FFT beats compared across the branches around the gaps");
  endtask

  // A pause of 150 cycles, in which the front's gate closes, then strobes spacing cycles apart for 8 us and every
  // 4 cycles again. Only the first strobe after the pause may be lost, which the window period shows in strobes.
  task automatic idle_slow_strobes(input int spacing);
    int first;
    longint sent;
    longint lost;
    wait_windows(1, 400.0, "window before the pause");
    first = u_fft.start_strobes.size() - 1;
    wait_us(20.0);
    u_tuner.gap_next = 150;
    wait (u_tuner.gap_left > 0);
    u_tuner.spacing = spacing;
    wait_us(150.0 * adc_period / 1000.0 + 8.0);
    u_tuner.spacing = 4;
    wait_windows(2, 700.0, "windows after the slow strobes");
    if (u_fft.start_strobes.size() < first + 2)
      return;
    sent = u_fft.start_strobes[first + 1] - u_fft.start_strobes[first];
    lost = sent - 2 * (2048 + 64);
    $display("pause of 150 cycles, then strobes %0d cycles apart for 8 us: %0d strobes lost", spacing, lost);
    if (lost < -1 || lost > 3)
      fail($sformatf("%0d strobes lost after a pause of 150 cycles and strobes %0d cycles apart for 8 us, only the first after the pause may be",
                     lost, spacing));
  endtask

  // Loop updates through a reset of either end. SYMBOLS and FREQ0 are read back to back, so the time from a result
  // seen on SYMBOLS to its update seen on FREQ0 is known to about 70 ns, and a reset can fall while the update is
  // on its way to the front.
  task automatic watch_result(output real symbol_ns, output real freq_ns, input real limit_us);
    logic [31:0] data;
    logic [15:0] symbols;
    logic [23:0] freq;
    real start;
    reg_read(ADDR_SYMBOLS, data);
    symbols = data[15:0];
    reg_read(ADDR_FREQ, data);
    freq = data[23:0];
    symbol_ns = -1.0;
    freq_ns = -1.0;
    start = $realtime;
    while (freq_ns < 0.0 && $realtime - start < limit_us * 1000.0) begin
      reg_read(ADDR_SYMBOLS, data);
      if (symbol_ns < 0.0 && data[15:0] != symbols)
        symbol_ns = $realtime;
      reg_read(ADDR_FREQ, data);
      if (symbol_ns >= 0.0 && data[23:0] != freq)
        freq_ns = $realtime;
    end
  endtask

  // A shortest reset, lead_ns before the next update would show on FREQ0. After dsp_rst_n the front keeps
  // its words or takes the update whose toggle had left, never a cleared bank, so FREQ0 to FREQ3 never read 0.
  // After adc_rst_n the front restarts on FREQ_INIT and the update on its way is acknowledged. Either way a later
  // result moves the words again.
  task automatic update_reset(input int pin, input real lead_ns, input real delay_ns);
    logic [31:0] data;
    logic [15:0] symbols;
    logic [23:0] old_word;
    real symbol_ns;
    real freq_ns;
    real start;
    bit moved;
    reg_read(ADDR_SYMBOLS, data);
    symbols = data[15:0];
    reg_read(ADDR_FREQ, data);
    old_word = data[23:0];
    start = $realtime;
    while (data[15:0] == symbols && $realtime - start < 1000000.0)
      reg_read(ADDR_SYMBOLS, data);
    symbol_ns = $realtime;
    if (symbol_ns + delay_ns - lead_ns > $realtime)
      #(symbol_ns + delay_ns - lead_ns - $realtime);
    u_fft.restarts_allowed += 2;
    reset_pulse(pin, 0.0);
    moved = 0;
    start = $realtime;
    while ($realtime - start < ADC_LOAD_NS + STATUS_SETTLE_NS + 200.0) begin
      for (int b = 0; b < 4; b++) begin
        reg_read(ADDR_FREQ + 12'(4 * b), data);
        if (pin == PIN_DSP && data[23:0] == 24'h0)
          fail($sformatf("FREQ%0d reads 0 after dsp_rst_n with a loop update on its way", b));
        if (b == 0 && data[23:0] != old_word)
          moved = 1;
      end
    end
    if (pin == PIN_ADC)
      for (int b = 0; b < 4; b++)
        expect_reg(ADDR_FREQ + 12'(4 * b), 32'hFFFFFF, 32'h001234, "front restarted by adc_rst_n");
    if (moved)
      $display("%s %0.0f ns ahead of the update: FREQ0 moved", pin == PIN_ADC ? "adc_rst_n" : "dsp_rst_n", lead_ns);
    else
      $display("%s %0.0f ns ahead of the update: FREQ0 kept", pin == PIN_ADC ? "adc_rst_n" : "dsp_rst_n", lead_ns);
    watch_result(symbol_ns, freq_ns, 1500.0);
    if (freq_ns < 0.0)
      fail($sformatf("no loop update within 1.5 ms after %s", pin == PIN_ADC ? "adc_rst_n" : "dsp_rst_n"));
  endtask

  // A loop update staged while the front restarts again and again. We stop clk_dsp as soon as SYMBOLS shows the
  // result, at most 0.5 us late, so the controller is still at least 95 cycles from staging. Then clk_dsp steps two
  // edges after each front restart (adc_rst_n and the reload that follows it). The update link's clk_dsp end is
  // released on the second edge after a restart, so no stepped edge finds the link out of reset, and the staging, at
  // most 155 cycles after the result, falls among them. The update must wait for the link and reach the front after
  // the last restart, long before the next result.
  localparam int STEPPED_EDGES = 180;

  // clk_dsp stopped, then two edges after each of STEPPED_EDGES / 2 front restarts, and stopped again
  task automatic restarts_stepped();
    dsp_hold = 1;
    u_fft.restarts_allowed += 2;
    for (int step = 0; step < STEPPED_EDGES; step += 2) begin
      reset_pulse(PIN_ADC, 0.0);

      // The restart follows the reload's load by one clk_adc edge
      #(ADC_LOAD_NS + 2.0 * adc_period);
      dsp_hold = 0;
      repeat (2) @(posedge clk_dsp);
      dsp_hold = 1;
    end
  endtask

  task automatic update_under_restarts();
    logic [31:0] data;
    logic [15:0] symbols;
    logic [23:0] freq [4];
    real start;

    // The branches apart from here, so that the four new words cannot all fall on FREQ_INIT
    u_fft.lockstep = 0;
    u_tuner.mirror = 0;
    reg_read(ADDR_SYMBOLS, data);
    symbols = data[15:0];
    start = $realtime;
    while (data[15:0] == symbols && $realtime - start < 600000.0)
      reg_read(ADDR_SYMBOLS, data);
    if (data[15:0] == symbols) begin
      fail("no result to stage an update under front restarts");
      return;
    end
    symbols = data[15:0];

    restarts_stepped();
    dsp_hold = 0;

    // Restarts clear the correlator, so no later result can have sent these words
    wait_us(2.0);
    expect_reg(ADDR_SYMBOLS, 32'hFFFF, 32'(symbols), "result count after the front restarts");
    for (int b = 0; b < 4; b++) begin
      reg_read(ADDR_FREQ + 12'(4 * b), data);
      freq[b] = data[23:0];
    end
    if (freq[0] == 24'h001234 && freq[1] == 24'h001234 && freq[2] == 24'h001234 && freq[3] == 24'h001234)
      fail("FREQ0 to FREQ3 still read FREQ_INIT: the update staged under the front restarts was lost");
    else
      $display("update staged under %0d front restarts: FREQ0 to FREQ3 %06h %06h %06h %06h", STEPPED_EDGES / 2,
               freq[0], freq[1], freq[2], freq[3]);
  endtask

  // Loop updates staged just after a restart of the front, on the looped ISDB-T 2K guard 1/16 stream with every
  // loop on. After a reset or restart the resampler holds no sample, so its first branch 0 comes a round after the
  // NCO's. The RTL's own assertion judges the load timing, and the frequency words show whether the update was
  // kept.
  localparam real RELEASE_PULSE_NS = 52.0;
  localparam real STAGE_AFTER_RISE_NS = 26.0;

  logic [31:0] loop_ctrl;
  logic [31:0] loop_threshold;
  logic [23:0] loop_freq_init [4];
  logic [15:0] symbols_seen;
  logic [8:0]  offsets_seen [4];
  int          results_ignored;

  // The controller's hold rules as the ports show them: the result after an update with a slip sends nothing,
  // and neither do the two after an update that moved an offset. Called a few microseconds after each result.
  task automatic result_settled();
    logic [31:0] data;
    logic [31:0] timing;
    bit moved;
    reg_read(ADDR_TIMING, timing);
    moved = 0;
    for (int b = 0; b < 4; b++) begin
      reg_read(ADDR_BRANCH + 12'(4 * b), data);
      if (data[8:0] != offsets_seen[b])
        moved = 1;
      offsets_seen[b] = data[8:0];
    end
    if (results_ignored > 0)
      results_ignored--;
    else if (moved)
      results_ignored = 2;
    else if (timing[15:0] != 16'h0)
      results_ignored = 1;
  endtask

  // Waits for the next result that sends an update and stops clk_dsp as soon as SYMBOLS shows it, at least
  // 95 cycles before the controller stages the update
  task automatic sending_result(output bit found);
    logic [31:0] data;
    real start;
    found = 0;
    start = $realtime;
    while (!found && $realtime - start < 3000000.0) begin
      reg_read(ADDR_SYMBOLS, data);
      if (data[15:0] == symbols_seen)
        continue;
      if (data[15:0] != symbols_seen + 16'd1)
        fail($sformatf("SYMBOLS went from %0d to %0d between two reads", symbols_seen, data[15:0]));
      symbols_seen = data[15:0];
      if (results_ignored == 0) begin
        dsp_hold = 1;
        found = 1;
      end else begin
        wait_us(5.0);
        result_settled();
      end
    end
    if (!found)
      fail("no result sending a loop update within 3 ms");
  endtask

  // The controller waits to send while the update link is reset by every stepped restart, and the last two
  // stepped edges release the link. One more edge unblocks the sender and the next one lets the controller ask,
  // so the first edge after that stages the update and the second sends its toggle.
  task automatic send_waiting();
    restarts_stepped();
    dsp_hold = 0;
    repeat (2) @(posedge clk_dsp);
    dsp_hold = 1;
  endtask

  task automatic freq_restarted(input string text);
    for (int b = 0; b < 4; b++)
      expect_reg(ADDR_FREQ + 12'(4 * b), 32'hFFFFFF, 32'(loop_freq_init[b]), text);
  endtask

  // adc_rst_n low for 52 ns, rising lead_ns before the clk_adc edge that registers a strobe, which the reset then
  // loses. The update is staged about 30 ns after the pin rises, and the reload's restart discards it, so the
  // front runs on FREQ_INIT after it.
  task automatic staged_after_release(input real lead_ns);
    bit found;
    real rise_at;
    real staged_at;
    real toggle_at;
    sending_result(found);
    if (!found)
      return;
    send_waiting();

    // The source raises a strobe at a falling edge, and the next strobe comes four cycles later
    u_fft.restarts_allowed += 2;
    @(posedge tun_strobe);
    #(4.5 * adc_period - lead_ns - RELEASE_PULSE_NS);
    adc_rst_n = 1'b0;
    #(RELEASE_PULSE_NS);
    adc_rst_n = 1'b1;
    rise_at = $realtime;
    #(STAGE_AFTER_RISE_NS);
    dsp_hold = 0;
    @(posedge clk_dsp);
    staged_at = $realtime;
    @(posedge clk_dsp);
    toggle_at = $realtime;
    $display("%0t adc_rst_n rises %0.1f ns before a strobe edge: update staged %0.1f ns and sent %0.1f ns after it",
             $time, lead_ns, staged_at - rise_at, toggle_at - rise_at);

    wait_us(5.0);
    freq_restarted($sformatf("update staged %0.1f ns after adc_rst_n rises", staged_at - rise_at));
    result_settled();
  endtask

  task automatic loop_restarted();
    symbols_seen = 16'h0;
    results_ignored = 0;
    for (int b = 0; b < 4; b++)
      offsets_seen[b] = 9'h0;
  endtask

  // A configuration restart of the front (RUN cleared) with the update staged on the fifth clk_dsp edge after it.
  // The clk_dsp copy of CTRL waits behind a THRESHOLD write whose transfer clk_dsp has not taken yet, so the
  // controller restarts only after it has staged the update. The restarted front loads the update and keeps it,
  // since no result follows with RUN = 0.
  task automatic staged_after_config(input real start_ns);
    logic [31:0] data;
    logic [23:0] freq_words [4];
    bit found;
    bit kept;
    sending_result(found);
    if (!found)
      return;
    restarts_stepped();

    u_fft.restarts_allowed += 2;
    reg_write(ADDR_THRESHOLD, loop_threshold);
    wait_us(0.5);
    reg_write(ADDR_CTRL, loop_ctrl & ~CTRL_RUN);
    #(start_ns);
    dsp_hold = 0;

    wait_us(5.0);
    expect_reg(ADDR_SYMBOLS, 32'hFFFF, 32'h0, "results after the configuration restart");
    kept = 1;
    for (int b = 0; b < 4; b++) begin
      reg_read(ADDR_FREQ + 12'(4 * b), data);
      if (data[23:0] == loop_freq_init[b])
        kept = 0;
      freq_words[b] = data[23:0];
    end
    if (!kept)
      fail($sformatf("update staged %0.0f ns after the CTRL write dropped: FREQ0 to FREQ3 %06h %06h %06h %06h",
                     start_ns, freq_words[0], freq_words[1], freq_words[2], freq_words[3]));
    else
      $display("%0t update staged %0.0f ns after the CTRL write kept: FREQ0 to FREQ3 %06h %06h %06h %06h", $time,
               start_ns, freq_words[0], freq_words[1], freq_words[2], freq_words[3]);

    reg_write(ADDR_CTRL, loop_ctrl);
    wait_us(2.0);
    loop_restarted();
  endtask

  task automatic updates_after_restarts();
    u_tuner.start(u_tuner.QUIET);
    repeat (8) @(negedge clk_adc);
    load_case("isdbt_2k_g16_loop");
    for (int k = 0; k < case_reg_lines; k++) begin
      reg_write(case_regs[k][43:32], case_regs[k][31:0]);
      if (case_regs[k][43:32] == ADDR_CTRL)
        loop_ctrl = case_regs[k][31:0];
      if (case_regs[k][43:32] == ADDR_THRESHOLD)
        loop_threshold = case_regs[k][31:0];
      if (case_regs[k][43:36] == ADDR_FREQ_INIT[11:4])
        loop_freq_init[case_regs[k][35:34]] = case_regs[k][23:0];
    end
    u_fft.lockstep = 0;
    u_fft.slips_possible = 1;
    u_fft.restarts_allowed += 2;
    u_tuner.mirror = 0;
    u_tuner.looped = 1;
    u_tuner.stop_line = -1;
    u_tuner.start(u_tuner.LIST);
    wait_us(2.0);
    loop_restarted();

    staged_after_release(8.0);
    staged_after_release(11.0);
    staged_after_release(14.0);
    staged_after_config(120.0);
    staged_after_config(140.0);
  endtask

  // Identical samples on all four branches with the frequency loop on. Each update reaches the four NCOs on one
  // tuner sample, so the branches of every beat stay equal through every change of the frequency word.
  task automatic test_lockstep();
    logic [31:0] freq [4];
    logic [31:0] data;
    logic [31:0] last_freq;
    int changes;
    real start;
    real symbol_ns;
    real freq_ns;
    watchdog_us = 14000.0;
    reset_all();
    start_polling(3000.0);
    for (int b = 0; b < 4; b++)
      reg_write(ADDR_FREQ_INIT + 12'(4 * b), 32'h001234);

    // With no branch faded, every result moves the frequency words
    reg_write(ADDR_THRESHOLD, 32'd0);
    u_tuner.mirror = 1;
    u_tuner.start(u_tuner.RANDOM);
    u_fft.n_len = 2048;
    u_fft.lockstep = 1;
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, CTRL_FREQ_LOOP));

    // Three new frequency words, all four branches alike
    last_freq = 32'h001234;
    changes = 0;
    start = $realtime;
    while (changes < 3) begin
      wait_us(10.0);
      for (int b = 0; b < 4; b++)
        reg_read(ADDR_FREQ + 12'(4 * b), freq[b]);
      reg_read(ADDR_FREQ, data);
      if (data == freq[0] && (freq[1] != freq[0] || freq[2] != freq[0] || freq[3] != freq[0]))
        fail($sformatf("FREQ0 to FREQ3 read %06h %06h %06h %06h with identical inputs", freq[0], freq[1], freq[2],
                       freq[3]));
      if (data == freq[0] && freq[0] != last_freq) begin
        changes++;
        last_freq = freq[0];
        $display("frequency word %06h at %0t", freq[0], $time);
      end
      if ($realtime - start > 2000000.0) begin
        fail($sformatf("%0d frequency updates in 2 ms", changes));
        break;
      end
    end
    wait_windows(1, 300.0, "window after the last update");
    stop_polling();

    // Each end of the update crossing reset while an update is on its way, the branches compared throughout
    watch_result(symbol_ns, freq_ns, 600.0);
    if (freq_ns < 0.0) begin
      fail("no loop update to time the resets by");
    end else begin
      $display("update seen on FREQ0 %0.0f ns after its result on SYMBOLS", freq_ns - symbol_ns);
      update_reset(PIN_DSP, 200.0, freq_ns - symbol_ns);
      update_reset(PIN_ADC, 200.0, freq_ns - symbol_ns);
      update_reset(PIN_DSP, 300.0, freq_ns - symbol_ns);
      update_reset(PIN_ADC, 300.0, freq_ns - symbol_ns);
    end
    $display("lockstep: %0d beats compared across the branches", u_fft.lockstep_beats);
    if (u_fft.lockstep_beats < 4 * 2048)
      fail("fewer than four windows compared across the branches");
    update_under_restarts();
    updates_after_restarts();
  endtask

  // Chain flush: every scan_in bit shifts its own random sequence, and a stitched chain must return it at its
  // scan_out after one fixed number of test_clk cycles. A scan_out that stays low throughout means no chains.
  // With chains, the agents stay stopped to the end, since the ports go on shifting.
  localparam int CHAIN_LIMIT = 2048;
  localparam int FLUSH_CYCLES = CHAIN_LIMIT + 512;

  task automatic flush_chains(output bit stitched);
    logic [15:0] sent [FLUSH_CYCLES];
    logic [15:0] seen [FLUSH_CYCLES];
    int length;
    int found;
    int total;
    bit same;

    // Drive on the falling edge, sample in the low phase
    chain_flush = 1;
    for (int n = 0; n < FLUSH_CYCLES; n++) begin
      scan_in = 16'($urandom);
      sent[n] = scan_in;
      #(test_period / 4.0);
      seen[n] = scan_out;
      @(negedge test_clk);
    end
    scan_in = '0;

    stitched = 0;
    for (int n = 0; n < FLUSH_CYCLES; n++)
      if (seen[n] !== 16'h0)
        stitched = 1;
    if (!stitched) begin
      $display("scan_out low for %0d shift cycles, no chains stitched", FLUSH_CYCLES);
      chain_flush = 0;
      return;
    end

    // Chain lengths, compared once the longest chain has filled
    total = 0;
    for (int k = 0; k < 16; k++) begin
      found = 0;
      length = 0;
      for (int delay = 1; delay <= CHAIN_LIMIT; delay++) begin
        same = 1;
        for (int n = CHAIN_LIMIT; n < FLUSH_CYCLES && same; n++)
          if (seen[n][k] !== sent[n - delay][k])
            same = 0;
        if (same) begin
          found++;
          length = delay;
        end
      end
      if (found == 1) begin
        $display("scan chain %0d: %0d cycles from scan_in to scan_out", k, length);
        total += length;
      end else if (found == 0) begin
        fail($sformatf("scan_out[%0d] repeats scan_in[%0d] at no delay up to %0d cycles", k, k, CHAIN_LIMIT));
      end else begin
        fail($sformatf("scan_out[%0d] repeats scan_in[%0d] at %0d delays", k, k, found));
      end
    end
    $display("scan chains: %0d cycles in all", total);
  endtask

  // Scan shift with the functional clocks stopped: every root takes test_clk. With chains stitched, the flush
  // above is the whole test. With none, the flops work as in func, so all four ports carry traffic on test_clk.
  // Strobes come every seventh cycle, since the core reads one sample per 13 cycles of the same clock.
  task automatic test_shift();
    logic [31:0] data;
    bit stitched;
    watchdog_us = 4500.0;

    // The OCC flops see no clock edge in shift, so their reset must come from a falling edge of the pins. The
    // pulse ends before the first edge of test_clk.
    #(1.0);
    adc_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    hresetn = 1'b1;
    #(1.0);
    adc_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(negedge test_clk);
    hresetn = 1'b1;
    adc_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    flush_chains(stitched);
    if (stitched) begin
      $display("scan chains stitched, functional traffic on test_clk skipped");
      return;
    end

    repeat (8) @(negedge test_clk);
    u_ahb.release_edges = u_ahb.RELEASE_EDGES + 1;
    u_ahb.check_bus = 1;
    expect_reg(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID on test_clk");

    start_polling(4000.0);
    u_fft.n_len = 2048;
    u_tuner.spacing = 7;
    u_tuner.start(u_tuner.RANDOM);

    // No loop update has been sent since the reset, so the front takes samples on the reset FREQ_INIT of 0
    wait_us(3.0);
    for (int b = 0; b < 4; b++)
      expect_reg(ADDR_FREQ + 12'(4 * b), 32'hFFFFFF, 32'h0, "frequency word after the reset in shift");
    reg_write(ADDR_CTRL, ctrl_word(1, 0, 0, 0));
    expect_reg(ADDR_CTRL, 32'h3FF, ctrl_word(1, 0, 0, 0), "CTRL on test_clk");

    // Carriers back to back, then single ones
    u_mrc.mode = u_mrc.STREAM;
    wait_dsp(1500);
    u_mrc.mode = u_mrc.SINGLE;
    wait_dsp(500);
    drain_combiner();
    check_carrier_count();
    if (u_mrc.carriers_out < 300)
      fail($sformatf("%0d carriers on test_clk", u_mrc.carriers_out));

    wait_windows(1, 2000.0, "first window on test_clk");
    wait (u_fft.beats >= 200);
    u_tuner.start(u_tuner.QUIET);
    stop_polling();
    reg_read(ADDR_STATUS, data);
    $display("STATUS in shift %08h", data);
    if (data[11:8] != 0)
      fail($sformatf("STATUS overflow %b in shift", data[11:8]));

    // With the loops off the front keeps FREQ_INIT, which the pins' reset left at 0
    for (int b = 0; b < 4; b++)
      expect_reg(ADDR_FREQ + 12'(4 * b), 32'hFFFFFF, 32'h0, "frequency word in shift");

    // Overflow and restart in test mode
    // Test mode masks the restart's buffer reset, so here only the restart itself can clear the sticky flags.
    // DVB-T strobes every fourth cycle write 0.14 samples a cycle against the core's 1/13, so every buffer fills.
    u_fft.restarts_allowed += 4;
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
    u_tuner.spacing = 4;
    u_tuner.start(u_tuner.RANDOM);
    wait_reg(ADDR_STATUS, 32'hF00, 32'hF00, 2000.0, "overflow of every branch in shift");
    u_tuner.start(u_tuner.QUIET);
    repeat (40) @(negedge test_clk);
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 1, 0));
    wait_reg(ADDR_STATUS, 32'hF00, 0, 30.0, "restart in shift clears overflow");
  endtask

  // Register port
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] bus;
    logic [11:0] rw_addr [10];
    logic [31:0] rw_mask [10];
    logic [31:0] rw_reset [10];
    logic [11:0] ro_addr [15];
    logic [11:0] unmapped [12];
    logic [31:0] keep [10];
    watchdog_us = 1500.0;
    rw_addr = '{ADDR_CTRL, ADDR_LOOP_GAIN, ADDR_THRESHOLD, 12'h010, 12'h014, 12'h018, 12'h01C, ADDR_IRQ_ENABLE,
                ADDR_MRC_CTRL, ADDR_CTRL};
    rw_mask = '{32'h3FF, 32'hFFFF, 32'h1FFF, 32'hFFFFFF, 32'hFFFFFF, 32'hFFFFFF, 32'hFFFFFF, 32'hF, 32'h1F,
                32'h3FF};
    rw_reset = '{32'h0, 32'h4321, 32'd64, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'hF, 32'h0};
    ro_addr = '{ADDR_ID, ADDR_STATUS, ADDR_SYMBOLS, ADDR_TIMING, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050,
                12'h054, 12'h058, 12'h05C, ADDR_CARRIERS, ADDR_ID, ADDR_ID};
    unmapped = '{12'h038, 12'h03C, 12'h064, 12'h068, 12'h0FC, 12'h100, 12'h404, 12'h80C, 12'hC20, 12'hFFC,
                 12'h824, 12'h83C};
    reset_all();

    // Reset values
    expect_reg(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    for (int k = 0; k < 9; k++)
      expect_reg(rw_addr[k], 32'hFFFFFFFF, rw_reset[k], "reset value");
    expect_reg(ADDR_IRQ_STATUS, 32'hFFFFFFFF, 0, "IRQ_STATUS reset");
    expect_reg(ADDR_SYMBOLS, 32'hFFFF, 0, "SYMBOLS reset");
    expect_reg(ADDR_CARRIERS, 32'hFFFFFFFF, 0, "CARRIERS reset");
    expect_reg(ADDR_STATUS, 32'h1FFF, 0, "STATUS reset");
    for (int b = 0; b < 4; b++)
      expect_reg(ADDR_FREQ + 12'(4 * b), 32'hFFFFFF, 0, "FREQ reset");
    if (irq !== 1'b0)
      fail("irq after reset");

    // Word writes, with the read directly behind the write
    for (int k = 0; k < 9; k++) begin
      u_ahb.write_read(rw_addr[k], 32'hFFFFFFFF, data);
      if (data !== rw_mask[k])
        fail($sformatf("register %03h reads %08h after all ones", rw_addr[k], data));
      value = $urandom;
      reg_write(rw_addr[k], value);
      expect_reg(rw_addr[k], 32'hFFFFFFFF, value & rw_mask[k], "random word");
      reg_write(rw_addr[k], 32'h0);
      expect_reg(rw_addr[k], 32'hFFFFFFFF, 0, "zero word");
    end

    // Byte and halfword writes take their lanes only
    for (int k = 0; k < 9; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(rw_addr[k], 32'h0);
        bus = ~(32'hFF << (8 * lane)) & 32'h5A5A5A5A | (32'hC3 << (8 * lane));
        u_ahb.write(rw_addr[k] + 12'(lane), bus, 3'd0);
        expect_reg(rw_addr[k], 32'hFFFFFFFF, (32'hC3 << (8 * lane)) & rw_mask[k], "byte write");
      end
      for (int half = 0; half < 2; half++) begin
        reg_write(rw_addr[k], 32'hFFFFFFFF);
        bus = (half == 0) ? 32'h0FF0_1234 : 32'h8765_0FF0;
        u_ahb.write(rw_addr[k] + 12'(2 * half), bus, 3'd1);
        value = (half == 0) ? 32'hFFFF_1234 : 32'h8765_FFFF;
        expect_reg(rw_addr[k], 32'hFFFFFFFF, value & rw_mask[k], "halfword write");
      end
      reg_write(rw_addr[k], 32'h0);
    end
    u_ahb.write(ADDR_MRC_CTRL, 32'h5A5A_5A5B, 3'd3);
    expect_reg(ADDR_MRC_CTRL, 32'hFFFFFFFF, 32'h1B, "MRC_CTRL after a write of size 3");
    reg_write(ADDR_MRC_CTRL, 32'h0);

    // Byte and halfword reads of ID
    for (int lane = 0; lane < 4; lane++) begin
      u_ahb.read(ADDR_ID + 12'(lane), data, 3'd0);
      if (data[8*lane +: 8] !== ID_VALUE[8*lane +: 8])
        fail($sformatf("byte read of ID lane %0d gives %08h", lane, data));
    end
    u_ahb.read(ADDR_ID + 12'd2, data, 3'd1);
    if (data[31:16] !== ID_VALUE[31:16])
      fail($sformatf("halfword read of ID gives %08h", data));

    // Known values, then read-only and unmapped writes change nothing
    for (int k = 0; k < 9; k++) begin
      keep[k] = $urandom & rw_mask[k] & ~32'h101;
      reg_write(rw_addr[k], keep[k]);
    end
    keep[9] = keep[0];
    for (int k = 0; k < 15; k++)
      reg_write(ro_addr[k], 32'hFFFFFFFF);
    expect_reg(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID after writes");
    expect_reg(ADDR_CARRIERS, 32'hFFFFFFFF, 0, "CARRIERS after a write");
    for (int k = 0; k < 12; k++) begin
      reg_write(unmapped[k], 32'hFFFFFFFF);
      expect_reg(unmapped[k], 32'hFFFFFFFF, 0, "unmapped address");
    end
    for (int kind = 0; kind < 3; kind++)
      u_ahb.write_ignored(ADDR_THRESHOLD, 32'h1ABC, kind);
    for (int k = 0; k < 9; k++)
      expect_reg(rw_addr[k], 32'hFFFFFFFF, keep[k], "kept through ignored writes");
    for (int k = 0; k < 9; k++)
      reg_write(rw_addr[k], rw_reset[k]);

    // A hardware set: hold clk_dsp while the front writes until a buffer overflows
    overflow_allowed = 1;
    u_fft.n_len = 2048;
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
    u_tuner.start(u_tuner.RANDOM);
    wait_windows(1, 700.0, "start");
    dsp_hold = 1;
    wait_us(1.0);

    // MRC_CTRL reads back the hclk register at once, although clk_dsp is stopped and its copy cannot load
    for (int k = 0; k < 4; k++) begin
      value = 32'(k * 5 + 3) & 32'hF;
      u_ahb.write_read(ADDR_MRC_CTRL, value, data);
      if (data !== value)
        fail($sformatf("MRC_CTRL reads %08h right behind a write of %08h with clk_dsp stopped", data, value));
    end
    reg_write(ADDR_MRC_CTRL, 32'hF);
    wait_us(49.0);
    dsp_hold = 0;
    u_fft.restarts_allowed = 4;
    wait_reg(ADDR_IRQ_STATUS, IRQ_OVERFLOW, IRQ_OVERFLOW, 20.0, "overflow event");
    expect_reg(ADDR_STATUS, 32'hF00, 32'hF00, "overflow of every branch");
    if (irq !== 1'b0)
      fail("irq with IRQ_ENABLE clear");
    reg_write(ADDR_IRQ_ENABLE, IRQ_RESULT | IRQ_FADED | IRQ_CLAMP);
    repeat (4) @(negedge hclk);
    if (irq !== 1'b0)
      fail("irq with the overflow bit not enabled");
    reg_write(ADDR_IRQ_ENABLE, IRQ_OVERFLOW);
    repeat (4) @(negedge hclk);
    if (irq !== 1'b1)
      fail("no irq with overflow enabled");
    reg_write(ADDR_IRQ_STATUS, 0);
    expect_reg(ADDR_IRQ_STATUS, IRQ_OVERFLOW, IRQ_OVERFLOW, "write of zero keeps the bit");
    reg_write(ADDR_IRQ_STATUS, IRQ_RESULT | IRQ_FADED | IRQ_CLAMP);
    expect_reg(ADDR_IRQ_STATUS, IRQ_OVERFLOW, IRQ_OVERFLOW, "clear of other bits keeps the bit");
    wait_us(30.0);
    reg_write(ADDR_IRQ_STATUS, IRQ_OVERFLOW);
    expect_reg(ADDR_IRQ_STATUS, IRQ_OVERFLOW, 0, "write of one clears the bit");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b0)
      fail("irq after the clear");
    expect_reg(ADDR_STATUS, 32'hF00, 32'hF00, "overflow stays sticky");

    // A front restart clears the sticky flags
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 1, 0));
    wait_reg(ADDR_STATUS, 32'hF00, 0, 30.0, "restart clears overflow");
    reg_write(ADDR_IRQ_ENABLE, 0);
  endtask

  // Combiner: the model's carrier lists, then random valid and ready under random BRANCH_EN writes, all branches
  // off, and both arrival patterns before and after a write
  task automatic test_combiner();
    longint zero_carriers;
    int single_full;
    watchdog_us = 1000.0;
    reset_all();
    expect_reg(ADDR_MRC_CTRL, 32'hFFFFFFFF, 32'hF, "MRC_CTRL reset");
    need_file({cases_dir, "mrc_info.hex"});
    $readmemh({cases_dir, "mrc_info.hex"}, case_info, 0, 0);
    u_mrc.load_plain({cases_dir, "mrc_in.hex"}, {cases_dir, "mrc_out.hex"}, int'(case_info[0]));
    start_polling(2000.0);
    u_mrc.mode = u_mrc.LIST;
    while (u_mrc.list_checked < u_mrc.list_count && $realtime < 400000.0)
      wait_dsp(100);
    if (u_mrc.list_checked != u_mrc.list_count)
      fail($sformatf("%0d of %0d listed carriers out", u_mrc.list_checked, u_mrc.list_count));
    run_enable_list();
    mask_summary("after the lists");
    for (int m = 0; m < 16; m++)
      if (u_mrc.mask_carriers[m] == 0)
        fail($sformatf("no carrier of the lists under BRANCH_EN %h", m));

    u_mrc.mode = u_mrc.RANDOM;
    u_mrc.random_first = 1;
    mask_writing = 1;
    fork
      mask_writer();
    join_none
    for (int k = 0; k < 6; k++) begin
      u_mrc.valid_percent = 20 + 15 * k;
      u_mrc.ready_percent = 95 - 15 * k;
      wait_dsp(1500);
    end
    mask_writing = 0;
    wait (mask_writer_done);
    expect_mrc_ctrl("MRC_CTRL after the random writes");

    // All four bits 0: zeros with branch 0's first flag, and CARRIERS counts them
    reg_write(ADDR_MRC_CTRL, 32'h0);
    wait_us(0.6);
    zero_carriers = u_mrc.mask_carriers[0];
    wait_dsp(1500);
    u_mrc.random_first = 0;
    drain_combiner();
    check_carrier_count();
    if (u_mrc.mask_carriers[0] - zero_carriers < 100)
      fail($sformatf("%0d carriers with every branch off", u_mrc.mask_carriers[0] - zero_carriers));
    staggered_carriers();

    // Both arrival patterns keep their timing under a partial mask, and a write mid-stream stalls nothing
    reg_write(ADDR_MRC_CTRL, 32'hF);
    wait_us(0.6);
    u_mrc.latency_worst_single = 0;
    u_mrc.mode = u_mrc.SINGLE;
    wait_dsp(600);
    single_full = u_mrc.latency_worst_single;
    u_mrc.mode = u_mrc.STREAM;
    wait_dsp(500);
    reg_write(ADDR_MRC_CTRL, 32'h6);
    wait_dsp(500);
    drain_combiner();
    u_mrc.latency_worst_single = 0;
    u_mrc.mode = u_mrc.SINGLE;
    wait_dsp(600);
    drain_combiner();
    stop_polling();
    check_carrier_count();
    mrc_figures();
    if (u_mrc.latency_worst_single != single_full)
      fail($sformatf("single carriers leave after %0d cycles under BRANCH_EN 6, after %0d under F",
                     u_mrc.latency_worst_single, single_full));
    if (u_mrc.stream_interval_max > 4)
      fail($sformatf("%0d cycles between carriers back to back across a write", u_mrc.stream_interval_max));
    mask_summary("at the end");
    if (u_mrc.mask_late == 0 || u_mrc.mask_moves < 40 || u_mrc.mask_timed == 0)
      fail("too few carriers around the writes to judge which value they take");
    occ_entry_dsp();
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Test-mode entry from functional operation, with test_clk held low: while scan_en is high no functional pulse
  // may reach the captured domain, and a capture then gives exactly its launch and capture pulses, on the eighth and
  // ninth rising edges after scan_en falls. The pins change in the low phase of the functional clocks, so the root
  // muxes switch between low clocks.

  task automatic all_clocks_low();
    forever begin
      @(negedge clk_dsp);
      #(0.3);
      if (clk_adc === 1'b0 && hclk === 1'b0)
        break;
    end
  endtask

  // clk_dsp, seen on the combiner readys: a beat is offered on all four branches with the readys high, so the first
  // pulse takes it and the second issues branch 0
  task automatic occ_entry_dsp();
    logic [3:0] seen [64];
    int changes;
    int first_change;
    drain_combiner();
    u_mrc.mode = u_mrc.OFF;
    wait_dsp(20);
    if (mrc_in_ready !== 4'b1111)
      fail($sformatf("combiner readys %b before test mode, all four high wanted", mrc_in_ready));

    @(negedge clk_dsp);
    #(0.5);
    test_mode = 1'b1;
    scan_en = 1'b1;
    test_cap_dsp = 1'b1;
    u_mrc.mode = u_mrc.HOLD;
    for (int k = 1; k <= 40; k++) begin
      @(negedge clk_dsp);
      if (mrc_in_ready !== 4'b1111) begin
        fail($sformatf("combiner readys %b on clk_dsp edge %0d after test_mode, scan_en and test_cap_dsp rose: a clk_dsp pulse reached the domain while scan_en is high",
                       mrc_in_ready, k));
        break;
      end
    end

    // Capture: scan_en falls in the low phase, held low for 20 cycles, then high for 8 more
    @(negedge clk_dsp);
    #(0.5);
    seen[0] = mrc_in_ready;
    scan_en = 1'b0;
    changes = 0;
    first_change = 0;
    for (int k = 1; k <= 28; k++) begin
      @(negedge clk_dsp);
      seen[k] = mrc_in_ready;
      if (seen[k] !== seen[k - 1]) begin
        changes++;
        if (first_change == 0)
          first_change = k;
      end
      if (k == 20) begin
        #(0.5);
        scan_en = 1'b1;
      end
    end
    $display("capture of clk_dsp: readys change %0d times, first after edge %0d, then %b %b", changes, first_change,
             seen[first_change == 0 ? 1 : first_change], seen[first_change == 0 ? 1 : first_change + 1]);

    // Two pulses change the readys on two edges in a row. From four high readys the first takes the beats and the
    // second issues branch 0.
    if (changes != 2 || (first_change != 8 && first_change != 9) || seen[first_change + 1] === seen[first_change] ||
        (seen[0] === 4'b1111 && (seen[first_change] !== 4'b0000 || seen[first_change + 1][0] !== 1'b1 ||
                                 seen[first_change + 1][3] !== 1'b0)))
      fail($sformatf("capture of clk_dsp: readys %b, then %b %b %b %b after edges 7 to 10 past the fall of scan_en, %0d changes; two pulses on the eighth and ninth edges wanted",
                     seen[0], seen[7], seen[8], seen[9], seen[10], changes));

    // Back to functional operation through a reset of the core, which drops the held beat
    u_mrc.mode = u_mrc.OFF;
    u_fft.restarts_allowed += 2;
    dsp_rst_n = 1'b0;
    all_clocks_low();
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_cap_dsp = 1'b0;
    wait_us(0.2);
    @(negedge clk_dsp);
    dsp_rst_n = 1'b1;
    check_ready_release();
    idle_carrier(mrc_ctrl[3:0]);
    check_carrier_count();
  endtask

  //--------------------------------------------------------------------------------------------------------------

  initial begin
    real start_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", dsp_period));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_dsp %0.3f ns", test_name, seed, dsp_period);
    if (test_name == "shift") begin
      test_mode = 1'b1;
      scan_en = 1'b1;
      scan_shift = 1;
    end else begin
      clocks_on = 1;
    end

    case (test_name)
      "workload": test_workload();
      "isdbt": test_isdbt();
      "open_loop": test_open_loop();
      "fade": test_fade();
      "mode_change": test_mode_change();
      "clean_8k": test_clean_8k();
      "resets": test_resets();
      "idle": test_idle();
      "ahb": test_ahb();
      "combiner": test_combiner();
      "lockstep": test_lockstep();
      "shift": test_shift();
      default: fail({"no test named ", test_name});
    endcase

    wait_us(2.0);
    errors += u_ahb.errors + u_fft.errors + u_mrc.errors;
    $display("%s: %0d AHB transfers, %0d FFT beats in %0d windows (%0d cut), %0d carriers, %0d errors, %0.1f us",
             test_name, u_ahb.transfers, u_fft.beats, u_fft.windows, u_fft.torn, u_mrc.carriers_out, errors,
             $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
