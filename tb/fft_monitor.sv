`timescale 1ns/1ps

// FFT port monitor: window structure, beat spacing and expected beats
module fft_monitor #(
  parameter int DEPTH = 65536
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  longint      tuner_strobes,
  input  logic        fft_valid,
  input  logic        fft_start,
  input  logic [6:0]  fft_tag,
  input  logic [11:0] fft_b0_i,
  input  logic [11:0] fft_b0_q,
  input  logic [11:0] fft_b1_i,
  input  logic [11:0] fft_b1_q,
  input  logic [11:0] fft_b2_i,
  input  logic [11:0] fft_b2_q,
  input  logic [11:0] fft_b3_i,
  input  logic [11:0] fft_b3_q
);

  logic [103:0] expected [0:DEPTH-1];

  int     errors = 0;
  int     n_len = 2048;
  int     restarts_allowed = 0;
  bit     slips_possible = 0;
  int     torn = 0;
  longint beats = 0;
  longint windows = 0;
  longint last_beat_cycle = -1;
  bit     in_window = 0;
  int     beat_in_window = 0;
  int     last_tag = -1;
  int     max_spacing = 0;
  bit     in_reset = 0;

  // Identical inputs on all four branches give identical beats
  bit     lockstep = 0;
  longint lockstep_beats = 0;

  // Spacing while a backlog is held
  bit     measure = 0;
  int     measure_max = 0;
  longint measure_sum = 0;
  longint measure_count = 0;

  // Window starts, for window period and buffer fill
  longint start_cycles [$];
  longint start_strobes [$];
  int     start_tags [$];

  // Expected beats of an open-loop case
  bit     compare = 0;
  int     expected_count = 0;
  int     expected_next = 0;
  int     mismatches = 0;

  task automatic load(input string file, input int count);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0 || count > DEPTH) begin
      $display("ERROR fft: cannot use %s (%0d lines)", file, count);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
    $readmemh(file, expected, 0, count - 1);
    expected_count = count;
    expected_next = 0;
    compare = 1;
  endtask

  task automatic clear_windows();
    start_cycles.delete();
    start_strobes.delete();
    start_tags.delete();
  endtask

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t fft: %s", $time, text);
  endfunction

  // Outputs are registers, so sample them away from the rising edge
  always @(negedge clk) begin
    int spacing;
    logic [103:0] beat;
    if (!rst_n) begin
      if (in_reset && fft_valid)
        fail("fft_valid while dsp_rst_n is low");
      in_reset = 1;
      in_window = 0;
      last_beat_cycle = -1;
      last_tag = -1;
    end else if (!fft_valid) begin
      in_reset = 0;
    end else begin
      in_reset = 0;
      beats++;
      spacing = (last_beat_cycle < 0) ? 0 : int'(cycle - last_beat_cycle);
      if (last_beat_cycle >= 0 && spacing < 13)
        fail($sformatf("beats %0d cycles apart, a slot is 13", spacing));

      if (fft_start) begin
        if (in_window) begin
          torn++;
          // A loop slip may move a mark into a running window
          if (restarts_allowed > 0)
            restarts_allowed--;
          else if (!slips_possible)
            fail($sformatf("window cut after %0d of %0d beats", beat_in_window, n_len));
        end else if (last_tag >= 0 && fft_tag != 7'((last_tag + 1) % 128)) begin
          if (restarts_allowed > 0)
            restarts_allowed--;
          else
            fail($sformatf("tag %0d follows tag %0d", fft_tag, last_tag));
        end
        in_window = 1;
        beat_in_window = 0;
        last_tag = fft_tag;
        windows++;
        start_cycles.push_back(cycle);
        start_strobes.push_back(tuner_strobes);
        start_tags.push_back(fft_tag);
      end else if (!in_window) begin
        fail("beat outside a window");
      end else begin
        if (fft_tag != 7'(last_tag))
          fail($sformatf("tag %0d inside window %0d", fft_tag, last_tag));
        if (spacing > max_spacing)
          max_spacing = spacing;
        if (measure) begin
          measure_count++;
          measure_sum += spacing;
          if (spacing > measure_max)
            measure_max = spacing;
        end
      end

      if (lockstep) begin
        lockstep_beats++;
        if ({fft_b1_q, fft_b1_i} !== {fft_b0_q, fft_b0_i} || {fft_b2_q, fft_b2_i} !== {fft_b0_q, fft_b0_i} ||
            {fft_b3_q, fft_b3_i} !== {fft_b0_q, fft_b0_i})
          fail($sformatf("beat %0d of tag %0d differs between branches with identical inputs: %h %h %h %h",
                         beat_in_window, fft_tag, {fft_b0_q, fft_b0_i}, {fft_b1_q, fft_b1_i},
                         {fft_b2_q, fft_b2_i}, {fft_b3_q, fft_b3_i}));
      end

      if (compare) begin
        beat = {fft_start, fft_tag, fft_b3_q, fft_b3_i, fft_b2_q, fft_b2_i, fft_b1_q, fft_b1_i, fft_b0_q, fft_b0_i};
        if (expected_next >= expected_count) begin
          fail("beat beyond the expected list");
        end else begin
          if (beat !== expected[expected_next]) begin
            mismatches++;
            fail($sformatf("beat %0d is %h, expected %h", expected_next, beat, expected[expected_next]));
          end
          expected_next++;
        end
      end

      beat_in_window++;
      if (beat_in_window >= n_len)
        in_window = 0;
      last_beat_cycle = cycle;
    end
  end

endmodule
