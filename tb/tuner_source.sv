`timescale 1ns/1ps

// Tuner ADC ports: quiet, random samples or a case's sample list, once or in a loop
module tuner_source #(
  parameter int DEPTH = 262144
) (
  input  logic       clk,
  output logic       tun_strobe,
  output logic [9:0] tun0_i,
  output logic [9:0] tun0_q,
  output logic [9:0] tun1_i,
  output logic [9:0] tun1_q,
  output logic [9:0] tun2_i,
  output logic [9:0] tun2_q,
  output logic [9:0] tun3_i,
  output logic [9:0] tun3_q
);

  localparam int QUIET = 0;
  localparam int RANDOM = 1;
  localparam int LIST = 2;
  localparam int BURST = 3;

  logic [79:0] samples [0:DEPTH-1];

  int     mode = QUIET;
  int     line = 0;
  int     last_line = 0;
  int     stop_line = -1;
  int     phase = 0;
  int     noise_branch = -1;
  int     spacing = 4;
  bit     mirror = 0;
  bit     looped = 0;
  int     burst_length = 16;
  int     pause_cycles = 300;
  int     bursts_left = 0;
  int     burst_strobes = 0;
  int     pause_left = 0;
  longint strobes = 0;
  bit     list_done = 0;

  // Single strobes out of the regular pattern. The strobe after the next one comes gap_next cycles after it. While
  // held is set the strobe stays high with the current line's sample, and once gives the current line on the next
  // cycle whatever the phase and stop_line.
  int     gap_next = 0;
  int     gap_left = 0;
  bit     held = 0;
  bit     once = 0;

  initial begin
    tun_strobe = 1'b0;
    {tun3_q, tun3_i, tun2_q, tun2_i, tun1_q, tun1_i, tun0_q, tun0_i} = '0;
  end

  task automatic load(input string file, input int count);
    int handle;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("ERROR tuner: cannot open %s", file);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
    if (count > DEPTH) begin
      $display("ERROR tuner: %s holds %0d lines, more than %0d", file, count, DEPTH);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(file, samples, 0, count - 1);
    last_line = count;
    line = 0;
    list_done = 0;
  endtask

  task automatic start(input int new_mode);
    mode = new_mode;
    phase = 0;
  endtask

  // Random bursts with pauses between them, then random samples without pause
  task automatic start_bursts(input int count, input int length, input int pause);
    burst_length = length;
    pause_cycles = pause;
    bursts_left = count;
    burst_strobes = 0;
    pause_left = 0;
    start(BURST);
  endtask

  function automatic logic [79:0] noise_word();
    return {$urandom, $urandom, $urandom};
  endfunction

  // One strobe every spacing cycles, inputs held between strobes
  always @(negedge clk) begin
    logic [79:0] word;
    tun_strobe = 1'b0;
    if (held || once) begin
      word = samples[line];
      if (mirror)
        word = {4{word[19:0]}};
      {tun3_q, tun3_i, tun2_q, tun2_i, tun1_q, tun1_i, tun0_q, tun0_i} = word;
      tun_strobe = 1'b1;
      if (once) begin
        line = line + 1;
        strobes = strobes + 1;
        once = 0;
      end
    end else if (gap_left > 0) begin
      gap_left = gap_left - 1;
      if (gap_left == 0)
        phase = 0;
    end else if (mode == BURST && pause_left > 0) begin
      pause_left = pause_left - 1;
      if (pause_left == 0)
        phase = 0;
    end else if (mode != QUIET) begin
      if (looped && line >= last_line)
        line = 0;
      if (phase == 0) begin
        if (mode == RANDOM || mode == BURST) begin
          word = noise_word();
          tun_strobe = 1'b1;
        end else if (line < last_line && line != stop_line) begin
          word = samples[line];
          if (noise_branch >= 0)
            word[noise_branch*20 +: 20] = noise_word();
          line = line + 1;
          tun_strobe = 1'b1;
        end else if (line >= last_line) begin
          list_done = 1;
        end
        if (tun_strobe) begin
          if (mirror)
            word = {4{word[19:0]}};
          {tun3_q, tun3_i, tun2_q, tun2_i, tun1_q, tun1_i, tun0_q, tun0_i} = word;
          strobes = strobes + 1;
          if (gap_next > 0) begin
            gap_left = gap_next - 1;
            gap_next = 0;
          end
        end

        // The pause counts from the last strobe of a burst
        if (tun_strobe && mode == BURST) begin
          burst_strobes = burst_strobes + 1;
          if (burst_strobes == burst_length) begin
            burst_strobes = 0;
            bursts_left = bursts_left - 1;
            if (bursts_left == 0)
              mode = RANDOM;
            else
              pause_left = pause_cycles;
          end
        end
      end
      phase = (phase >= spacing - 1) ? 0 : phase + 1;
    end
  end

endmodule
