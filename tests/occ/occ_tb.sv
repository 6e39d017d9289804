`timescale 1ns/1ps
`include "occ_probes.svh"

// Clock pulses at the root gates of a hunza_div netlist in shift and in the three capture modes
module occ_tb;

  localparam real ADC_HIGH = 7.690;
  localparam real ADC_LOW = 7.690;
  localparam real DSP_HIGH = 4.101;
  localparam real DSP_LOW = 4.102;
  localparam real HCLK_HIGH = 8.333;
  localparam real HCLK_LOW = 8.333;
  localparam real TEST_HIGH = 20.0;
  localparam real TEST_LOW = 20.0;
  localparam real TOLERANCE = 0.002;

  localparam int PHASES = 10;
  localparam int SHIFT_PULSES = 4;
  localparam int CAPTURE_CYCLES = 20;
  localparam int HCLK_CAPTURES = 2;

  localparam int ADC = 0;
  localparam int DSP = 1;
  localparam int HCLK = 2;

  // With annotated delays a probe edge trails its source edge by the root's latency, and the rise and fall
  // delays differ, so the pulse width moves by a few tens of picoseconds. The latency allowed stays below the
  // shortest high phase, so that a pulse is still matched to its own source edge.
`ifdef OCC_SDF
  localparam real LATENCY_LIMIT = 2.0;
  localparam real WIDTH_TOLERANCE = 0.1;
`else
  localparam real LATENCY_LIMIT = 0.0;
  localparam real WIDTH_TOLERANCE = TOLERANCE;
`endif

  // Functional clocks run freely. The bench records each rising edge's time before it drives the edge, so a
  // probe can tell which source a pulse came from without racing the clock's own event.
  logic clk_adc = 1'b0;
  logic clk_dsp = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  real  func_rise [3] = '{-1.0, -1.0, -1.0};
  real  test_rise = -1.0;
  bit   hclk_free = 1'b1;

  initial begin
    #3.17;
    forever begin
      func_rise[ADC] = $realtime;
      clk_adc = 1'b1;
      #ADC_HIGH;
      clk_adc = 1'b0;
      #ADC_LOW;
    end
  end

  initial begin
    #1.29;
    forever begin
      func_rise[DSP] = $realtime;
      clk_dsp = 1'b1;
      #DSP_HIGH;
      clk_dsp = 1'b0;
      #DSP_LOW;
    end
  end

  // hclk stops low while the test controller owns it
  initial begin
    #5.41;
    forever begin
      if (hclk_free) begin
        func_rise[HCLK] = $realtime;
        hclk = 1'b1;
        #HCLK_HIGH;
        hclk = 1'b0;
        #HCLK_LOW;
      end else begin
        @(hclk_free);
      end
    end
  end

  // inputs
  logic        adc_rst_n = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_cap_adc = 1'b0;
  logic        test_cap_dsp = 1'b0;
  logic        test_cap_hclk = 1'b0;
  logic [15:0] scan_in = 16'h5a3c;
  logic [9:0]  tun_value = 10'h000;
  logic [11:0] mrc_value = 12'h000;

  wire [15:0]  scan_out;

  hunza_div dut (
    .clk_adc       (clk_adc),
    .adc_rst_n     (adc_rst_n),
    .clk_dsp       (clk_dsp),
    .dsp_rst_n     (dsp_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_clk      (test_clk),
    .tun_strobe    (1'b0),
    .tun0_i        (tun_value),
    .tun0_q        (tun_value),
    .tun1_i        (tun_value),
    .tun1_q        (tun_value),
    .tun2_i        (tun_value),
    .tun2_q        (tun_value),
    .tun3_i        (tun_value),
    .tun3_q        (tun_value),
    .fft_valid     (),
    .fft_start     (),
    .fft_tag       (),
    .fft_b0_i      (),
    .fft_b0_q      (),
    .fft_b1_i      (),
    .fft_b1_q      (),
    .fft_b2_i      (),
    .fft_b2_q      (),
    .fft_b3_i      (),
    .fft_b3_q      (),
    .mrc_in0_valid (1'b0),
    .mrc_in0_ready (),
    .mrc_in0_first (1'b0),
    .mrc_in0_y_i   (mrc_value),
    .mrc_in0_y_q   (mrc_value),
    .mrc_in0_h_i   (mrc_value),
    .mrc_in0_h_q   (mrc_value),
    .mrc_in1_valid (1'b0),
    .mrc_in1_ready (),
    .mrc_in1_first (1'b0),
    .mrc_in1_y_i   (mrc_value),
    .mrc_in1_y_q   (mrc_value),
    .mrc_in1_h_i   (mrc_value),
    .mrc_in1_h_q   (mrc_value),
    .mrc_in2_valid (1'b0),
    .mrc_in2_ready (),
    .mrc_in2_first (1'b0),
    .mrc_in2_y_i   (mrc_value),
    .mrc_in2_y_q   (mrc_value),
    .mrc_in2_h_i   (mrc_value),
    .mrc_in2_h_q   (mrc_value),
    .mrc_in3_valid (1'b0),
    .mrc_in3_ready (),
    .mrc_in3_first (1'b0),
    .mrc_in3_y_i   (mrc_value),
    .mrc_in3_y_q   (mrc_value),
    .mrc_in3_h_i   (mrc_value),
    .mrc_in3_h_q   (mrc_value),
    .mrc_out_valid (),
    .mrc_out_ready (1'b1),
    .mrc_out_first (),
    .mrc_out_i     (),
    .mrc_out_q     (),
    .mrc_out_power (),
    .hsel          (1'b0),
    .haddr         (12'h000),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hwdata        (32'h0000_0000),
    .hready        (1'b1),
    .hreadyout     (),
    .hresp         (),
    .hrdata        (),
    .irq           (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .test_cap_adc  (test_cap_adc),
    .test_cap_dsp  (test_cap_dsp),
    .test_cap_hclk (test_cap_hclk),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Probes: the root gate outputs of clk_adc and clk_dsp and the hclk root mux output
  wire [2:0] probe = {`OCC_HCLK_ROOT, `OCC_DSP_GATE, `OCC_ADC_GATE};

`ifdef OCC_SDF
  initial $sdf_annotate(`OCC_SDF, dut);
`endif

  string probe_name [3];
  real   func_high [3];
  real   func_period [3];

  initial begin
    probe_name[ADC] = "clk_adc gate";
    probe_name[DSP] = "clk_dsp gate";
    probe_name[HCLK] = "hclk root";
    func_high[ADC] = ADC_HIGH;
    func_high[DSP] = DSP_HIGH;
    func_high[HCLK] = HCLK_HIGH;
    func_period[ADC] = ADC_HIGH + ADC_LOW;
    func_period[DSP] = DSP_HIGH + DSP_LOW;
    func_period[HCLK] = HCLK_HIGH + HCLK_LOW;
  end

  // window bookkeeping
  typedef enum {IDLE, SHIFT, CAPTURE} window_t;

  window_t window = IDLE;
  string   window_label = "";
  int      errors = 0;
  int      pulses [3];
  real     rise_time [3][4];
  real     last_rise [3];
  real     expected_high [3];
  real     scan_en_fell;
  real     scan_en_rose;
  real     latency_min [3] = '{1.0e9, 1.0e9, 1.0e9};
  real     latency_max [3] = '{-1.0, -1.0, -1.0};

  task automatic report(input string message);
    errors++;
    if (errors <= 40)
      $display("occ: FAIL %s: %s", window_label, message);
  endtask

  task automatic note_latency(input int k, input real latency);
    if (latency < latency_min[k])
      latency_min[k] = latency;
    if (latency > latency_max[k])
      latency_max[k] = latency;
  endtask

  task automatic pulse_rise(input int k);
    bit from_test;
    bit from_func;
    real now;

    now = $realtime;
    from_test = test_clk === 1'b1 && now - test_rise >= 0.0 && now - test_rise <= LATENCY_LIMIT;
    from_func = (k == ADC ? clk_adc : k == DSP ? clk_dsp : hclk) === 1'b1 && now - func_rise[k] >= 0.0 &&
                now - func_rise[k] <= LATENCY_LIMIT;
    if (window == IDLE)
      return;
    if (window == CAPTURE && from_func)
      note_latency(k, now - func_rise[k]);
    if (pulses[k] < 4)
      rise_time[k][pulses[k]] = now;
    pulses[k]++;
    last_rise[k] = now;

    if (window == SHIFT) begin
      expected_high[k] = TEST_HIGH;
      if (!from_test)
        report($sformatf("%s pulse at %0.3f ns in shift is not a test_clk pulse", probe_name[k], now));
    end else begin
      expected_high[k] = func_high[k];
      if (!from_func)
        report($sformatf("%s pulse at %0.3f ns in capture is not a functional clock pulse", probe_name[k], now));
    end
  endtask

  task automatic pulse_fall(input int k);
    real width;

    if (window == IDLE)
      return;
    width = $realtime - last_rise[k];
    if (width < expected_high[k] - WIDTH_TOLERANCE || width > expected_high[k] + WIDTH_TOLERANCE)
      report($sformatf("%s pulse at %0.3f ns is %0.3f ns wide, its source is %0.3f ns high", probe_name[k],
                       last_rise[k], width, expected_high[k]));
  endtask

  for (genvar k = 0; k < 3; k++) begin : g_probe
    always @(posedge probe[k])
      pulse_rise(k);

    always @(negedge probe[k])
      pulse_fall(k);

    always @(probe[k])
      if (window != IDLE && $isunknown(probe[k]))
        report($sformatf("%s is %b at %0.3f ns", probe_name[k], probe[k], $realtime));
  end

`ifdef OCC_SDF
  // Gate enables, which the OCC state flops on the ungated root switch after a functional clock edge
  wire [1:0] enable = {`OCC_DSP_ENABLE, `OCC_ADC_ENABLE};
  real       enable_min [2] = '{1.0e9, 1.0e9};
  real       enable_max [2] = '{-1.0, -1.0};

  for (genvar k = 0; k < 2; k++) begin : g_enable
    always @(enable[k]) begin
      if (window == CAPTURE && $realtime - func_rise[k] < enable_min[k])
        enable_min[k] = $realtime - func_rise[k];
      if (window == CAPTURE && $realtime - func_rise[k] > enable_max[k])
        enable_max[k] = $realtime - func_rise[k];
    end
  end
`endif

  task automatic open_window(input window_t kind, input string label);
    window = kind;
    window_label = label;
    for (int k = 0; k < 3; k++)
      pulses[k] = 0;
  endtask

  // tester: test_clk pulses at 25 MHz, ending low
  task automatic shift(input string label);
    open_window(SHIFT, label);
    repeat (SHIFT_PULSES) begin
      test_rise = $realtime;
      test_clk = 1'b1;
      #TEST_HIGH;
      test_clk = 1'b0;
      #TEST_LOW;
    end
    for (int k = 0; k < 3; k++) begin
      if (pulses[k] != SHIFT_PULSES)
        report($sformatf("%s passed %0d pulses for %0d test_clk pulses", probe_name[k], pulses[k], SHIFT_PULSES));
    end
  endtask

  // Launch and capture pair of the captured domain, none anywhere else
  task automatic check_capture(input int domain);
    real spacing;

    for (int k = 0; k < 3; k++) begin
      if (k != domain && pulses[k] != 0)
        report($sformatf("%s passed %0d pulses while %s was captured", probe_name[k], pulses[k],
                         probe_name[domain]));
    end
    if (pulses[domain] != 2) begin
      report($sformatf("%s passed %0d pulses, expected a launch and a capture pulse", probe_name[domain],
                       pulses[domain]));
      return;
    end
    spacing = rise_time[domain][1] - rise_time[domain][0];
    if (spacing < func_period[domain] - TOLERANCE || spacing > func_period[domain] + TOLERANCE)
      report($sformatf("launch to capture is %0.3f ns, the functional period is %0.3f ns", spacing,
                       func_period[domain]));
    for (int n = 0; n < 2; n++) begin
      if (rise_time[domain][n] <= scan_en_fell || rise_time[domain][n] >= scan_en_rose)
        report($sformatf("pulse at %0.3f ns lies outside scan_en low (%0.3f to %0.3f ns)", rise_time[domain][n],
                         scan_en_fell, scan_en_rose));
    end
    $display("occ: %s: pulses at %0.3f and %0.3f ns, %0.3f ns apart, scan_en low %0.3f to %0.3f ns", window_label,
             rise_time[domain][0], rise_time[domain][1], spacing, scan_en_fell, scan_en_rose);
  endtask

  // One capture of clk_adc or clk_dsp, scan_en edges at the given phases of the functional clock. test_clk is
  // low from 4 functional cycles before scan_en falls until 8 cycles after it rises.
  task automatic capture_occ(input int domain, input int fall_phase, input int rise_phase);
    real period;
    string label;

    period = func_period[domain];
    label = $sformatf("%s phase %0d/%0d fall, %0d/%0d rise", domain == ADC ? "cap_adc" : "cap_dsp", fall_phase,
                      PHASES, rise_phase, PHASES);
    shift({label, " shift"});

    open_window(CAPTURE, label);
    #(4.0 * period);
    if (domain == ADC)
      @(posedge clk_adc);
    else
      @(posedge clk_dsp);
    #(period * fall_phase / PHASES);
    scan_en = 1'b0;
    scan_en_fell = $realtime;

    #(CAPTURE_CYCLES * period);
    if (domain == ADC)
      @(posedge clk_adc);
    else
      @(posedge clk_dsp);
    #(period * rise_phase / PHASES);
    scan_en = 1'b1;
    scan_en_rose = $realtime;

    #(8.0 * period);
    check_capture(domain);
  endtask

  // One capture of hclk: the test controller stops hclk, gives two pulses between the scan_en edges, and
  // keeps hclk and test_clk low while scan_en moves
  task automatic capture_hclk(input int index);
    real period;
    string label;

    period = func_period[HCLK];
    label = $sformatf("cap_hclk capture %0d", index);
    shift({label, " shift"});

    open_window(CAPTURE, label);
    hclk_free = 1'b0;
    wait (hclk == 1'b0);
    #(4.0 * period + 1.3 * index);
    scan_en = 1'b0;
    scan_en_fell = $realtime;

    #(4.0 * period);
    repeat (2) begin
      func_rise[HCLK] = $realtime;
      hclk = 1'b1;
      #HCLK_HIGH;
      hclk = 1'b0;
      #HCLK_LOW;
    end

    #(4.0 * period);
    scan_en = 1'b1;
    scan_en_rose = $realtime;
    #(4.0 * period);
    check_capture(HCLK);
    hclk_free = 1'b1;
  endtask

  initial begin
    // resets asserted with the clocks running, then released from the pins (test mode bypasses synchronizers)
    #200.0;
    adc_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    hresetn = 1'b1;
    #100.0;

    test_cap_adc = 1'b1;
    for (int p = 0; p < PHASES; p++)
      capture_occ(ADC, p, (3 * p + 5) % PHASES);
    shift("cap_adc final shift");

    test_cap_adc = 1'b0;
    test_cap_dsp = 1'b1;
    for (int p = 0; p < PHASES; p++)
      capture_occ(DSP, p, (3 * p + 5) % PHASES);
    shift("cap_dsp final shift");

    test_cap_dsp = 1'b0;
    test_cap_hclk = 1'b1;
    for (int n = 0; n < HCLK_CAPTURES; n++)
      capture_hclk(n);
    shift("cap_hclk final shift");

    window = IDLE;
    $display("occ: %0d captures of clk_adc and of clk_dsp at %0d scan_en phases, %0d of hclk, ending at %0.0f ns",
             PHASES, PHASES, HCLK_CAPTURES, $realtime);
`ifdef OCC_SDF
    // A capture pulse in the same time step as its clock edge means the delays were not annotated
    window_label = "delays";
    for (int k = 0; k < 2; k++)
      $display("occ: %s enable switches %0.3f to %0.3f ns after a clock pin edge", probe_name[k], enable_min[k],
               enable_max[k]);
    for (int k = 0; k < 3; k++) begin
      if (latency_max[k] < 0.0)
        report($sformatf("%s passed no pulse within %0.1f ns of its clock pin", probe_name[k], LATENCY_LIMIT));
      else if (latency_min[k] <= 0.0)
        report($sformatf("%s has no delay from its clock pin", probe_name[k]));
      else
        $display("occ: %s latency from its clock pin %0.3f to %0.3f ns", probe_name[k], latency_min[k],
                 latency_max[k]);
    end
`endif
    if (errors == 0)
      $display("OCC RESULT PASS");
    else
      $display("OCC RESULT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
