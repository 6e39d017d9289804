`timescale 1ns/1ps

// Combiner streams: four branch sources, output sink, reference and latency check
module mrc_agent #(
  parameter int DEPTH = 4096
) (
  input  logic              clk,
  input  logic              rst_n,
  input  longint            cycle,
  output logic [3:0]        in_valid,
  input  logic [3:0]        in_ready,
  output logic [3:0]        in_first,
  output logic [3:0][11:0]  in_y_i,
  output logic [3:0][11:0]  in_y_q,
  output logic [3:0][11:0]  in_h_i,
  output logic [3:0][11:0]  in_h_q,
  input  logic              out_valid,
  output logic              out_ready,
  input  logic              out_first,
  input  logic [15:0]       out_i,
  input  logic [15:0]       out_q,
  input  logic [15:0]       out_power
);

  localparam int OFF = 0;
  localparam int STREAM = 1;
  localparam int SINGLE = 2;
  localparam int RANDOM = 3;
  localparam int LIST = 4;
  localparam int DRAIN = 5;

  localparam int LATENCY_LIMIT = 6;

  typedef struct {
    logic        first;
    logic [11:0] y_i;
    logic [11:0] y_q;
    logic [11:0] h_i;
    logic [11:0] h_q;
  } beat_t;

  typedef struct {
    logic        first;
    logic [15:0] i;
    logic [15:0] q;
    logic [15:0] power;
    longint      done_cycle;
    longint      index;
  } result_t;

  int     mode = OFF;
  int     valid_percent = 70;
  int     ready_percent = 70;
  int     symbol_carriers = 24;
  bit     random_first = 0;
  int     gap_cycles = 3;

  // Carrier list of the combiner case
  logic [207:0] list_in [0:DEPTH-1];
  logic [51:0]  list_out [0:DEPTH-1];
  int     list_count = 0;
  int     list_sent [4];
  int     list_checked = 0;

  int     errors = 0;
  longint carriers_in = 0;
  longint carriers_out = 0;
  longint carriers_since_reset = 0;
  longint latency_checked = 0;
  longint latency_exempt = 0;
  int     latency_worst = 0;
  int     latency_worst_single = 0;
  int     latency_worst_stream = 0;
  int     stream_interval_max = 0;
  longint stream_interval_sum = 0;
  longint stream_interval_count = 0;

  // Per-branch source state
  bit     pending [4];
  beat_t  current [4];
  longint index [4];
  beat_t  stored [4][longint];
  longint taken_cycle [4][longint];

  result_t expected [$];
  longint  next_complete = 0;

  // Sink state
  bit      in_reset = 0;
  bit      shown = 0;
  bit      shown_taken = 0;
  logic [48:0] shown_value;
  longint  last_out_cycle = -1;
  int      stream_outputs = 0;
  longint  ready_low_cycle = -1000;
  longint  single_index = -1;
  longint  single_wait = 0;

  initial begin
    in_valid = '0;
    in_first = '0;
    in_y_i = '0;
    in_y_q = '0;
    in_h_i = '0;
    in_h_q = '0;
    out_ready = 1'b0;
    for (int b = 0; b < 4; b++) begin
      pending[b] = 0;
      index[b] = 0;
      list_sent[b] = 0;
    end
  end

  task automatic load(input string in_file, input string out_file, input int count);
    int handle_in;
    int handle_out;
    handle_in = $fopen(in_file, "r");
    handle_out = $fopen(out_file, "r");
    if (handle_in == 0 || handle_out == 0 || count > DEPTH || count <= 0) begin
      $display("ERROR mrc: cannot use %s / %s (%0d carriers)", in_file, out_file, count);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle_in);
    $fclose(handle_out);
    $readmemh(in_file, list_in, 0, count - 1);
    $readmemh(out_file, list_out, 0, count - 1);
    list_count = count;
  endtask

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t mrc: %s", $time, text);
  endfunction

  function automatic logic [11:0] sample12();
    int pick;
    pick = $urandom_range(0, 15);
    case (pick)
      0: return 12'h800;
      1: return 12'h7FF;
      2: return 12'h801;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // Combined carrier from the formulas of the specification
  function automatic result_t combine(input longint carrier);
    result_t r;
    longint acc_re;
    longint acc_im;
    longint acc_p;
    longint yi;
    longint yq;
    longint hi;
    longint hq;
    acc_re = 0;
    acc_im = 0;
    acc_p = 0;
    for (int b = 0; b < 4; b++) begin
      yi = longint'($signed(stored[b][carrier].y_i));
      yq = longint'($signed(stored[b][carrier].y_q));
      hi = longint'($signed(stored[b][carrier].h_i));
      hq = longint'($signed(stored[b][carrier].h_q));
      acc_re += hi * yi + hq * yq;
      acc_im += hi * yq - hq * yi;
      acc_p += hi * hi + hq * hq;
    end
    r.first = stored[0][carrier].first;
    r.i = saturate16((acc_re + 512) >>> 10);
    r.q = saturate16((acc_im + 512) >>> 10);
    r.power = 16'((acc_p + 512) >> 10);
    if (((acc_p + 512) >> 10) > 65535)
      fail("power beyond 16 bits in the reference");
    r.index = carrier;
    return r;
  endfunction

  function automatic beat_t new_beat(input int b, input longint carrier);
    beat_t beat;
    logic [51:0] field;
    if (mode == LIST) begin
      field = list_in[list_sent[b]][b*52 +: 52];
      beat.first = field[48];
      beat.y_i = field[47:36];
      beat.y_q = field[35:24];
      beat.h_i = field[23:12];
      beat.h_q = field[11:0];
      list_sent[b]++;
      return beat;
    end
    beat.y_i = sample12();
    beat.y_q = sample12();
    beat.h_i = sample12();
    beat.h_q = sample12();
    if (random_first && b != 0)
      beat.first = 1'($urandom);
    else
      beat.first = (carrier % symbol_carriers) == 0;
    return beat;
  endfunction

  // A branch beat is complete when all four branches have handed it over
  function automatic void record(input int b, input longint handshake);
    longint carrier;
    longint done;
    carrier = index[b];
    stored[b][carrier] = current[b];
    taken_cycle[b][carrier] = handshake;
    index[b]++;
    while (stored[0].exists(next_complete) && stored[1].exists(next_complete) &&
           stored[2].exists(next_complete) && stored[3].exists(next_complete)) begin
      result_t r;
      done = 0;
      for (int k = 0; k < 4; k++)
        if (taken_cycle[k][next_complete] > done)
          done = taken_cycle[k][next_complete];
      r = combine(next_complete);
      r.done_cycle = done;
      expected.push_back(r);
      for (int k = 0; k < 4; k++) begin
        stored[k].delete(next_complete);
        taken_cycle[k].delete(next_complete);
      end
      next_complete++;
      carriers_in++;
    end
  endfunction

  function automatic void flush();
    expected.delete();
    for (int b = 0; b < 4; b++) begin
      stored[b].delete();
      taken_cycle[b].delete();
      index[b] = 0;
    end
    next_complete = 0;
    shown = 0;
    carriers_since_reset = 0;
    single_index = -1;
  endfunction

  function automatic bit may_offer(input int b);
    case (mode)
      STREAM: return 1;
      RANDOM: return $urandom_range(0, 99) < valid_percent;
      LIST: return list_sent[b] < list_count;
      SINGLE: return index[b] == single_index;
      DRAIN: return index[b] < index[0] + pending[0] || index[b] < index[1] + pending[1] ||
                    index[b] < index[2] + pending[2] || index[b] < index[3] + pending[3];
      default: return 0;
    endcase
  endfunction

  // Sources: each branch holds its beat until the handshake
  always @(negedge clk) begin
    if (mode == OFF && rst_n && pending[0] == 0 && pending[1] == 0 && pending[2] == 0 && pending[3] == 0) begin
      in_valid = '0;
    end else begin
    if (!rst_n) begin
      if (in_reset && in_ready != 4'b0000)
        fail($sformatf("ready %b while dsp_rst_n is low", in_ready));
      if (in_reset && out_valid)
        fail("mrc_out_valid while dsp_rst_n is low");
      flush();
    end
    in_reset = !rst_n;

    if (mode == SINGLE && rst_n) begin
      if (single_index < 0 || (index[0] > single_index && index[1] > single_index &&
                               index[2] > single_index && index[3] > single_index &&
                               expected.size() == 0 && !shown)) begin
        if (single_wait > 0) begin
          single_wait--;
        end else begin
          single_index = index[0];
          single_wait = gap_cycles;
        end
      end
    end

    for (int b = 0; b < 4; b++) begin
      if (!pending[b] && may_offer(b)) begin
        current[b] = new_beat(b, index[b]);
        pending[b] = 1;
      end
      in_valid[b] = pending[b];
      in_first[b] = current[b].first;
      in_y_i[b] = current[b].y_i;
      in_y_q[b] = current[b].y_q;
      in_h_i[b] = current[b].h_i;
      in_h_q[b] = current[b].h_q;
      if (pending[b] && in_ready[b] && rst_n) begin
        record(b, cycle + 1);
        pending[b] = 0;
      end
    end
    end
  end

  // Sink: ready decided first, then the beat it takes on the next edge
  always @(negedge clk) begin
    logic [48:0] value;
    bit fresh;
    result_t head;
    int latency;
    int interval;

    if (mode == RANDOM)
      out_ready = $urandom_range(0, 99) < ready_percent;
    else
      out_ready = 1'b1;
    if (!out_ready)
      ready_low_cycle = cycle;

    if (rst_n && out_valid) begin
      value = {out_first, out_i, out_q, out_power};
      fresh = !shown || shown_taken;
      if (!fresh && value !== shown_value)
        fail("mrc_out changed while held");
      if (expected.size() == 0) begin
        fail("mrc_out_valid with no complete carrier");
      end else begin
        head = expected[0];
        if (fresh) begin
          latency = int'(cycle - head.done_cycle);
          if (ready_low_cycle >= head.done_cycle - 8) begin
            latency_exempt++;
          end else begin
            latency_checked++;
            if (latency > latency_worst)
              latency_worst = latency;
            if (mode == SINGLE && latency > latency_worst_single)
              latency_worst_single = latency;
            if (mode == STREAM && latency > latency_worst_stream)
              latency_worst_stream = latency;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("carrier %0d left %0d cycles after its last branch", head.index, latency));
          end
        end
        if (out_ready) begin
          if (value !== {head.first, head.i, head.q, head.power})
            fail($sformatf("carrier %0d is %h, expected %h", head.index, value,
                           {head.first, head.i, head.q, head.power}));
          if (mode == LIST) begin
            if (list_checked >= list_count)
              fail("more carriers than the list");
            else if (value !== {list_out[list_checked][51:48] == 4'h1, list_out[list_checked][47:0]})
              fail($sformatf("list carrier %0d is %h, file has %h", list_checked, value, list_out[list_checked]));
            list_checked++;
          end
          if (mode == STREAM) begin
            interval = (last_out_cycle < 0) ? 0 : int'(cycle + 1 - last_out_cycle);
            stream_outputs++;
            if (stream_outputs > 4) begin
              stream_interval_count++;
              stream_interval_sum += interval;
              if (interval > stream_interval_max)
                stream_interval_max = interval;
            end
          end else begin
            stream_outputs = 0;
          end
          last_out_cycle = cycle + 1;
          expected.pop_front();
          carriers_out++;
          carriers_since_reset++;
        end
      end
      shown = 1;
      shown_taken = out_ready;
      shown_value = value;
    end else begin
      shown = 0;
      shown_taken = 0;
    end
  end

endmodule
