`timescale 1ns/1ps

// Tuner ADC ports: quiet, random samples or a case's sample list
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

  logic [79:0] samples [0:DEPTH-1];

  int     mode = QUIET;
  int     line = 0;
  int     last_line = 0;
  int     stop_line = -1;
  int     phase = 0;
  int     noise_branch = -1;
  longint strobes = 0;
  bit     list_done = 0;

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

  function automatic logic [79:0] noise_word();
    return {$urandom, $urandom, $urandom};
  endfunction

  // One strobe every four cycles, inputs held between strobes
  always @(negedge clk) begin
    logic [79:0] word;
    tun_strobe = 1'b0;
    if (mode != QUIET) begin
      if (phase == 0) begin
        if (mode == RANDOM) begin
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
          {tun3_q, tun3_i, tun2_q, tun2_i, tun1_q, tun1_i, tun0_q, tun0_i} = word;
          strobes = strobes + 1;
        end
      end
      phase = (phase == 3) ? 0 : phase + 1;
    end
  end

endmodule
