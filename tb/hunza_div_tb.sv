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

  localparam string CASES = "tests/cases/";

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
    need_file({CASES, name, "_info.hex"});
    $readmemh({CASES, name, "_info.hex"}, case_info, 0, 5);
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
    need_file({CASES, name, "_regs.hex"});
    $readmemh({CASES, name, "_regs.hex"}, case_regs, 0, case_reg_lines - 1);
    if (case_check_lines > 0) begin
      need_file({CASES, name, "_check.hex"});
      $readmemh({CASES, name, "_check.hex"}, case_checks, 0, case_check_lines - 1);
    end
    u_tuner.load({CASES, name, "_tuner.hex"}, case_tuner_lines);
    if (case_fft_lines > 0)
      u_fft.load({CASES, name, "_fft.hex"}, case_fft_lines);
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
    run_case("dvbt_2k_g32");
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
    watchdog_us = 1500.0;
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
  endtask

  // Open loop: every FFT beat against the model
  task automatic test_open_loop();
    watchdog_us = 2500.0;
    reset_all();
    start_polling(5000.0);
    run_case("dvbt_2k_g32_open");
    stop_polling();
    if (u_fft.expected_next < 3 * 2048)
      fail("fewer FFT beats compared than three windows");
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
    run_case("dvbt_2k_g32_fade");
    stop_polling();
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
  endtask

  // 8K guard 1/4, clean: the frequency estimate stays at FREQ_INIT
  task automatic test_clean_8k();
    watchdog_us = 7000.0;
    reset_all();
    start_polling(5000.0);
    run_case("dvbt_8k_g4_clean");
    stop_polling();
  endtask

  // Each reset alone in mid-traffic, and an access in the first cycle after it ends
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] status_reads[$];
    longint windows;
    longint wait_states;
    watchdog_us = 2500.0;
    reset_all();
    start_polling(1500.0);
    u_fft.n_len = 2048;
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
    u_tuner.start(u_tuner.RANDOM);
    u_mrc.mode = u_mrc.RANDOM;
    wait_windows(1, 700.0, "start");
    wait_us(30.0);

    // adc_rst_n alone, a strobe in the first cycle after it
    $display("adc_rst_n alone at %0t", $time);
    u_fft.restarts_allowed = 2;
    @(negedge clk_adc);
    adc_rst_n = 1'b0;
    wait_us(1.0);
    @(posedge tun_strobe);
    adc_rst_n = 1'b1;
    wait_windows(2, 800.0, "after adc_rst_n");
    reg_read(ADDR_STATUS, data);
    if (data[11:8] != 0)
      fail("overflow after adc_rst_n");

    // dsp_rst_n alone, combiner beats offered through it
    $display("dsp_rst_n alone at %0t", $time);
    u_fft.restarts_allowed = 2;
    u_mrc.mode = u_mrc.STREAM;
    wait_dsp(37);
    @(negedge clk_dsp);
    #(dsp_period / 4.0);
    dsp_rst_n = 1'b0;
    wait_us(1.0);
    @(negedge clk_dsp);
    dsp_rst_n = 1'b1;
    for (int edges = 1; edges <= 3; edges++) begin
      @(negedge clk_dsp);
      if (mrc_in_ready !== ((edges == 3) ? 4'b1111 : 4'b0000))
        fail($sformatf("combiner readys %b after clk_dsp edge %0d from dsp_rst_n, they rise on edge 3",
                       mrc_in_ready, edges));
    end
    wait_dsp(197);
    u_mrc.mode = u_mrc.RANDOM;
    wait_windows(2, 800.0, "after dsp_rst_n");
    drain_combiner();
    check_carrier_count();
    if (u_mrc.carriers_since_reset < 100)
      fail("combiner idle after dsp_rst_n");
    u_mrc.mode = u_mrc.RANDOM;

    // hresetn alone: writes inside the reset are ignored, and a write in the first cycle after it is held by
    // hready until the registers leave reset, then takes effect
    $display("hresetn alone at %0t", $time);
    stop_polling();
    reg_write(ADDR_THRESHOLD, 32'd100);
    reg_write(ADDR_LOOP_GAIN, 32'h1234);
    windows = u_fft.windows;
    u_ahb.check_bus = 1;
    @(negedge hclk);
    hresetn = 1'b0;
    reg_write(ADDR_THRESHOLD, 32'd200);
    reg_write(ADDR_LOOP_GAIN, 32'h5678);
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    wait_us(0.5);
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
    reg_write(ADDR_THRESHOLD, 32'd77);
    expect_reg(ADDR_THRESHOLD, 32'h1FFF, 32'd77, "THRESHOLD written after hresetn");
    reg_write(ADDR_FREQ_INIT + 12, 32'h0);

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

    // RUN went to 0 with the reset, so the FFT port falls quiet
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
    watchdog_us = 2600.0;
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
    u_tuner.start(u_tuner.QUIET);
    stop_polling();
    check_carrier_count();
  endtask

  // Identical samples on all four branches with the frequency loop on. Each update reaches the four NCOs on one
  // tuner sample, so the branches of every beat stay equal through every change of the frequency word.
  task automatic test_lockstep();
    logic [31:0] freq [4];
    logic [31:0] data;
    logic [31:0] last_freq;
    int changes;
    real start;
    watchdog_us = 2500.0;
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
    $display("lockstep: %0d beats compared across the branches", u_fft.lockstep_beats);
    if (u_fft.lockstep_beats < 4 * 2048)
      fail("fewer than four windows compared across the branches");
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
    watchdog_us = 2500.0;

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
  endtask

  // Register port
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] bus;
    logic [11:0] rw_addr [9];
    logic [31:0] rw_mask [9];
    logic [31:0] rw_reset [9];
    logic [11:0] ro_addr [15];
    logic [11:0] unmapped [12];
    logic [31:0] keep [9];
    watchdog_us = 1500.0;
    rw_addr = '{ADDR_CTRL, ADDR_LOOP_GAIN, ADDR_THRESHOLD, 12'h010, 12'h014, 12'h018, 12'h01C, ADDR_IRQ_ENABLE,
                ADDR_CTRL};
    rw_mask = '{32'h3FF, 32'hFFFF, 32'h1FFF, 32'hFFFFFF, 32'hFFFFFF, 32'hFFFFFF, 32'hFFFFFF, 32'hF, 32'h3FF};
    rw_reset = '{32'h0, 32'h4321, 32'd64, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    ro_addr = '{ADDR_ID, ADDR_STATUS, ADDR_SYMBOLS, ADDR_TIMING, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050,
                12'h054, 12'h058, 12'h05C, ADDR_CARRIERS, ADDR_ID, ADDR_ID};
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h064, 12'h068, 12'h0FC, 12'h100, 12'h404, 12'h80C, 12'hC20,
                 12'hFFC, 12'h824};
    reset_all();

    // Reset values
    expect_reg(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    for (int k = 0; k < 8; k++)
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
    for (int k = 0; k < 8; k++) begin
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
    for (int k = 0; k < 8; k++) begin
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
    for (int k = 0; k < 8; k++) begin
      keep[k] = $urandom & rw_mask[k] & ~32'h101;
      reg_write(rw_addr[k], keep[k]);
    end
    keep[8] = keep[0];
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
    for (int k = 0; k < 8; k++)
      expect_reg(rw_addr[k], 32'hFFFFFFFF, keep[k], "kept through ignored writes");
    for (int k = 0; k < 8; k++)
      reg_write(rw_addr[k], rw_reset[k]);

    // A hardware set: hold clk_dsp while the front writes until a buffer overflows
    overflow_allowed = 1;
    u_fft.n_len = 2048;
    reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
    u_tuner.start(u_tuner.RANDOM);
    wait_windows(1, 700.0, "start");
    dsp_hold = 1;
    wait_us(50.0);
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

  // Combiner: the model's carrier list, then random valid and ready, then both arrival patterns
  task automatic test_combiner();
    watchdog_us = 1000.0;
    reset_all();
    need_file({CASES, "mrc_info.hex"});
    $readmemh({CASES, "mrc_info.hex"}, case_info, 0, 0);
    u_mrc.load({CASES, "mrc_in.hex"}, {CASES, "mrc_out.hex"}, int'(case_info[0]));
    start_polling(2000.0);
    u_mrc.mode = u_mrc.LIST;
    while (u_mrc.list_checked < u_mrc.list_count && $realtime < 400000.0)
      wait_dsp(100);
    if (u_mrc.list_checked != u_mrc.list_count)
      fail($sformatf("%0d of %0d listed carriers out", u_mrc.list_checked, u_mrc.list_count));
    u_mrc.mode = u_mrc.RANDOM;
    u_mrc.random_first = 1;
    for (int k = 0; k < 6; k++) begin
      u_mrc.valid_percent = 20 + 15 * k;
      u_mrc.ready_percent = 95 - 15 * k;
      wait_dsp(1500);
    end
    u_mrc.random_first = 0;
    u_mrc.mode = u_mrc.STREAM;
    wait_dsp(1000);
    u_mrc.mode = u_mrc.SINGLE;
    wait_dsp(600);
    drain_combiner();
    stop_polling();
    check_carrier_count();
    mrc_figures();
  endtask

  //--------------------------------------------------------------------------------------------------------------

  initial begin
    real start_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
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
