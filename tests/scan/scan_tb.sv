`timescale 1ns/1ps
`include "scan_chains.svh"

// Scan flush of every chain of a hunza_div netlist, before and after one capture of hclk
module scan_tb;

  localparam real TEST_HALF = 20.0;
  localparam real HCLK_HALF = 8.333;
  localparam int MARKER_BITS = 12;
  localparam int MAX_CYCLES = 16384;

  logic        clk_adc = 1'b0;
  logic        clk_dsp = 1'b0;
  logic        hclk = 1'b0;
  logic        test_clk = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_cap_hclk = 1'b0;
  logic [15:0] scan_in = 16'h0000;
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
    .test_cap_adc  (1'b0),
    .test_cap_dsp  (1'b0),
    .test_cap_hclk (test_cap_hclk),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain table from the chain order
  int    chain_length [`SCAN_CHAINS];
  string chain_domain [`SCAN_CHAINS];

  localparam int PASS_CYCLES = 2 * `SCAN_LONGEST + MARKER_BITS + 8;
  localparam int MARKER_AT = `SCAN_LONGEST;

  // Stream of chain k in pass p: 0011 repeated (1100 in the second pass), shifted by the chain number,
  // with a marker after the first SCAN_LONGEST bits. The marker is five ones between zeros, which the
  // pattern never holds, then the chain number, so a crossed or shortened chain shows.
  function automatic logic stream(input int k, input int pass, input int t);
    logic [MARKER_BITS-1:0] marker;
    marker = {7'b0111110, 4'(k), 1'b0};
    if (t >= MARKER_AT && t < MARKER_AT + MARKER_BITS)
      return marker[MARKER_BITS - 1 - (t - MARKER_AT)];
    return ((((t + k) >> 1) & 1) != 0) ^ (pass != 0);
  endfunction

  logic [`SCAN_CHAINS-1:0] sampled [2][MAX_CYCLES];
  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 40)
      $display("scan: FAIL %s", message);
  endtask

  // One pass of shift cycles: scan_in changes while test_clk is low, scan_out is sampled just before
  // each rising edge, so sample n is the chain's output after n edges.
  task automatic shift_pass(input int pass);
    for (int n = 0; n < PASS_CYCLES; n++) begin
      for (int k = 0; k < `SCAN_CHAINS; k++)
        scan_in[k] = stream(k, pass, n);
      #(TEST_HALF / 2);
      sampled[pass][n] = scan_out;
      #(TEST_HALF / 2);
      test_clk = 1'b1;
      #TEST_HALF;
      test_clk = 1'b0;
    end
    #(TEST_HALF / 2);
    sampled[pass][PASS_CYCLES] = scan_out;
  endtask

  // The stream leaves chain k exactly chain_length[k] cycles after it entered, bit for bit
  task automatic check_pass(input int pass, input string label);
    int length;
    int mismatches;
    int first_mismatch;
    int marker_out;
    int ones;

    for (int k = 0; k < `SCAN_CHAINS; k++) begin
      length = chain_length[k];
      mismatches = 0;
      first_mismatch = -1;
      for (int n = length; n <= PASS_CYCLES; n++) begin
        if (sampled[pass][n][k] !== stream(k, pass, n - length)) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = n;
        end
      end

      // The marker's fifth one is shifted in at MARKER_AT + 5
      marker_out = -1;
      ones = 0;
      for (int n = 0; n <= PASS_CYCLES && marker_out < 0; n++) begin
        ones = sampled[pass][n][k] === 1'b1 ? ones + 1 : 0;
        if (ones == 5)
          marker_out = n - (MARKER_AT + 5);
      end

      if (mismatches != 0)
        report($sformatf("%s chain %0d (%s): %0d of %0d bits differ, first at cycle %0d (%b, expected %b)", label, k,
                         chain_domain[k], mismatches, PASS_CYCLES - length + 1, first_mismatch,
                         sampled[pass][first_mismatch][k], stream(k, pass, first_mismatch - length)));
      if (marker_out != length)
        report($sformatf("%s chain %0d (%s): marker out after %0d cycles, the chain has %0d registers", label, k,
                         chain_domain[k], marker_out, length));
      else
        $display("scan: %s chain %0d (%s): marker out after %0d cycles, %0d bits compared, %0d differ", label, k,
                 chain_domain[k], marker_out, PASS_CYCLES - length + 1, mismatches);
    end
  endtask

  // What the second pass shifts out first: the chains' contents after the capture. clk_adc and clk_dsp
  // got no pulse, so they still hold the first pass's last bits. hclk chains hold what their registers
  // captured, which must be known and not all equal to what was loaded.
  task automatic check_capture;
    int length;
    int changed;
    int unknown;
    int hclk_changed;
    logic captured;

    hclk_changed = 0;
    for (int k = 0; k < `SCAN_CHAINS; k++) begin
      length = chain_length[k];
      changed = 0;
      unknown = 0;
      for (int n = 0; n < length; n++) begin
        // Icarus misreads $isunknown on a bit of a two-dimensional array, so the bit is copied first
        captured = sampled[1][n][k];
        if ($isunknown(captured))
          unknown++;
        else if (captured !== stream(k, 0, PASS_CYCLES - length + n))
          changed++;
      end
      if (chain_domain[k] == "hclk") begin
        hclk_changed += changed;
        if (unknown != 0)
          report($sformatf("capture chain %0d (hclk): %0d of %0d captured bits are unknown", k, unknown, length));
        $display("scan: capture chain %0d (hclk): %0d of %0d registers changed, %0d unknown", k, changed, length,
                 unknown);
      end else if (changed != 0 || unknown != 0) begin
        report($sformatf("capture chain %0d (%s): %0d registers changed and %0d unknown in an hclk capture", k,
                         chain_domain[k], changed, unknown));
      end
    end
    if (hclk_changed == 0)
      report("capture: no hclk register changed, so the capture pulses reached none");
  endtask

  // One capture of hclk: the tester keeps test_clk and hclk low while scan_en moves and gives two hclk
  // pulses between its edges
  task automatic capture_hclk;
    test_cap_hclk = 1'b1;
    #100.0;
    scan_en = 1'b0;
    #100.0;
    repeat (2) begin
      hclk = 1'b1;
      #HCLK_HALF;
      hclk = 1'b0;
      #HCLK_HALF;
    end
    #100.0;
    scan_en = 1'b1;
    #100.0;
  endtask

  initial begin
    `SCAN_TABLE
    if (PASS_CYCLES >= MAX_CYCLES) begin
      $display("scan: FAIL chains of %0d registers exceed the bench's %0d cycles", `SCAN_LONGEST, MAX_CYCLES);
      $display("SCAN RESULT FAIL");
      $finish;
    end

    // Resets from the pins, which test mode takes past the synchronizers, with every clock stopped
    #100.0;
    adc_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    hresetn = 1'b1;
    #100.0;

    shift_pass(0);
    check_pass(0, "flush");
    capture_hclk();
    shift_pass(1);
    check_capture();
    check_pass(1, "after capture");

    $display("scan: %0d chains, %0d shift cycles a pass, %0d errors", `SCAN_CHAINS, PASS_CYCLES, errors);
    $display("SCAN RESULT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
