`timescale 1ns/1ps

// Four-state check of a hunza_div netlist: no control output unknown after reset
module xcheck_tb;

  localparam real ADC_PERIOD = 15.380;
  localparam real DSP_PERIOD = 8.203;
  localparam real HCLK_PERIOD = 16.666;
  localparam real TEST_PERIOD = 40.0;
  localparam real CHECK_FROM = 600.0;
  localparam real RUN_TIME = 3000.0;
  localparam logic [31:0] ID_VALUE = 32'h4844_4956;

  // clocks, free-running from uneven phases
  logic clk_adc = 1'b0;
  logic clk_dsp = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    #2.91;
    forever #(ADC_PERIOD / 2.0) clk_adc = !clk_adc;
  end

  initial begin
    #0.37;
    forever #(DSP_PERIOD / 2.0) clk_dsp = !clk_dsp;
  end

  initial begin
    #5.13;
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  initial begin
    #7.7;
    forever #(TEST_PERIOD / 2.0) test_clk = !test_clk;
  end

  // inputs, all at known values
  logic        adc_rst_n = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        tun_strobe = 1'b0;
  logic [3:0][9:0] tun_i = '0;
  logic [3:0][9:0] tun_q = '0;
  logic [3:0]  mrc_in_valid = '0;
  logic [3:0]  mrc_in_first = '0;
  logic [11:0] mrc_in_value = '0;
  logic        mrc_out_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_cap_adc = 1'b0;
  logic        test_cap_dsp = 1'b0;
  logic        test_cap_hclk = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs
  wire        fft_valid;
  wire        fft_start;
  wire [6:0]  fft_tag;
  wire [7:0][11:0] fft_data;
  wire [3:0]  mrc_in_ready;
  wire        mrc_out_valid;
  wire        mrc_out_first;
  wire [15:0] mrc_out_i;
  wire [15:0] mrc_out_q;
  wire [15:0] mrc_out_power;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire        irq;
  wire [15:0] scan_out;

  hunza_div dut (
    .clk_adc       (clk_adc),
    .adc_rst_n     (adc_rst_n),
    .clk_dsp       (clk_dsp),
    .dsp_rst_n     (dsp_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_clk      (test_clk),
    .tun_strobe    (tun_strobe),
    .tun0_i        (tun_i[0]),
    .tun0_q        (tun_q[0]),
    .tun1_i        (tun_i[1]),
    .tun1_q        (tun_q[1]),
    .tun2_i        (tun_i[2]),
    .tun2_q        (tun_q[2]),
    .tun3_i        (tun_i[3]),
    .tun3_q        (tun_q[3]),
    .fft_valid     (fft_valid),
    .fft_start     (fft_start),
    .fft_tag       (fft_tag),
    .fft_b0_i      (fft_data[0]),
    .fft_b0_q      (fft_data[1]),
    .fft_b1_i      (fft_data[2]),
    .fft_b1_q      (fft_data[3]),
    .fft_b2_i      (fft_data[4]),
    .fft_b2_q      (fft_data[5]),
    .fft_b3_i      (fft_data[6]),
    .fft_b3_q      (fft_data[7]),
    .mrc_in0_valid (mrc_in_valid[0]),
    .mrc_in0_ready (mrc_in_ready[0]),
    .mrc_in0_first (mrc_in_first[0]),
    .mrc_in0_y_i   (mrc_in_value),
    .mrc_in0_y_q   (mrc_in_value),
    .mrc_in0_h_i   (mrc_in_value),
    .mrc_in0_h_q   (mrc_in_value),
    .mrc_in1_valid (mrc_in_valid[1]),
    .mrc_in1_ready (mrc_in_ready[1]),
    .mrc_in1_first (mrc_in_first[1]),
    .mrc_in1_y_i   (mrc_in_value),
    .mrc_in1_y_q   (mrc_in_value),
    .mrc_in1_h_i   (mrc_in_value),
    .mrc_in1_h_q   (mrc_in_value),
    .mrc_in2_valid (mrc_in_valid[2]),
    .mrc_in2_ready (mrc_in_ready[2]),
    .mrc_in2_first (mrc_in_first[2]),
    .mrc_in2_y_i   (mrc_in_value),
    .mrc_in2_y_q   (mrc_in_value),
    .mrc_in2_h_i   (mrc_in_value),
    .mrc_in2_h_q   (mrc_in_value),
    .mrc_in3_valid (mrc_in_valid[3]),
    .mrc_in3_ready (mrc_in_ready[3]),
    .mrc_in3_first (mrc_in_first[3]),
    .mrc_in3_y_i   (mrc_in_value),
    .mrc_in3_y_q   (mrc_in_value),
    .mrc_in3_h_i   (mrc_in_value),
    .mrc_in3_h_q   (mrc_in_value),
    .mrc_out_valid (mrc_out_valid),
    .mrc_out_ready (mrc_out_ready),
    .mrc_out_first (mrc_out_first),
    .mrc_out_i     (mrc_out_i),
    .mrc_out_q     (mrc_out_q),
    .mrc_out_power (mrc_out_power),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .test_cap_adc  (test_cap_adc),
    .test_cap_dsp  (test_cap_dsp),
    .test_cap_hclk (test_cap_hclk),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // control outputs watched after reset
  localparam int WATCHED = 11;
  string names [WATCHED];

  initial begin
    names[0] = "hreadyout";
    names[1] = "hresp";
    names[2] = "irq";
    names[3] = "fft_valid";
    names[4] = "fft_start";
    names[5] = "mrc_in0_ready";
    names[6] = "mrc_in1_ready";
    names[7] = "mrc_in2_ready";
    names[8] = "mrc_in3_ready";
    names[9] = "mrc_out_valid";
    names[10] = "mrc_out_first";
  end

  wire [WATCHED-1:0] control = {
    mrc_out_first, mrc_out_valid, mrc_in_ready[3], mrc_in_ready[2], mrc_in_ready[1], mrc_in_ready[0], fft_start,
    fft_valid, irq, hresp, hreadyout
  };

  bit          checking = 1'b0;
  bit          read_done = 1'b0;
  int          errors = 0;
  int          samples = 0;
  bit [WATCHED-1:0] reported = '0;
  bit          scan_reported = 1'b0;
  bit          hrdata_reported = 1'b0;

  task automatic check_outputs(input string when);
    samples++;
    for (int k = 0; k < WATCHED; k++) begin
      if ($isunknown(control[k]) && !reported[k]) begin
        $display("xcheck: %s is %b at %0.3f ns (%s)", names[k], control[k], $realtime, when);
        reported[k] = 1'b1;
        errors++;
      end
    end
    if ($isunknown(scan_out) && !scan_reported) begin
      $display("xcheck: scan_out is %b at %0.3f ns (%s)", scan_out, $realtime, when);
      scan_reported = 1'b1;
      errors++;
    end
    if (read_done && $isunknown(hrdata) && !hrdata_reported) begin
      $display("xcheck: hrdata is %h at %0.3f ns (%s)", hrdata, $realtime, when);
      hrdata_reported = 1'b1;
      errors++;
    end
  endtask

  // Sampled on every edge of every clock and on every output change, so a short unknown pulse is seen too
  always @(posedge clk_adc or posedge clk_dsp or posedge hclk or posedge test_clk)
    if (checking)
      check_outputs("clock edge");

  always @(control or scan_out or hrdata)
    if (checking)
      #0 check_outputs("output change");

  // one AHB read, address phase then data phase
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(posedge hclk);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    data = hrdata;
    @(posedge hclk);
  endtask

  logic [31:0] id_read;
  logic [31:0] status_read;

  initial begin
    // resets released apart, off every clock edge
    #300.3;
    adc_rst_n = 1'b1;
    #41.7;
    dsp_rst_n = 1'b1;
    #37.9;
    hresetn = 1'b1;

    #(CHECK_FROM - $realtime);
    checking = 1'b1;
    check_outputs("after reset");

    #400.0;
    ahb_read(12'h000, id_read);
    read_done = 1'b1;
    check_outputs("ID read");
    $display("xcheck: ID read 0x%h", id_read);
    if (id_read !== ID_VALUE) begin
      $display("xcheck: ID read 0x%h, expected 0x%h", id_read, ID_VALUE);
      errors++;
    end

    ahb_read(12'h028, status_read);
    check_outputs("STATUS read");
    $display("xcheck: STATUS read 0x%h", status_read);

    #(RUN_TIME - $realtime);
    check_outputs("end");
    $display("xcheck: %0d samples of %0d control outputs, scan_out and hrdata from %0.0f to %0.0f ns",
             samples, WATCHED, CHECK_FROM, RUN_TIME);
    if (errors == 0)
      $display("XCHECK RESULT PASS");
    else
      $display("XCHECK RESULT FAIL (%0d unknown outputs or wrong reads)", errors);
    $finish;
  end

endmodule
