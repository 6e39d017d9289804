`timescale 1ns/1ps

// Combiner streams: four branch sources, output sink, reference, branch enable and latency check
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
  localparam int HOLD = 6;

  localparam int LATENCY_LIMIT = 6;

  typedef struct {
    logic        first;
    logic [11:0] y_i;
    logic [11:0] y_q;
    logic [11:0] h_i;
    logic [11:0] h_q;
  } beat_t;

  typedef struct {
    logic             first;
    logic [3:0][47:0] operands;
    longint           done_cycle;
    real              first_ns;
    longint           open_cycle;
    real              open_ns;
    longint           index;
  } result_t;

  typedef struct {
    result_t     r;
    logic [48:0] value;
    real         out_ns;
    bit          pressed;
  } verdict_t;

  int     mode = OFF;
  int     valid_percent = 70;
  int     ready_percent = 70;
  int     symbol_carriers = 24;
  bit     random_first = 0;
  int     gap_cycles = 3;
  logic [3:0] held_back = 4'b0000;

  // Carrier list of a combiner case, with the MRC_CTRL values before and after a write on each line and, in the
  // faded branch list, the faded flags that the line is played under
  logic [231:0] list_in [0:DEPTH-1];
  logic [103:0] list_out [0:DEPTH-1];
  int     list_count = 0;
  int     list_stop = DEPTH;
  int     list_sent [4];
  int     list_checked = 0;
  longint list_after = 0;

  // MRC_CTRL (BRANCH_EN and DROP_FADED) as written on the register port, oldest first. The floor is the oldest
  // value that a carrier may still take. A value binds every carrier whose first handshake comes 0.5 us after its
  // write, or after the release of a dsp_rst_n that the write's transfer met.
  localparam real MASK_SETTLE_NS = 500.0;
  localparam real MASK_MARGIN_NS = 25.0;
  logic [4:0] mask_value [$];
  real    mask_ns [$];
  real    mask_due [$];
  int     mask_floor = 0;
  real    reset_from_ns = -1.0;
  real    reset_to_ns = -1.0;
  longint mask_carriers [32];
  longint enable_carriers [16];
  longint mask_late = 0;
  longint mask_moves = 0;
  longint mask_cycle [$];
  longint mask_timed = 0;
  longint last_taken_cycle = -1;
  real    last_taken_ns = -1.0;
  real    cycle_ns = 8.2;
  real    last_edge_ns = 0.0;

  // Faded flags of the clk_dsp domain, oldest first, as the bench has seen them on the register port. Entry k
  // took effect between fade_from[k] and fade_to[k], each branch at its own time after a result, all at once after
  // a restart or a reset (fade_whole). Each branch's floor is the oldest entry whose flag a carrier may still take. While fade_tracking is off no flag can change, and a carrier
  // is judged when it leaves. While it is on, a carrier waits for its verdict until the flags are known up to the
  // cycle before its first issue.
  bit         fade_tracking = 0;
  real        fade_known_ns = 0.0;
  logic [3:0] fade_value [$];
  real        fade_from [$];
  real        fade_to [$];
  bit         fade_whole [$];
  int         fade_floor [4];
  longint     judged = 0;
  longint     fade_open = 0;
  longint     fade_late = 0;
  verdict_t   verdicts [$];
  // hresetn with a mask set. The clk_dsp copy keeps its value through the reset and takes 0xF with the reset
  // snapshot after the release, whatever the parity of the sender's transfers before it.
  real    hreset_fall_ns = -1.0;
  real    hreset_release_ns = -1.0;
  int     hreset_parity = -1;
  int     hreset_base = 0;
  longint hreset_old = 0;
  longint hreset_new = 0;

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
  real    taken_ns [4][longint];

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
    for (int m = 0; m < 32; m++)
      mask_carriers[m] = 0;
    for (int m = 0; m < 16; m++)
      enable_carriers[m] = 0;
    mask_value.push_back(5'h0F);
    mask_ns.push_back(0.0);
    mask_due.push_back(-1.0);
    mask_cycle.push_back(0);
    fade_value.push_back(4'b0000);
    fade_from.push_back(0.0);
    fade_to.push_back(0.0);
    fade_whole.push_back(1'b1);
    for (int b = 0; b < 4; b++)
      fade_floor[b] = 0;
  end

  always @(negedge rst_n) reset_from_ns = $realtime;
  always @(posedge rst_n) reset_to_ns = $realtime;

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
    list_stop = DEPTH;
    list_checked = 0;
    list_after = 0;
    for (int b = 0; b < 4; b++)
      list_sent[b] = 0;
  endtask

  // The release 1.1 case has no BRANCH_EN columns, so every line runs under 0xF
  task automatic load_plain(input string in_file, input string out_file, input int count);
    load(in_file, out_file, count);
    for (int k = 0; k < count; k++) begin
      list_in[k][231:208] = 24'h0000FF;
      list_out[k][103:52] = list_out[k][51:0];
    end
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

  // Branches combined in a carrier
  function automatic logic [3:0] enable_of(input logic [4:0] control, input logic [3:0] faded);
    return control[3:0] & ~(control[4] ? faded : 4'b0000);
  endfunction

  // Combined carrier from the formulas of the specification, over the enabled branches
  function automatic logic [48:0] combine(input result_t r, input logic [3:0] mask);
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
      if (!mask[b])
        continue;
      yi = longint'($signed(r.operands[b][47:36]));
      yq = longint'($signed(r.operands[b][35:24]));
      hi = longint'($signed(r.operands[b][23:12]));
      hq = longint'($signed(r.operands[b][11:0]));
      acc_re += hi * yi + hq * yq;
      acc_im += hi * yq - hq * yi;
      acc_p += hi * hi + hq * hq;
    end
    if (((acc_p + 512) >> 10) > 65535)
      fail("power beyond 16 bits in the reference");
    return {r.first, saturate16((acc_re + 512) >>> 10), saturate16((acc_im + 512) >>> 10), 16'((acc_p + 512) >> 10)};
  endfunction

  // A write binds from 0.5 us on, counted from the release of a dsp_rst_n that fell before that
  function automatic real mask_binds_ns(input int k);
    real from;
    if (mask_due[k] >= 0.0)
      return mask_due[k];
    from = mask_ns[k];
    if (reset_to_ns >= 0.0 && reset_from_ns <= from + MASK_SETTLE_NS && reset_to_ns >= from)
      from = reset_to_ns;
    return from + MASK_SETTLE_NS + MASK_MARGIN_NS;
  endfunction

  function automatic void mask_write(input logic [4:0] value, input real at_ns);
    mask_value.push_back(value);
    mask_ns.push_back(at_ns);
    mask_due.push_back(-1.0);
    mask_cycle.push_back(cycle);
  endfunction

  // hresetn falls. Every value written so far may still reach the copy, and no new one can until the release.
  function automatic void hreset_fall(input real at_ns, input int parity);
    hreset_fall_ns = at_ns;
    hreset_release_ns = -1.0;
    hreset_parity = parity;
    hreset_base = mask_value.size();
    hreset_old = 0;
    hreset_new = 0;
  endfunction

  // Internal release of hresetn, where the reset snapshot goes out. It binds 0.5 us after the pin rose.
  function automatic void hreset_release(input real at_ns, input real rise_ns);
    hreset_release_ns = at_ns;
    mask_write(5'h0F, at_ns);
    mask_due[mask_due.size() - 1] = rise_ns + MASK_SETTLE_NS + MASK_MARGIN_NS;
  endfunction

  function automatic bit in_hreset(input real at_ns);
    return hreset_fall_ns >= 0.0 && at_ns >= hreset_fall_ns &&
           (hreset_release_ns < 0.0 || at_ns < hreset_release_ns + MASK_SETTLE_NS + MASK_MARGIN_NS);
  endfunction

  // Faded flags seen on the register port, changed at some time between from_ns and to_ns
  function automatic void fade_change(input logic [3:0] value, input real from_ns, input real to_ns,
                                     input bit whole = 0);
    fade_value.push_back(value);
    fade_from.push_back(from_ns);
    fade_to.push_back(to_ns);
    fade_whole.push_back(whole);
  endfunction

  // A new history from flags that have held for a while, with no verdict waiting
  function automatic void fade_restart(input logic [3:0] value);
    fade_value.delete();
    fade_from.delete();
    fade_to.delete();
    fade_whole.delete();
    fade_change(value, 0.0, 0.0, 1);
    for (int b = 0; b < 4; b++)
      fade_floor[b] = 0;
  endfunction

  // Latest time of the cycle in which a carrier takes its enables, the one before its first issue. Without
  // back-pressure the first issue comes within five cycles of the carrier's first handshake or of the previous
  // carrier's last one, and otherwise before the carrier leaves.
  function automatic real enable_cycle_ns(input verdict_t v);
    return v.pressed ? v.out_ns : v.r.open_ns + 6.0 * cycle_ns;
  endfunction

  // One MRC_CTRL value and one set of faded flags for the whole carrier. The value is one written no earlier than
  // the floor and none older than the last that bound before the carrier's first handshake, and the value found
  // becomes the floor. Without back-pressure a value written after the carrier's first issue cannot be its own.
  // Each faded flag is the branch's value before or after a change whose window holds the cycle of the carrier's
  // enables, and once a carrier has shown a branch's new flag every later one shows it too.
  function automatic void judge(input verdict_t v);
    result_t r;
    logic [48:0] value;
    int bound;
    int top;
    int found;
    int fade_bound;
    int fade_top;
    int lo [4];
    int hi [4];
    bit whole;
    real enables_ns;
    logic [3:0] base;
    logic [3:0] moving;
    logic [3:0] chosen;
    logic [3:0] faded;
    string text;
    r = v.r;
    value = v.value;
    judged++;
    bound = mask_floor;
    for (int k = mask_floor + 1; k < mask_value.size(); k++)
      if (mask_binds_ns(k) < r.first_ns)
        bound = k;
    top = mask_value.size() - 1;
    if (!v.pressed) begin
      while (top > bound && mask_cycle[top] > r.open_cycle + 5)
        top--;
      if (top < mask_value.size() - 1)
        mask_timed++;
    end

    enables_ns = enable_cycle_ns(v);
    fade_bound = 0;
    fade_top = 0;
    for (int j = 0; j < fade_value.size(); j++) begin
      if (fade_to[j] < r.first_ns)
        fade_bound = j;
      if (fade_from[j] <= enables_ns)
        fade_top = j;
    end
    moving = 4'b0000;
    whole = 1;
    for (int b = 0; b < 4; b++) begin
      lo[b] = (fade_floor[b] > fade_bound) ? fade_floor[b] : fade_bound;
      hi[b] = (fade_top > lo[b]) ? fade_top : lo[b];
      base[b] = fade_value[lo[b]][b];
      for (int j = lo[b] + 1; j <= hi[b]; j++) begin
        if (fade_value[j][b] != base[b])
          moving[b] = 1'b1;
        if (!fade_whole[j])
          whole = 0;
      end
    end

    found = -1;
    chosen = base;
    for (int k = bound; k <= top && found < 0; k++)
      for (int c = 0; c < 16 && found < 0; c++) begin
        if ((4'(c) & ~moving) != 4'b0000 || (whole && c != 0 && 4'(c) != moving))
          continue;
        faded = base ^ 4'(c);
        if (combine(r, enable_of(mask_value[k], faded)) === value) begin
          found = k;
          chosen = faded;
        end
      end
    if (found < 0) begin
      text = "";
      for (int k = bound; k <= top && k < bound + 4; k++)
        text = {text, $sformatf(" %h under MRC_CTRL %h", combine(r, enable_of(mask_value[k], base)), mask_value[k])};
      if (base != 4'b0000 || moving != 4'b0000)
        text = {text, $sformatf(" with faded flags %b (%b changing)", base, moving)};
      for (int m = 0; m < 16; m++)
        if (combine(r, 4'(m)) === value)
          text = {text, $sformatf(" (it is the value with branches %b combined)", 4'(m))};
      if (in_hreset(r.first_ns))
        text = {text, $sformatf(", first taken %0g ns after hresetn fell after an %s number of transfers",
                                r.first_ns - hreset_fall_ns, hreset_parity == 1 ? "odd" : "even")};
      fail($sformatf("carrier %0d is %h, expected%s", r.index, value, text));
      mask_floor = bound;
      return;
    end

    // A new flag that alone explains the carrier binds every later carrier
    if (moving != 4'b0000)
      fade_open++;
    for (int b = 0; b < 4; b++)
      if (moving[b] && chosen[b] != base[b] &&
          combine(r, enable_of(mask_value[found], chosen ^ (4'b0001 << b))) !== value) begin
        for (int j = lo[b] + 1; j <= hi[b]; j++)
          if (fade_value[j][b] == chosen[b]) begin
            fade_floor[b] = j;
            break;
          end
        fade_late++;
      end

    if (hreset_fall_ns >= 0.0 && r.first_ns >= hreset_fall_ns &&
        (hreset_release_ns < 0.0 || r.first_ns < hreset_release_ns)) begin
      if (found >= hreset_base)
        hreset_new++;
      else
        hreset_old++;
    end
    if (found != mask_floor)
      mask_moves++;
    mask_floor = found;
    mask_carriers[mask_value[found]]++;
    enable_carriers[enable_of(mask_value[found], chosen)]++;
    if (found < mask_value.size() - 1)
      mask_late++;
  endfunction

  // Verdicts wait while the flags are not yet known up to a carrier's enable cycle
  always @(negedge clk) begin
    while (verdicts.size() > 0 && (!fade_tracking || enable_cycle_ns(verdicts[0]) < fade_known_ns)) begin
      judge(verdicts[0]);
      void'(verdicts.pop_front());
    end
  end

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
    real first_ns;
    carrier = index[b];
    stored[b][carrier] = current[b];
    taken_cycle[b][carrier] = handshake;
    taken_ns[b][carrier] = $realtime;
    index[b]++;
    while (stored[0].exists(next_complete) && stored[1].exists(next_complete) &&
           stored[2].exists(next_complete) && stored[3].exists(next_complete)) begin
      result_t r;
      done = 0;
      first_ns = taken_ns[0][next_complete];
      for (int k = 0; k < 4; k++) begin
        if (taken_cycle[k][next_complete] > done)
          done = taken_cycle[k][next_complete];
        if (taken_ns[k][next_complete] < first_ns)
          first_ns = taken_ns[k][next_complete];
        r.operands[k] = {stored[k][next_complete].y_i, stored[k][next_complete].y_q, stored[k][next_complete].h_i,
                         stored[k][next_complete].h_q};
      end
      r.first = stored[0][next_complete].first;
      r.index = next_complete;
      r.done_cycle = done;
      r.first_ns = first_ns;
      r.open_cycle = taken_cycle[0][next_complete];
      for (int k = 1; k < 4; k++)
        if (taken_cycle[k][next_complete] < r.open_cycle)
          r.open_cycle = taken_cycle[k][next_complete];
      if (last_taken_cycle > r.open_cycle)
        r.open_cycle = last_taken_cycle;
      last_taken_cycle = done;
      r.open_ns = (last_taken_ns > first_ns) ? last_taken_ns : first_ns;
      last_taken_ns = first_ns;
      for (int k = 0; k < 4; k++)
        if (taken_ns[k][next_complete] > last_taken_ns)
          last_taken_ns = taken_ns[k][next_complete];
      expected.push_back(r);
      for (int k = 0; k < 4; k++) begin
        stored[k].delete(next_complete);
        taken_cycle[k].delete(next_complete);
        taken_ns[k].delete(next_complete);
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
      taken_ns[b].delete();
      index[b] = 0;
    end
    next_complete = 0;
    shown = 0;
    carriers_since_reset = 0;
    single_index = -1;
    last_taken_cycle = -1;
    last_taken_ns = -1.0;
  endfunction

  function automatic bit may_offer(input int b);
    case (mode)
      STREAM: return 1;
      RANDOM: return $urandom_range(0, 99) < valid_percent;
      LIST: return list_sent[b] < list_count && list_sent[b] < list_stop &&
                   (!list_in[list_sent[b]][216] || $urandom_range(0, 99) < 45);
      SINGLE: return index[b] == single_index && !held_back[b];
      DRAIN: return index[b] < index[0] + pending[0] || index[b] < index[1] + pending[1] ||
                    index[b] < index[2] + pending[2] || index[b] < index[3] + pending[3];
      default: return 0;
    endcase
  endfunction

  // A list line may show the result under its value before or after the write, and the second only on lines
  // that have one of their own
  function automatic void list_compare(input int k, input logic [48:0] value);
    logic [48:0] old_value;
    logic [48:0] new_value;
    old_value = {list_out[k][103:100] == 4'h1, list_out[k][99:52]};
    new_value = {list_out[k][51:48] == 4'h1, list_out[k][47:0]};
    if (value === new_value && value !== old_value)
      list_after++;
    if (value !== old_value && value !== new_value)
      fail($sformatf("list carrier %0d is %h, file has %h under MRC_CTRL %h and %h under %h, faded flags %b", k,
                     value, old_value, {list_in[k][225], list_in[k][215:212]}, new_value,
                     {list_in[k][224], list_in[k][211:208]}, list_in[k][231:228]));
  endfunction

  // Sources: each branch holds its beat until the handshake
  always @(negedge clk) begin
    if ($realtime - last_edge_ns < 50.0)
      cycle_ns = $realtime - last_edge_ns;
    last_edge_ns = $realtime;

    // A beat on every branch for a core whose clock is stopped, outside the carrier accounting
    if (mode == HOLD) begin
      in_valid = 4'b1111;
    end else if (mode == OFF && rst_n && pending[0] == 0 && pending[1] == 0 && pending[2] == 0 && pending[3] == 0) begin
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
    else if (mode == LIST && list_checked < list_count && list_in[list_checked][217])
      out_ready = $urandom_range(0, 99) < 40;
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
          if (fade_tracking || verdicts.size() != 0)
            verdicts.push_back('{head, value, $realtime, ready_low_cycle >= head.open_cycle - 8});
          else
            judge('{head, value, $realtime, ready_low_cycle >= head.open_cycle - 8});
          if (mode == LIST) begin
            if (list_checked >= list_count)
              fail("more carriers than the list");
            else
              list_compare(list_checked, value);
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
