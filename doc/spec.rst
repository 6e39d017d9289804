Hunza-DIV specification
=======================

Hunza-DIV is the front of a four-tuner ISDB-T/DVB-T diversity demodulator. It sits between the four tuner ADC
interfaces and the FFT, one instance per die. Every tuner delivers a 2 x 10-bit I/Q stream at 16.254 MS/s. The block
derotates each branch with its own NCO, resamples it with a cubic Farrow interpolator to the OFDM sample rate of the
selected standard, and moves it into the core clock through its own elastic buffer. Guard-interval correlators measure
the timing and the fractional frequency offset of every branch. A loop controller steers each branch's NCO and
resampler and aligns all four branches to one FFT window. After the FFT, a maximum-ratio combiner merges the four
branches carrier by carrier and returns the combined carrier and the summed channel power to the demapper.

The block is implemented flat as one level, ``hunza_div``, in IHP SG13G2, with seven SRAMs. The requirements expect about
31,000 cells. The synthesized netlist holds 50,202 standard cells, of which 47,424 are logic cells (buffers and ties
left out), mostly in the front's ten multipliers and the combiner lane, so the block is about 1.5 times the planned
size.
What is seen at the ports and registers is specified in the interface specification (``interface.rst``), and what the
chip has to provide in the integration notes (``integration.rst``).

Numbers are two's complement unless they are called unsigned. ``x >>> k`` is an arithmetic right shift, which rounds
toward minus infinity, and ``sat_W(x)`` clamps x to the range of a W-bit signed number. N is the FFT size, Ng the
guard length and L = N + Ng the symbol length, all counted in resampled samples.


Data flow
---------

::

    clk_adc                                                        clk_dsp
    tun_strobe, tunK_i/q                                           FFT port (fft_*)
        |                                                              ^
    tuner_capture -> nco_derotator -> farrow_resampler -> u_eb0..3 -> window_aligner -> gi_correlator
                         ^                  ^               (SRAM)        ^                  |
                         +-- loop_update_rx <--- toggle crossing ---- loop_update_tx <-- loop_controller
                                                                          offsets <---------+

    mrc_inK_* (FFT outputs and channel estimates) -> mrc_combiner -> mrc_out_* (to the demapper)

    hclk: AHB-Lite -> ahb_regs -> configuration to both domains, status copies from both domains

The front runs on clk_adc (65.016 MHz, 8 times the ISDB-T sample rate). One tuner sample of all four branches arrives
every four clk_adc cycles, and the front treats the branches in turn, one per cycle, on one datapath. The core
runs on clk_dsp (121.905 MHz) in sample slots of 13 cycles and reads one sample of every branch in each slot. The
combiner also runs on clk_dsp. The registers run on hclk (60 MHz), the only clock without a gate.

.. list-table:: Rates
   :header-rows: 1

   * - Quantity
     - ISDB-T (CTRL.STD = 1)
     - DVB-T (CTRL.STD = 0)
   * - Tuner rate per branch
     - 16.254 MS/s (clk_adc / 4)
     - 16.254 MS/s
   * - Resampling ratio
     - 1/2
     - 9/16
   * - Resampled rate per branch
     - 8.127 MS/s
     - 9.143 MS/s
   * - Nominal resampler step (2.24 format)
     - 0x2000000 (2.0)
     - 0x1C71C72 (16/9)
   * - Core read rate per branch (one sample per 13 clk_dsp cycles)
     - 9.377 MS/s
     - 9.377 MS/s
   * - Spare read rate
     - 15.4%
     - 2.6%

Because the core reads faster than the front writes in both standards, the buffers drain after every hold, and in
normal operation the core waits for the front.


Front
-----

Tuner capture
~~~~~~~~~~~~~

``tun_strobe`` is high for one clk_adc cycle per tuner sample, every fourth cycle at the nominal rate. On the strobe
the eight tuner inputs are registered. In the four cycles that follow, ``tuner_capture`` hands branch 0, 1, 2 and 3 to
the NCO, one per cycle. Strobes closer than four cycles apart are outside the tuner interface and their outcome is
undefined. The tuner port has no back-pressure, so a sample that the front cannot take is lost.

The front is pipelined as below. A sample of branch 0 whose strobe is registered at clk_adc edge S is written into its
buffer at edge S + 11, and branch k follows k edges later.

.. list-table:: Front pipeline (edges after the strobe edge S, branch 0)
   :header-rows: 1

   * - Edge
     - Register stage
   * - S
     - tuner port registers
   * - S + 1
     - branch round (branch 0 at S + 1, branch 3 at S + 4)
   * - S + 2
     - NCO table address, taken from the phase before the step
   * - S + 3
     - sine and cosine
   * - S + 4
     - four partial products
   * - S + 5
     - derotated sample, rounded to 12 bits
   * - S + 6
     - resampler window of four samples, output decision, symbol position sum
   * - S + 7
     - Farrow coefficients, new symbol position, mark and tag
   * - S + 8
     - Horner step t2
   * - S + 9
     - Horner step t1
   * - S + 10
     - resampled sample, saturated to 12 bits
   * - S + 11
     - SRAM write

NCO derotator
~~~~~~~~~~~~~

Each branch b has a 24-bit unsigned phase ph_b and a 24-bit signed frequency word freq_b. For every input sample x of
branch b:

::

    idx   = ph_b[23:14]                                  (10 bits)
    Q[k]  = round(2047 * sin(pi/2 * k/256)), k = 0..256  (11-bit unsigned quarter-wave table, Q[256] = 2047)
    sin   = Q[k], Q[256-k], -Q[k], -Q[256-k]             for idx[9:8] = 0, 1, 2, 3 and k = idx[7:0]
    cos   = sin of (idx + 256) mod 1024
    y_i   = (x_i * cos + x_q * sin + 512) >>> 10
    y_q   = (x_q * cos - x_i * sin + 512) >>> 10
    ph_b <= (ph_b + freq_b) mod 2^24

The sample uses the phase from before the step. The output needs no saturation, since the largest input vector
(724 LSB) times 2047 / 1024 gives 1447, well inside 12 bits. One LSB of freq_b is 16.254 MHz / 2^24 = 0.969 Hz, and a
positive word removes a positive frequency offset. One DVB-T 2K carrier spacing is 4608 LSB (9/16 x 2^24 / 2048).

The table is a generated constant function (``nco_sine_table``), used twice for sine and cosine. After a restart the
NCO takes samples again from the next branch 0 on, so every round it passes on is complete.

Farrow resampler
~~~~~~~~~~~~~~~~

Each branch keeps the last four NCO outputs h0 to h3 (h3 newest), a distance dist_b to its next output in unsigned
2.24 format (26 bits), and a step adjustment step_adj_b (26-bit signed, 2.24). For every input sample x of branch b,
the history shifts first (h0 <= h1, h1 <= h2, h2 <= h3, h3 <= x), and p0 to p3 below are the values after the shift.

::

    if dist_b < 2^24:  emit one output with mu = dist_b[23:14]       (10 bits, 0 <= mu < 1024)
                       dist_b <= dist_b + step_b - 2^24
    else:              no output
                       dist_b <= dist_b - 2^24
    step_b = nominal step + step_adj_b

The output lies between p1 and p2, mu / 1024 of a sample after p1, and is the Catmull-Rom cubic in Horner form,
computed separately for I and Q:

::

    D3 = -p0 + 3*p1 - 3*p2 + p3        (15 bits)
    D2 = 2*p0 - 5*p1 + 4*p2 - p3       (16 bits)
    D1 = p2 - p0                       (13 bits)
    D0 = 2*p1
    t2 = D2 + ((D3 * mu) >>> 10)       (17 bits)
    t1 = D1 + ((t2 * mu) >>> 10)       (17 bits)
    t0 = D0 + ((t1 * mu) >>> 10)
    y  = sat_12((t0 + 1) >>> 1)

The word widths hold the full range of 12-bit inputs. In the RTL each Horner step is one multiply with the next
coefficient added as a row shifted left by 10, and the last step folds D0 + 1 = 2 * p1 + 1 into the product, which
gives the same floor results as the formulas.

As an example, take p0 to p3 = -40, 120, 610, 355 and mu = 300 (0.293 of a sample). Then D3 = -1075, D2 = 1405,
D1 = 650 and D0 = 240. D3 * mu = -322500, and the floor shift gives -315, so t2 = 1090. Next, t2 * mu = 327000 gives
319 and t1 = 969, and t1 * mu = 290700 gives 283 and t0 = 523. The output is (523 + 1) >>> 1 = 262, against 261.995
for the exact cubic.

In DVB-T the step is 16/9, so nine outputs come from every sixteen inputs. From dist = 0 the inputs give:

.. list-table:: DVB-T output pattern from dist = 0
   :header-rows: 1

   * - Input
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - mu of the output
     - 0
     - 796
     - none
     - 568
     - none
     - 341
     - none
     - 113
     - 910
     - none
     - 682
     - none
     - 455
     - none
     - 227
     - none

In ISDB-T the step is exactly 2.0 and every second input gives an output with mu = 0.

Symbol position, marks and tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each branch keeps its own symbol position pos_b (14 bits) and tag tag_b (7 bits). For every output, pos_b <= (pos_b +
1) mod L, unless a slip is pending. The output whose new position equals Ng is the first sample of the FFT window and
carries the mark. At a mark tag_b increments modulo 128, and the marked word already carries the new tag.

A slip slip_b (14-bit signed, magnitude at most L/2) arrives with a loop update and is applied on that branch's next
output as pos_b <= (pos_b + 1 - slip_b) mod L. The mark rule uses the new position, so a positive slip moves the window
later. The slip is the same for all four branches.

Loop updates
~~~~~~~~~~~~

A loop update carries the four frequency words, the four step adjustments and the slip. Each stage of the front loads
its part when it takes branch 0: the NCO loads all four freq_b, and the resampler loads all four step_adj_b and slips.
Branch 0's own step in that cycle already uses the new value, and branches 1 to 3 follow in the same round, so within
each stage all four branches change on the same tuner sample. The resampler sees branch 0 four edges after the NCO, so
both stages see a branch 0 in the same clock cycles and load on the same edge, the NCO from tuner sample m on and the
resampler from sample m - 1 on. Until the first update after a restart, freq_b is FREQ_INIT_b and step_adj_b is zero. An update that the controller
stages before its own restart may still be loaded by the front after the front's restart, or be dropped.

Restart
~~~~~~~

The front restarts after its reset and whenever it loads a configuration in which RUN, STD, FFT_MODE or GUARD differ
from the configuration it held before. A restart sets ph_b = 0, dist_b = 0, the history to zero, pos_b = 0, tag_b = 0,
step_adj_b = 0, the pending slips to zero and freq_b = FREQ_INIT_b, for all four branches. With RUN = 0 the NCO and the
resampler keep running, but nothing is written into the buffers.


Elastic buffers
---------------

Each branch crosses from clk_adc to clk_dsp through its own two-port 512 x 32 SRAM (``u_eb0`` to ``u_eb3``), written
on port A with clk_adc and read on port B with clk_dsp. A word holds one resampled sample:

.. list-table:: Buffer word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:25
     - tag (7 bits)
   * - 24
     - mark (first sample of an FFT window)
   * - 23:12
     - q (12 bits)
   * - 11:0
     - i (12 bits)

The write side keeps a 10-bit binary write pointer wr_ptr and writes at address wr_ptr[8:0]. The read side has no
pointer of its own per branch. The aligner keeps one common read position rd_common (10 bits), and branch b reads at
(rd_common + offset_b) mod 512, with offset_b in [-192, 192]. Only two things cross: each wr_ptr, Gray-coded, through
a two-flop synchronizer into clk_dsp, and rd_common, Gray-coded, through a two-flop synchronizer into clk_adc. Both
move by one at a time, so a synchronized Gray value is always either the old or the new pointer.

Start rule
~~~~~~~~~~

After the write end of the buffers is released from reset, and after every front restart, the front chooses one start
tag for all four branches, T = (tag_0 + 2) mod 128, where tag_0 is branch 0's tag in the cycle after the restart ends.
Each branch then waits for its own mark whose tag equals T, writes that word at address 0 and goes on writing one word
per output. The branches run within a few samples of one another, so near a mark a branch's tag can differ from
tag_0 by one. Adding two leaves every branch at least one whole symbol to reach the mark with tag T. After a restart
all tags start at 0, so T = 2, and writing starts with the second window, L + Ng outputs after the restart.

A front restart also resets both ends of the four buffers, each end released through its own synchronizer, exactly
as a reset of either domain does. Restarting one end alone would move its pointer by many Gray bits at once under
the other end's synchronizer, and the read end could take stale words for the start of the new stream.

The read side starts at rd_common = 0 after its own release. A slot starts only
when all four buffers hold a sample (see the window aligner), so the first slot reads the four words at address 0,
which are the four branches' marks with tag T. The first window after any restart carries tag T, and no word written
before the restart is read after it.

Full and empty tests
~~~~~~~~~~~~~~~~~~~~

Branch b holds the sample at position p when (wr_ptr_sync_b - p) mod 1024 lies in [1, 512], where wr_ptr_sync_b is
the write pointer as synchronized into clk_dsp. The write side drops a sample, and sets the branch's sticky overflow
flag, when

::

    distance = wr_ptr - rd_common_sync      (10-bit signed)
    full     = distance >= 320

The reserve of 192 words follows from the offsets. The oldest word that any branch may still read is at rd_common -
192, and the newest word written is at wr_ptr - 1, so the words in use span wr_ptr - rd_common + 192 addresses, which
must not exceed 512. A write is therefore allowed only while wr_ptr - rd_common is at most 319. The synchronized
rd_common lags the true one by two or three clk_adc cycles, which only makes the test more cautious. A full buffer
holds 320 words ahead of rd_common, so a branch reading 192 behind it finds its sample exactly 512 words behind the
write pointer. That is why the holding test goes up to 512 rather than 511: a limit of 511 would stall the aligner on
a full buffer for good, and its writer would then drop every sample. The word 512 behind the write pointer is the next one
to be written, and it stays intact, because the writer is full until the read position that follows the read has
crossed back to clk_adc. So a word is never written while it may still be read. In normal
operation the distance stays below the largest positive offset plus a few samples of synchronizer delay, far below
320. A buffer reaches the limit only when reading stops, for example when another branch's buffer has nothing to give,
and at 9.143 MS/s the 320 words last 35 us.

The distance is signed because a writer may be behind rd_common. The aligner needs buffer b to hold rd_common +
offset_b, not rd_common itself, so with a negative offset rd_common can step past a write pointer that is a few words
behind branch 0's. Branch b's word n is written up to three clk_adc cycles after branch 0's, and one tuner sample
later again when its own step adjustment makes its resampler emit on the next input. For example, with offset_2 = -163
the aligner may step to rd_common = 572 while branch 2 has written up to word 570 (wr_ptr = 571), which gives a
distance of -1. Such a writer has fewer words in use than one level with rd_common and goes on writing. A slot starts
only when wr_ptr_sync_b > rd_common + offset_b >= rd_common - 192, so the distance stays within [-192, 320], and
positions that lie ahead of the write pointer, by at most 384 words, give 640 to 1023 in the holding test and are not
held.

A front restart clears the sticky overflow flags.


Window aligner
--------------

``window_aligner`` reads the four buffers in lockstep, one sample slot at a time. A slot lasts exactly 13 clk_dsp
cycles, and a new slot starts only when the previous one is 13 cycles old and every buffer holds its sample, which
means:

* buffer 0 holds rd_common (the reference word),
* every buffer b holds rd_common + offset_b with the offsets in force, and
* every buffer b holds rd_common + offset_b with the offsets that will take effect at the next mark.

The third condition lets the next reference mark switch to new offsets without waiting inside the slot. In each slot
the aligner reads the reference word first. If it carries a mark, the pending offsets take effect for the data reads
of that same slot, so a window never tears and its first sample already uses the new offsets. Every SRAM read goes
straight into a register at the macro pins.

.. list-table:: Slot timeline (clk_dsp cycles, counted from the cycle after the start decision)
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - buffer 0 is read at rd_common (the reference read is clocked at the end of the cycle)
   * - 1
     - reference word leaves the macro into its read register
   * - 2
     - mark and tag of the reference word decoded; on a mark the pending offsets take effect; the four data addresses
       rd_common + offset_b are registered
   * - 3
     - four data reads; the controller's offsets are sampled as the pending offsets; rd_common steps by one and its
       Gray code goes to the write side
   * - 4
     - data words leave the macros into their read registers
   * - 5
     - symbol position updated; FFT and correlator registers load at the end of the cycle
   * - 6
     - FFT beat on the port (if inside a window) and the slot's samples to the correlator
   * - 7 to 12
     - read positions and holding flags recomputed from the new rd_common; at the end of cycle 12 the next slot may
       start

The common symbol position sym_pos (14 bits) follows the reference words. On a reference mark sym_pos = Ng, and
otherwise it steps by one modulo L. The slot of a reference mark and the N - 1 slots after it are inside the window,
and each of them gives one FFT beat: ``fft_valid`` for one cycle, ``fft_start`` on the mark beat, ``fft_tag`` equal to
the reference tag and ``fft_bK_i/q`` equal to branch K's sample. A reference mark inside a window, which only a slip
larger than the guard can cause, ends that window early and starts a new one. No beat leaves outside windows, and the
FFT has no back-pressure. Every slot, inside or outside windows, also gives the correlator the four samples, sym_pos,
and a restart flag on the first slot after a buffer restart.

The offsets come from the loop controller and become pending in cycle 3 of every slot. With CTRL.ALIGN_EN = 0 the
pending offsets are forced to zero. A mark therefore applies the offsets and the ALIGN_EN value that the slot before
it sampled. A change that arrives later, for example while the aligner waits for the sample of the mark, is sampled in
the mark's own slot and first applies at the next mark, one window later.

With a backlog the FFT port carries one beat every 13 clk_dsp cycles, which meets the limit of 13 cycles per sample in
DVB-T and 15 in ISDB-T. The slot reads 121.905 / 13 = 9.377 MS/s against 9.143 MS/s written in DVB-T, a spare of
2.6%, and against 8.127 MS/s in ISDB-T, a spare of 15%. A 15-cycle slot in ISDB-T would read 8.127000 MS/s against
8.126984 MS/s written, which leaves no margin for a slow clk_dsp, so the slot is 13 cycles in both standards.


Guard-interval correlator
-------------------------

``gi_correlator`` correlates every branch with itself one FFT length earlier, over the guard length, on
sign-quantized samples. It works once per slot on the four samples from the aligner.

Sign codes and products
~~~~~~~~~~~~~~~~~~~~~~~

Each sample s = (i, q) is reduced to a two-bit sign code k(n):

.. list-table::
   :header-rows: 1

   * - Signs
     - i >= 0, q >= 0
     - i < 0, q >= 0
     - i < 0, q < 0
     - i >= 0, q < 0
   * - k
     - 0
     - 1
     - 2
     - 3

The product of a sample with the conjugate of the sample N earlier is then one of 2, 2j, -2 and -2j, so it is also two
bits: c(n) = (k(n) - k(n-N)) mod 4 stands for p(n)/2 = +1, +j, -1 and -j for c = 0, 1, 2, 3.

Memories and word packing
~~~~~~~~~~~~~~~~~~~~~~~~~

The delay line must hold N = 8192 sign codes of four branches, 4 x 8192 x 2 = 65,536 bits, which is exactly two
512 x 64 SRAMs. ``u_gdl0`` holds branches 0 and 1 and ``u_gdl1`` branches 2 and 3. A word holds 16 sample times of two
branches, 2 bits each: sample n of the first branch of the pair sits at bits 4*(n mod 16) + 1 to 4*(n mod 16), and the
second branch at the two bits above. The ring is N/16 words long (128, 256 or 512 words) and sample n sits at word
floor(n/16) mod (N/16), so the word read for sample n holds k(n-N) at the same place.

The product ring must hold Ng = 2048 product codes of four branches, 4 x 2048 x 2 = 16,384 bits, which is exactly one
256 x 64 SRAM, ``u_gsum``. A word holds 8 sample times of all four branches: product n of branch b sits at bits
8*(n mod 8) + 2b + 1 to 8*(n mod 8) + 2b. The ring is Ng/8 words long (8 to 256 words) at word floor(n/8) mod (Ng/8).

Each memory is single-ported and is accessed twice per 13-cycle slot, a read of the word and a write of the same word
with one group of codes replaced. The correlator pipeline runs from the slot's samples (cycle 6 of the slot) as below.

.. list-table:: Correlator pipeline (cycles after the samples arrive)
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - sign codes, ring indexes and fill counter registered
   * - 1
     - delay-line words and product-ring word read
   * - 2
     - words leave the macros into their read registers
   * - 3
     - product codes c(n) and the old product c(n-Ng) registered; delay-line words written back with k(n)
   * - 4
     - moving sums updated; product-ring word written back with c(n)
   * - 5
     - branch metrics
   * - 6
     - sum metric
   * - 7
     - peak search

Moving sums and fill counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each branch the correlator keeps the moving sum of p/2 over the last Ng samples, in unit steps:

::

    M_b(n) = M_b(n-1) + [F_b >= N] * p(n)/2 - [F_b >= N + Ng] * p(n-Ng)/2

Re M_b and Im M_b are 13-bit signed. Each step adds or removes a unit on one axis, and at most Ng terms are in the sum,
so neither part of M_b ever exceeds Ng = 2048 in magnitude. A 12-bit sum would wrap at +2048, and summing p itself
instead of p/2 would reach 4096, which wraps in 13 bits. A clean 8K signal with guard 1/4 reaches exactly 2048.

F_b is the number of slots since the correlator restarted, saturating at L. One counter serves all four branches,
since they always restart together. It is read before it steps, so the first
slot after a restart has F_b = 0. A product is added only from F_b = N on, when the delay line holds the sample N
earlier, and removed only from F_b = N + Ng on, when the product ring holds the product Ng earlier. Memory that has not
been written since the restart therefore never enters a sum, and M_b starts from zero. The correlator restarts after
its reset, on the first slot after a buffer restart, and when the core loads a configuration in which RUN, STD,
FFT_MODE or GUARD changed. A restart that arrives between slots takes effect on the next slot.

Metric and peak search
~~~~~~~~~~~~~~~~~~~~~~

The branch metric is the magnitude of M_b, approximated as

::

    m_b = max(|Re M_b|, |Im M_b|) + (min(|Re M_b|, |Im M_b|) >> 1)      (13-bit unsigned)
    m_s = m_0 + m_1 + m_2 + m_3                                          (15-bit unsigned)

The peak search runs once F >= N + Ng. A search window opens at the slot whose sym_pos equals floor(L/2) and lasts L
slots. In it, for each branch and for the sum, the peak metric is kept with its sym_pos, and for the branches also M_b
at the peak. A slot with sym_pos from floor(L/2) to L - 1 replaces the kept peak when its metric is greater or equal,
and a slot with sym_pos from 0 to floor(L/2) - 1 only when its metric is greater. Of equal maxima the search thus
keeps the last one up to L - 1, or else the first one after it. The metrics of the slot at L - 1 are kept aside as
well. At the end of the window the correlator hands on, for each branch and for the sum, a position derived from the
kept peak's in slots:

- A peak at sym_pos L - 2, L - 1 or 0, on L - 1 or next to it, is handed on as L - 1.
- A peak at sym_pos 1, two slots after L - 1, is handed on as L - 1 while the metric at L - 1 lies within a margin of
  the peak metric, two units of a branch metric or eight of the summed metric, and as 0 otherwise.
- Any other peak is handed on one slot nearer L - 1: a peak from floor(L/2) to L - 3 lies before L - 1 and is handed
  on one slot later, a peak from 2 to floor(L/2) - 1 lies after it and is handed on one slot earlier.

The result for the loop controller is peak_pos_b, the peak metric peak_m_b and Re and Im of M_b at the kept peak, and
peak_pos_s with the summed peak metric: the positions are derived as above, the metrics and sums are the kept peak's
own. With correct timing the peak falls on the last sample of the symbol, sym_pos = L - 1, and the result arrives
half a symbol later, near sym_pos = floor(L/2) of the following symbol. A slip inside the window can bring sym_pos
L - 1 twice or not at all; the last one counts, and without one the margin holds nothing.

The rule counts slots because the kept peak is not always the true peak. A neighbour of the true peak differs from it
only in the products at the two ends of the window. A clean guard correlation reaches exactly Ng at the true peak only
where the guard and its copy are sampled alike, as in ISDB-T at the nominal step. Wherever the resampler
interpolates, in DVB-T always and in ISDB-T once the drift loop has moved a step, the guard sample and its copy lie at
different fractions of a tuner sample, and the samples next to a symbol boundary are interpolated partly from the
neighbouring symbol. A product or two at the ends of the window then turn, and the slot next to the true peak can
beat it, by three units of a branch metric or more. With the same signal on every branch the summed metric moves four
times as far. A margin in metric units cannot tell how far from the true peak a slot lies either: at k slots from it
the moving sum loses k products of the symbol and gains k products of unrelated samples, which are +1, -1, +j or -j
with about equal chance, so three or four slots off a branch metric can still lie one unit below the peak or equal
it. Sign quantization makes exact ties common, and the search's rule for equal maxima keeps the one nearest L - 1.
The margin is kept only two slots after L - 1, where the window is early and takes guard samples, a cyclic copy of
the symbol's end, so that a correctly timed window whose broad peak puts a slot there ahead does not slip for it.

Where t is the distance of the true peak from L - 1 in slots, positive after L - 1, and the kept peak is the true peak
or one of its two neighbours, the rule gives, for every branch and for the sum:

- No correction passes the true peak. A kept peak one slot beyond the true peak is handed on as the true peak or
  as L - 1, and a kept peak on the true peak or on its neighbour toward L - 1 falls short by one or two slots.
- With correct timing (t = 0) the slot handed on is L - 1, so e_t and raw_b read zero.
- With |t| = 1 the slot handed on is L - 1, or the true peak when the kept peak lies beyond it. With |t| = 2 it is
  L - 1, or one slot toward the true peak when the kept peak lies on it or beyond it, except that with t = 2 the
  margin can hold it at L - 1.
- With |t| >= 3 the result reads a correction of at least one slot toward the true peak, except where t = 3, the kept
  peak is the neighbour at sym_pos 1 and the metric at L - 1 lies within the margin.

The price is a dead band of one or two slots on each side: a window one sample off, and often one two samples off,
reads e_t = 0 with LOCKED set, and a correction from further away ends one or two slots short of the true peak, so a
window that is taken up from the late side often ends a sample late. Where the kept peak lies two or more slots beyond
the true peak, or two or more slots nearer L - 1 through a tie, the guarantees above do not hold: a correction can
then pass the true peak, or a window three slots off read zero. The model sweep of run 035 counts how often each of
these happened.


Loop controller
---------------

``loop_controller`` turns every correlator result into one loop update for the front and new read offsets for the
aligner. It handles the four branches one after another on one datapath with a single CORDIC.

Sequence
~~~~~~~~

On each result the controller first takes the common timing and counts the result. Unless the result is ignored or
both loops are off, it then goes through the branches, each in the steps angle (CORDIC), measure, prepare, update and
output, and finally stages the update for the front. The CORDIC normalizes its input with s left shifts (0 to 15) and
then runs 16 micro-rotations, so a branch takes 23 + s clk_dsp cycles. From the result to the staging write the
controller takes 95 + s_0 + s_1 + s_2 + s_3 cycles, at most 155 cycles (1.3 us), if the crossing is free. A sum whose
larger component is near 2000 needs six shifts.

CORDIC
~~~~~~

``cordic_vector`` finds atan2(Im, Re) of M_b at the peak as a 16-bit angle, 2^16 to one turn. A vector in the left
half-plane is first turned by a quarter turn, then both components are shifted left together while both lie in
[-2^16, 2^16 - 1] and fewer than 15 shifts were made, so small sums keep their precision in the 20-bit datapath. Sixteen vectoring micro-rotations follow,
one per cycle, with the angle accumulated in 18 bits (2^18 to one turn, atan 2^-i rounded) and rounded to 16 bits at
the end. A zero vector gives angle zero.

Frequency loop
~~~~~~~~~~~~~~

The angle of M_b is the phase turned in N resampled samples, so the frequency error in NCO units is

::

    e_f,b = (angle_b * 9 * 2^4) >>> log2(N)     DVB-T (angle * 9/16 * 2^8 / N)
    e_f,b = (angle_b * 8 * 2^4) >>> log2(N)     ISDB-T (angle * 1/2 * 2^8 / N)

which is 14 bits signed. Half a turn is half a carrier spacing, 2304 LSB in DVB-T 2K. Each branch has a PI filter with
right-shift gains from LOOP_GAIN:

::

    integ_f,b = sat_24(integ_f,b + (e_f,b >>> KI_F))
    freq_b    = (FREQ_INIT_b + integ_f,b + (e_f,b >>> KP_F)) mod 2^24

so the first update after a restart gives freq_b = FREQ_INIT_b + (e_f,b >>> KI_F) + (e_f,b >>> KP_F). The frequency
loop acts only with CTRL.FREQ_LOOP_EN = 1.

Common timing and slips
~~~~~~~~~~~~~~~~~~~~~~~

The common timing error is the distance of the summed peak from the end of the symbol, wrapped into [-L/2, L/2):

::

    e_t = wrap(peak_pos_s - (L - 1))

With CTRL.TIME_LOOP_EN = 1 and e_t not zero, the update carries slip = e_t for all four branches. The next result
after an update with a slip is ignored, because the buffers still hold samples with the old timing. Since the summed
peak is handed on as L - 1 while it lies on L - 1 or next to it, or two slots after it within the margin, and
otherwise one slot nearer L - 1 (Metric and peak search), a correctly timed window slips only on a result whose
summed peak lies two or more slots from L - 1, and a slip ends one slot short of the summed peak.

Branch offsets
~~~~~~~~~~~~~~

Each branch's own peak gives its offset from the common timing, raw_b = wrap(peak_pos_b - peak_pos_s). The correlator
already sees the aligned samples, so the offsets accumulate. With CTRL.TIME_LOOP_EN = 1 and CTRL.ALIGN_EN = 1, on
each result that is not ignored:

::

    if raw_b >= 2 or raw_b <= -2:
        clamp flag of branch b = (offset_b + raw_b > 192) or (offset_b + raw_b < -192)
        offset_b = clamp(offset_b + raw_b, -192, 192)

The branch peaks follow the same rule as the summed peak, so a branch and the sum whose peaks lie on the same side of
L - 1, and two or more slots from it, read their whole distance, and a branch whose window is aligned with the common
one reads raw_b = 0 while its peak and the summed peak lie on L - 1 or next to it. The threshold of two samples keeps
a branch that sits between two samples, or whose peak is widened by noise, from churning the offset. With both rules
a branch can stay one or two samples off the common window: a branch two samples off reads raw_b = 1 unless its kept
peak lies beyond its true peak. With CTRL.ALIGN_EN = 0
the controller leaves the offsets and clamp flags as they are (zero after a restart), and the aligner reads with zero
offsets. An offset goes straight to the aligner, which takes it at the
next reference mark, at most half a symbol after the result. After an update in which any offset changed, the next
two results are ignored, because the jump at the mark disturbs the correlation of the symbol that follows.

Timing drift loop
~~~~~~~~~~~~~~~~~

The resampler's step follows the slow drift between the tuner clock and the transmitter. Whole samples are taken by the
slip and the offsets, and would pull the resampler far off its rate, so the drift loop uses only the fine error of the
branch. That is its own timing error, clipped to plus or minus one sample and taken only while it lies within two
samples. The branch offset counts in it only from the offsets' threshold on. A reading of one sample is a tie to the
drift loop as it is to the offsets, because a branch that the offsets leave one sample off would otherwise walk its
step for as long as the sample stands. One sample of error counts as 2^10 in the 2.24 step, or 2^-14 of a tuner
sample:

::

    e_b        = e_t + raw_b               when raw_b >= 2 or raw_b <= -2, else e_t
    e_d,b      = clip(e_b, -1, 1) * 2^10   when -2 <= e_b <= 2, else 0
    integ_t,b  = sat_22(integ_t,b + (e_d,b >>> KI_T))
    step_adj_b = sat_22(integ_t,b + (e_d,b >>> KP_T))

The drift loop acts only with CTRL.TIME_LOOP_EN = 1.

Faded branches and ignored results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A branch whose peak metric peak_m_b is below THRESHOLD is faded. A faded branch keeps its offset and its clamp flag,
and its errors count as zero, so its integrators hold and its proportional terms are zero. Its frequency word is then
FREQ_INIT_b plus the integrator, and its step adjustment the integrator. It stays in lockstep with the others, so the
aligner never waits for it. The faded flags are set and cleared by every result that is not ignored.

An ignored result still counts in SYMBOLS and updates TIMING, LOCKED and the peak metrics, but not the faded or clamp
flags, the offsets, the frequency words or the step adjustments, and no update is sent for it. After an update with a
slip the next result is ignored, and after an update in which an offset changed the next two are ignored, also when the
same update carried a slip.

With both CTRL.FREQ_LOOP_EN and CTRL.TIME_LOOP_EN at zero the controller still counts results and updates TIMING,
LOCKED and the peak metrics, but it sends no update and leaves FADED and CLAMP as they are. The front then runs on
FREQ_INIT and the nominal step, and the FFT output is predictable bit for bit.

Update to the front
~~~~~~~~~~~~~~~~~~~

The controller writes the four frequency words, the four step adjustments and the slip into the staging bank of
``loop_update_tx``, which toggles the request on the next clk_dsp edge. No new update is sent before the acknowledge of the previous one has
returned. ``loop_update_rx`` synchronizes the toggle into clk_adc with two flops and drives the load enables of both
front stages straight from the edge detect. The bank stays unchanged from the toggle until the acknowledge, so the
front reads it without a register of its own. The acknowledge toggles back once both stages have loaded.

The worst case from the clk_dsp edge that writes the staging bank is 7 clk_adc cycles, against the limit of 9:

.. list-table:: Loop update timeline, worst case
   :header-rows: 1

   * - clk_adc edge
     - Event
   * - 1
     - the first synchronizer stage misses the new toggle, which changed just before the edge
   * - 2
     - the first stage takes the toggle
   * - 3
     - the second stage takes it, and the edge detect raises the load request in the following cycle
   * - 4
     - the load would happen here if branch 0 were in the NCO and resampler in this cycle, but it passed one cycle
       earlier
   * - 5, 6
     - branches 1 to 3 of the round
   * - 7
     - branch 0 enters both stages, and all four branches load their new words on this edge

The toggle leaves one clk_dsp period (8.2 ns) after the write, less than one clk_adc period, so edge 1 is still the
worst edge to miss it and the count stays at 7. Seven cycles are 107.7 ns. There is no room for another register stage
in the receiver. While the front is in reset the receiver acknowledges an update without a load.

After a reset or a restart of the front the resampler holds no sample until the NCO's first sample reaches it, four
edges after the NCO took it. An update that the NCO loads with that first sample therefore reaches the resampler with
the same sample, four edges later, up to edge 11 of the timeline. No sample passes the resampler in between, so both
stages change on that sample, and the budget is met at the NCO's load. The assertion in ``rtl/hunza_div.sv`` judges
such a resampler load by the NCO's count.


Maximum-ratio combiner
----------------------

``mrc_combiner`` merges the four branches after the FFT. A carrier is one beat from each of the four branch streams,
and the k-th beat of every branch belongs to carrier k. Every beat carries the FFT output y and the channel estimate h,
12 bits each for I and Q. For each carrier:

::

    acc_re = sum over k of (h_i * y_i + h_q * y_q)          (27-bit signed)
    acc_im = sum over k of (h_i * y_q - h_q * y_i)          (27-bit signed)
    acc_p  = sum over k of (h_i * h_i + h_q * h_q)          (26-bit unsigned)
    mrc_out_i     = sat_16((acc_re + 512) >>> 10)
    mrc_out_q     = sat_16((acc_im + 512) >>> 10)
    mrc_out_power = (acc_p + 512) >> 10                     (16-bit unsigned)
    mrc_out_first = first flag of branch 0's beat

The magnitude of acc_re is at most 4 x 2 x 2048^2 = 2^25, so 27 bits hold every sum. Only one saturation is reachable:
with every input at -2048, acc_re = 2^25 and mrc_out_i = 32767. acc_p is at most 2^25 and mrc_out_power at most 32768,
which fits 16 unsigned bits. The rounding constant 512 is the accumulator's start value, so the output needs no adder
of its own.

Each branch port has one holding register and a registered ready, which is high only while the holding register is
empty. A beat is taken on a clock edge with valid and ready high. The block has ``MRC_LANES`` lanes (1 planned, 1 or 2
accepted). Each lane takes one held beat of the current carrier per cycle, lowest branch first, through a two-stage
multiply-accumulate: partial products reduced to a sum row and a carry row in the first stage, the final add and
accumulation in the second. The last accumulate of a carrier loads the output register. A held beat whose branch has
already been issued for the current carrier belongs to the next carrier and waits. So at most one carrier is in the
lanes, and a branch's next beat is taken only once its previous beat has been issued.

With one lane and all four beats taken in the same cycle:

.. list-table:: Combiner timeline, one lane, all branches in cycle 0
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - handshake of all four branches; the readys fall
   * - 1
     - branch 0 issues
   * - 2
     - branch 1 issues; branch 0's products are accumulated; ready 0 is high again
   * - 3
     - branch 2 issues; ready 1 is high again
   * - 4
     - branch 3 issues; ready 2 is high again
   * - 5
     - branch 3's products are accumulated into the output register; ready 3 is high again
   * - 6
     - ``mrc_out_valid`` is high with the carrier

That is 6 cycles from the last handshake, exactly the limit, with no spare cycle. With carriers back to back, branch
k's next beat is taken in cycle k + 2, the next carrier issues in cycles 5 to 8 and leaves in cycle 10. That is 5
cycles after its last handshake (cycle 5), at one carrier every 4 cycles. With two lanes the branches issue in pairs,
the first case leaves in cycle 4 and carriers follow every 2 cycles.

The output follows valid/ready. While ``mrc_out_valid`` is high and ``mrc_out_ready`` is low the outputs hold. A
finished carrier that cannot reach the output register stays in the accumulator, and no beat issues until it has
moved on, so the branch readys fall in turn and back-pressure reaches the four inputs. The latency limit holds while
``mrc_out_ready`` is high.

Branch enable
~~~~~~~~~~~~~

In the two-tuner product two branches still deliver FFT beats, but their channel estimates are noise, and their
products would enter the combined carrier and the channel power. Release 1.2 therefore adds a combining enable per
branch, ``MRC_CTRL.BRANCH_EN`` (bit K for branch K, reset 0xF). A branch whose bit is 0 is handled exactly like an
enabled one: its beats are taken, held and issued in the same order and in the same cycles, so the readys, the
throughput and the latency do not change. Only its operands are gated. The lane's select for that branch is ANDed with
the carrier's enable before the operand multiplexer, so the lane sees all-zero operands, whose partial-product rows add
up to zero as for an idle lane. The beat then adds nothing to acc_re, acc_im or acc_p, and the accumulator still starts
from the rounding constant 512.

Every carrier is combined under one value of BRANCH_EN. The combiner keeps its own copy of the enables, the carrier
enable, which loads from the clk_dsp configuration copy on every cycle in which no carrier is in progress, that is in
every cycle after which no branch of the current carrier has issued (the cycle of a carrier's last issue included),
and holds while a carrier is partly issued. A carrier is therefore combined under the value that the clk_dsp copy holds
in the cycle before its first beat issues. In the timeline above that is cycle 0, the cycle of the handshake, and with
carriers back to back it is the cycle in which the previous carrier's last beat issues. A copy that loads on the edge
ending that cycle is seen only by the carrier after. This is the only rule. At the ports it means that the carriers
whose first beat issues within 0.5 us after an MRC_CTRL write may take the old or the new value, each carrier whole,
and that once a carrier has taken the new value every later one takes it too.

BRANCH_EN reaches clk_dsp in the configuration snapshot. The clk_dsp sender and receiver are 164 bits wide, with
BRANCH_EN in bits 163 to 160, while the clk_adc pair keeps its 160 bits, since the front does not use the enables. A
write to MRC_CTRL starts a transfer to both domains like any configuration write. It changes none of the fields that
cause a restart, so neither domain restarts. With every bit 0, each carrier leaves with acc_re = acc_im = acc_p = 0
before rounding, so ``mrc_out_i``, ``mrc_out_q`` and ``mrc_out_power`` are 0, ``mrc_out_first`` still comes from
branch 0, and CARRIERS counts the carrier.

The carrier enable and the bits of the clk_dsp sender and receiver reset to 1, like the register. Each of these 16
registers stores its bit inverted on a scan flip-flop that resets to 0 (``sdfrbpq_1``), which is how the synthesis maps
a register that resets to 1, with an inverter where the true value is read. After dsp_rst_n the copy holds the reset
value, not the register's, until its first load, which is a transfer that was outstanding at the reset or else the
answer to the receiver's reload request. The combiner readys therefore stay low until the receiver has made that first
load (its ``primed`` flag), so no carrier can start on the reset value. With the sender idle the load comes about 0.13 us
after dsp_rst_n rises (four clk_dsp edges to the reload request, four hclk edges to the answer's toggle and three
clk_dsp edges to the load), and within 0.2 us. A write that is still waiting behind an outstanding transfer reaches the
combiner only with the next transfer.

.. list-table:: MRC_CTRL cases
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Write while a carrier is partly issued
     - That carrier keeps the value it started with. The new value reaches the clk_dsp copy within 0.5 us, and a
       carrier takes it if the copy holds it in the cycle before the carrier's first issue. Carriers in between take
       the old value, each whole.
   * - Write while clk_dsp is stopped with CTRL.IDLE_EN
     - The transfer wakes clk_dsp as for any configuration write, and the copy loads within 0.5 us. The clock stops
       only when the combiner is empty. Beats that arrive together with the wake-up can issue before the copy loads,
       up to three gated edges after the wake-up, and such a carrier takes the old value. Every carrier that starts
       after the load takes the new one.
   * - hresetn alone while a mask is set
     - MRC_CTRL returns to 0xF at once. The clk_dsp copy keeps the mask through the reset, whatever the number of
       earlier transfers, and loads 0xF with the reset snapshot that the sender sends after the release, within 0.5 us
       of hresetn rising. A transfer whose toggle left before hresetn fell loads first. The combiner takes 0xF from the
       first carrier that starts after the load, and RUN goes to 0 with the same load.
   * - dsp_rst_n alone, mid-traffic
     - Beats held in the combiner are lost, and the copy and the carrier enable reset to 0xF. The readys stay low
       until the copy's first load, so the first carrier after the reset is combined under the value of that load,
       which is a transfer outstanding at the reset or else the answer to the reload request. MRC_CTRL itself keeps its value. The combiner does not realign the
       branches, so the four stream sources must restart at a common carrier after the reset, as the FFT does when it
       resets with the core. A reset that leaves some branches one carrier ahead pairs beats of different carriers
       from then on.
   * - adc_rst_n alone
     - No effect on MRC_CTRL, the clk_dsp copy or the combiner.
   * - Access in the first cycle after a reset
     - After hresetn the transfer waits while ``hreadyout`` is low and then completes, and a write's transfer to
       clk_dsp follows the reset snapshot. After dsp_rst_n or adc_rst_n the AHB port keeps working, and a write
       reaches clk_dsp by the normal transfer. A write made before the answer to the reload request is sent goes out
       with that answer, and a later one with the transfer after it, which can load after the first carrier of the
       reset has started.
   * - All four bits 0
     - Every carrier still passes at the normal rate, with 0 on ``mrc_out_i``, ``mrc_out_q`` and ``mrc_out_power``.
   * - Read-back
     - MRC_CTRL reads the hclk register, which changes at once on a write. A read does not show the clk_dsp copy or
       the value that a carrier used.


Faded branches left out
~~~~~~~~~~~~~~~~~~~~~~~

Software learns that a branch has faded from the FADED interrupt and can then clear its BRANCH_EN bit, but that takes
milliseconds, and until then the branch's stale channel estimates enter every carrier. Release 1.4 lets the combiner
leave a faded branch out by itself. With ``MRC_CTRL.DROP_FADED`` (bit 4, reset 0) set, branch K is combined in a
carrier only when its BRANCH_EN bit is 1 and the loop controller's faded flag of branch K (``STATUS.FADED[K]`` as the
clk_dsp domain holds it) is 0:

::

    carrier_enable[K] = BRANCH_EN[K] and not (DROP_FADED and FADED[K])

The carrier enable loads as before, in every cycle in which no carrier is in progress, so BRANCH_EN, DROP_FADED and
the faded flags are all taken in the cycle before the carrier's first issue, and the carrier keeps that value to its
last issue. A branch left out behaves exactly like one whose BRANCH_EN bit is 0: it issues in its usual cycles and adds
nothing. With DROP_FADED at 0 every carrier is combined as in release 1.3, bit for bit.

The faded flags change only at a loop update, one branch per update (see Faded branches and ignored results). A branch
that fades is therefore left out from the first carrier that starts after the update that set its flag, and it is
combined again from the first carrier after the update that cleared it. Ignored results leave the flags alone, and
with both loops off the flags hold. A restart of the core (a change of RUN, STD, FFT_MODE or GUARD) and a reset of
clk_dsp clear every flag, so after either every enabled branch is combined until the next updates set the flags
again. Because the flags follow the peak metric of each branch against THRESHOLD, a branch near the threshold can
leave and rejoin from one result to the next. When all four branches are left out, the carrier passes as with
BRANCH_EN = 0: ``mrc_out_i``, ``mrc_out_q`` and ``mrc_out_power`` are 0, ``mrc_out_first`` comes from branch 0, and
CARRIERS counts it.

DROP_FADED reaches clk_dsp in the configuration snapshot, in bit 164 of the clk_dsp sender and receiver, which grow to
165 bits. The clk_adc pair keeps its 160 bits. The new bit follows every rule of the held bank: it is held in the
sender's bank on the sender's link reset, it is loaded with the rest of the bank, and it keeps its value through a
reset of hclk alone. The receiver's copy resets with clk_dsp like the rest of the copy. The bit resets to 0, so its
registers store it true and need no inverters.

.. list-table:: DROP_FADED cases
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - DROP_FADED = 0
     - Every carrier as in release 1.3. The faded flags play no part.
   * - DROP_FADED = 1, a branch fades
     - The update that sets the branch's flag (and raises the FADED event) leaves it out from the first carrier that
       starts after that update. Carriers already partly issued keep their value.
   * - DROP_FADED = 1, a branch recovers
     - Combined again from the first carrier that starts after the update that clears its flag.
   * - DROP_FADED = 1 with BRANCH_EN bits at 0
     - A branch is combined only with both its BRANCH_EN bit at 1 and its flag at 0.
   * - DROP_FADED = 1, all four branches faded or disabled
     - Every carrier passes with 0 on ``mrc_out_i``, ``mrc_out_q`` and ``mrc_out_power``.
   * - Write of DROP_FADED while a carrier is partly issued
     - As for BRANCH_EN: the carrier keeps the value it started with, and carriers whose first beat issues within
       0.5 us after the write take the old or the new value, each whole.
   * - hresetn alone
     - MRC_CTRL returns to 0x0F at once. The clk_dsp copy keeps DROP_FADED through the reset and takes 0 with the reset
       snapshot that the sender sends after the release, within 0.5 us of hresetn rising. That snapshot also clears
       RUN, so a running core restarts and the faded flags clear with the same load.
   * - dsp_rst_n alone
     - The copy resets to DROP_FADED = 0 and the faded flags clear. The readys stay low until the copy's first load,
       which brings the hclk register's DROP_FADED, so the first carrier after the reset is combined under that value
       with every flag at 0. MRC_CTRL keeps its value.
   * - adc_rst_n alone
     - No effect on MRC_CTRL, the clk_dsp copy or the faded flags. A faded branch stays out until the loop
       controller's next update for it.
   * - Reset of two domains together (link reset)
     - The clk_dsp copy holds DROP_FADED = 0 until the sender's first transfer after the release, as at power-up.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Size (um)
     - Clocks
     - Contents
     - Accesses
   * - ``u_eb0`` to ``u_eb3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - A port clk_adc (write), B port clk_dsp (read)
     - one branch's samples, 512 words of one sample each
     - one write per output, two reads per slot (buffer 0), one read per slot (buffers 1 to 3)
   * - ``u_corr/u_gdl0``, ``u_corr/u_gdl1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - clk_dsp
     - sign codes s(n-N) of branches 0 and 1, and 2 and 3, 16 sample times per word
     - one read and one write per slot
   * - ``u_corr/u_gsum``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - clk_dsp
     - product codes p(n-Ng) of all four branches, 8 sample times per word
     - one read and one write per slot

The sizes are the kit's, without halos. The seven macros cover 0.996 mm2: 4 x 0.1506 + 2 x 0.1501 + 0.0932. Every
macro sits behind a wrapper (``sram_2p_512x32``, ``sram_1p_512x64``, ``sram_1p_256x64``) with the macro instance
``u_macro``, the delay pins tied high, all bits of the bit mask enabled and the BIST inputs tied off. Read data is
valid in the cycle after the read and held by the macro until the next read.

The macros' clock-to-output at the slow corner is 6.62 ns for the 512-word macros and 5.2 ns for the 256-word one,
against the clk_dsp period of 8.203 ns. A read of a 512-word macro therefore needs

::

    6.62 ns x 1.05 (late derate) + 0.45 ns (capture setup and pin wire) + 0.25 ns (uncertainty) = 7.65 ns

of the 8.203 ns, which leaves 0.55 ns. This is less than the 0.6 ns of skew allowed in the domain, so read data goes
straight into a register placed at the macro pins, with no logic in between, and that register loads every cycle
without an enable. The macros' clock pins lead the domain's latest register by up to 0.57 ns (Clock tree), and
the read register at the pins of ``u_eb2``, the tightest, kept +0.25 ns at the slow corner in run 033. The paths into
the macro come straight from registers and meet a negative address setup. The 256-word macro has 2.0 ns to spare. On
clk_adc the buffers are only written, with a period of 15.38 ns.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Root
     - Modes
   * - clk_adc
     - 15.380 (65.016 MHz)
     - 0.40 / 0.05
     - mux, one gate, OCC
     - func, cap_adc
   * - clk_dsp
     - 8.203 (121.905 MHz)
     - 0.25 / 0.05
     - mux, one gate, OCC
     - func, cap_dsp
   * - hclk
     - 16.666 (60 MHz)
     - 0.50 / 0.05
     - mux only
     - func, cap_hclk
   * - test_clk
     - 40.0 (25 MHz)
     - 0.50 / 0.05
     - reaches every root through its mux
     - shift, cap_adc, cap_dsp, cap_hclk

The three functional clocks are asynchronous to one another. Each root sits in a ``clock_control`` instance
(``u_clk_adc``, ``u_clk_dsp``, ``u_clk_hclk``) beside the domain's clock pin. The root mux (``clock_mux``, kit cell
sg13g2_mux2_2) selects the functional clock or test_clk, and on clk_adc and clk_dsp it is followed by exactly one clock
gate (``clock_gate``, kit cell sg13g2_lgcp_1). The mux is a plain mux, so its select may only change while the gate
behind it is closed and test_clk is low. The mux select and the gate enable are:

::

    sel_func = !test_mode | occ_sel_func
    gate_en  = test_mode ? occ_gate_en : idle_gate_en

For hclk the select is ``!test_mode | (test_cap_hclk & !scan_en)``, which is static within each mode.

OCC
~~~

The OCC of clk_adc and clk_dsp runs on the functional clock ahead of the mux, and synchronizes scan_en into it with
two flops. While its domain is not being captured (test_cap low) it selects test_clk and keeps the gate open. In its
own capture mode it steps through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Mux
     - Gate
     - Length
     - Next
   * - ENTRY
     - test_clk
     - open
     - until the synchronized scan_en is high
     - SHIFT
   * - SHIFT
     - test_clk
     - open
     - while the synchronized scan_en is high
     - CLOSE
   * - CLOSE
     - test_clk
     - closed
     - 2 cycles
     - SWITCH
   * - SWITCH
     - functional
     - closed
     - 2 cycles
     - PULSE
   * - PULSE
     - functional
     - open
     - 2 cycles, so exactly one launch and one capture edge at the functional period
     - DONE
   * - DONE
     - functional
     - closed
     - until the synchronized scan_en rises
     - BACK
   * - BACK
     - test_clk
     - closed
     - 2 cycles
     - SHIFT

The OCC is in ENTRY after its domain's reset and whenever test_cap is low. Its synchronizer holds 0 for two edges
after such a reset, and holds the functional scan_en = 0 at test-mode entry, so a low scan_en counts as the start of a
capture only after the synchronized scan_en has been high. No pulse then passes while scan_en is high, also when
test_mode, scan_en and test_cap rise together. scan_en must be high for at least three cycles of the functional clock
after test-mode entry or after a reset of the domain before it falls for a capture.

The tester's dead time around the scan_en edges, during which test_clk stays low, is given in the integration notes.
In cap_hclk the hclk root takes hclk, and the chip's test controller gives its two pulses. The idle enable is held at
zero in test mode, so only the OCC drives the gate and there is never a second gating level. The flops on the ungated
roots (OCC state, idle-enable flop and wake-up flops) see the free-running clock during capture and are kept out of the
scan chains. Sixteen chains run from scan_in to scan_out, none mixes clock domains, and none ends on a synchronizer's
first stage. In test mode the reset synchronizers are bypassed and the domain resets come straight from the pins.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Pins
     - clk_adc root
     - clk_dsp root
     - hclk root
   * - func
     - test_mode = 0
     - clk_adc, idle gate
     - clk_dsp, idle gate
     - hclk
   * - shift
     - test_mode = 1, scan_en = 1
     - test_clk, gate open
     - test_clk, gate open
     - test_clk
   * - cap_adc
     - test_mode = 1, scan_en = 0, test_cap_adc = 1
     - two clk_adc pulses from the OCC
     - test_clk, held quiet
     - test_clk, held quiet
   * - cap_dsp
     - test_mode = 1, scan_en = 0, test_cap_dsp = 1
     - test_clk, held quiet
     - two clk_dsp pulses from the OCC
     - test_clk, held quiet
   * - cap_hclk
     - test_mode = 1, scan_en = 0, test_cap_hclk = 1
     - test_clk, held quiet
     - test_clk, held quiet
     - two hclk pulses from the test controller

Idle gating and wake-up
~~~~~~~~~~~~~~~~~~~~~~~

For handheld standby the idle standard-cell power (tuners quiet, registers polled) must stay at most 15% of full load,
so with CTRL.IDLE_EN = 1 each of the clk_adc and clk_dsp domains stops its own root clock when it has nothing to do.
The gate's enable is a flop on the ungated root placed beside the gate (``idle_gate_en``). It is fed by ``stay_on``, a
register inside the gated domain, by the wake-up flops, and on clk_adc also by the tun_strobe port. The deep logic
behind stay_on has a whole cycle, and the path into the gate is a short flop-to-gate hop, which matters because the
gate sits at the root, where the clock arrives early.

.. list-table::
   :header-rows: 1

   * - Domain
     - stay_on falls when
     - Wake-up sources (flops on the ungated root)
   * - clk_adc
     - no strobe at the tun_strobe wake flop for 64 cycles, no configuration transfer outstanding and no status push
       outstanding
     - tun_strobe (one flop), configuration transfer outstanding (two-flop synchronizer)
   * - clk_dsp
     - all four buffers empty at the read side, combiner holding nothing and no output pending, no mrc_inK_valid, no
       configuration or status transfer outstanding, all for 64 cycles
     - any mrc_inK_valid (one flop), front writing into the buffers (two-flop synchronizer), configuration transfer
       outstanding (two-flop synchronizer)

A wake-up is held for eight cycles, so that a pulse such as the tuner strobe arrives again while the gate is open. The
combiner readys fall on the edge on which stay_on falls, one cycle before the last gated edge, and rise on the first
gated edge after the clock runs again, so no beat is taken while the domain is stopped. Before a domain lets its gate
close it pushes a final status snapshot, and polls are answered from the hclk copies, so status reads never wake a
domain. hclk has no gate, so every AHB transfer is answered with no wait state, except in the two cycles after
hresetn rises.

The front's 64-cycle count restarts on the output of the tun_strobe wake flop, which sees every strobe, including one
that finds the gate closed. tun_strobe also sets idle_gate_en directly on the edge that samples it. The gate therefore
never closes on an edge on which the front registers a strobe, and the branch round that the strobe starts keeps its
four edges. A strobe that finds the gate closed is lost on all four branches. It opens the gate for the next edge, on
which the count restarts. With the strobe before at edge S, stay_on falls at S + 66 and the last gated edge is S + 67.

.. list-table:: Strobe after a gap, with no configuration transfer or status push outstanding
   :header-rows: 1

   * - Gap from the strobe before (clk_adc cycles)
     - Strobe
   * - 4 to 67
     - taken on all four branches
   * - 68 or more
     - lost on all four branches, and the strobes behind it are taken while they come at most 67 cycles apart

A configuration transfer or a status push can only keep the gate open longer, so a strobe up to 67 cycles after the
one before is always taken. A tuner that resumes after a pause, at any spacing up to 67 cycles, loses only its first
strobe. All four branches lose the same samples, so they stay aligned, and the loops take up the timing step at the
next symbol. A loop update that reaches a stopped front is loaded in the first round after the clock runs.


Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - clk_adc
     - clk_dsp
     - buffer data, write pointers
     - SRAM data, Gray write pointer (10 bits) per branch through ``sync_2ff``
   * - clk_dsp
     - clk_adc
     - common read position
     - one Gray pointer rd_common (10 bits, steps by one) through ``sync_2ff``
   * - clk_dsp
     - clk_adc
     - loop updates
     - held bank (256 bits) qualified by a toggle request, with a returned acknowledge
   * - hclk
     - clk_adc, clk_dsp
     - configuration
     - held bank (160 bits to clk_adc, 164 bits with BRANCH_EN to clk_dsp, 165 with DROP_FADED in release 1.4) qualified by a toggle request, with a
       returned acknowledge and a returned reload request (``config_tx``, ``config_rx``)
   * - clk_adc, clk_dsp
     - hclk
     - status
     - snapshot pushed as a held bank with a toggle, a returned acknowledge and a returned reload request
       (``status_tx``, ``status_rx``)
   * - clk_adc, clk_dsp
     - hclk
     - clock running flags
     - two-flop synchronizer
   * - clk_adc, clk_dsp, hclk
     - clk_adc, clk_dsp
     - wake-up requests
     - two-flop synchronizers on the ungated roots
   * - adc_rst_n, dsp_rst_n
     - both buffer ends
     - buffer reset
     - the AND of both pins through a ``reset_sync`` on each end
   * - two reset pins
     - both ends of a held-bank crossing
     - link reset
     - the OR of the two domains' pins through a ``reset_sync`` on each end, so it is asserted only while both
       domains are in reset

Every held bank stays unchanged from its toggle until its acknowledge, and each toggle passes through two flops, so the
receiver loads a stable bank. The synchronizer flops are plain registers named stage1 and stage2 in ``sync_2ff``.

Each held-bank crossing keeps its handshake in link state: the request toggle and the held bank in the sender, the
acknowledge and the reload request in the receiver, and the synchronizers of all three toggles. Only the link reset
clears it, and three of them exist: hclk with clk_adc (hresetn, adc_rst_n), hclk with clk_dsp (hresetn, dsp_rst_n), and
clk_dsp with clk_adc for the loop updates (dsp_rst_n, adc_rst_n, and the front restart as for the buffers). A reset of
one domain alone clears that domain's own side, such as a pending flag or a receiver's copy, and leaves every toggle and
bank as it was. This is the point of the scheme. A receiver never sees a cleared request toggle as a new request, a
sender never takes a cleared acknowledge as the end of its transfer, and no bank changes under a receiver that loads
it.

A send takes two edges of the sender's clock. The first copies the data into the held bank and sets ``captured``, and
the second toggles the request. ``captured`` is cleared by the sender's own reset, which after the pin falls stays
asserted inside the block for at least two edges. A bank that a reset edge caught half written is therefore never
announced, and a transfer counts as sent once its toggle has left. The sender's reset can only lower the bank's write
enable, never raise it: the reset sets ``blocked``, which holds off a send for the cycle after each send, and clears
``pending`` and ``running``, and the status sender compares its status with the bank through a register. So an edge
near the reset never writes the bank while a toggle for its earlier contents leaves. After the release the sender
sends its reset snapshot once ``running`` has risen.

A receiver loads only a bank that a toggle announced. After each of its own resets it toggles its reload request on the
second edge after the internal release, and the sender answers with a fresh transfer of its current data, as though a
write had been made. A transfer that was outstanding when the receiver's reset fell is still loaded first, since its
toggle stands unanswered. A load that the receiver's reset cut may be acknowledged without being kept, and the reload
request then brings the data again.

A configuration write on hclk marks the transfer pending. Whenever the previous transfer has been acknowledged, the
sender copies the current registers into its held bank and toggles. Writes made while a transfer is outstanding only
update the hclk registers, and the latest values then go out with one new toggle. After its own reset the sender sends
once, which carries the registers' reset values.

A domain pushes a status snapshot whenever its status differs from the last snapshot and the previous push has been
acknowledged, always once after its own reset, and once for each reload request from hclk. An event (a new result, a
branch that became faded or clamped, a dropped sample) stays flagged in its domain until a snapshot has carried it, and
every load on hclk marks the events that it carries.


Resets
------

Each domain has its own reset pin, asserted asynchronously and released through a two-flop reset synchronizer
(``reset_sync``) on the domain's root clock: ``adc_rst_n``, ``dsp_rst_n`` and ``hresetn``. The internal reset is
released on the second edge of the domain's clock after the pin rises. A reset of either clk_adc or clk_dsp resets both
ends of every elastic buffer, each end released through its own synchronizer, because clearing one end of a buffer
alone would move its pointer by many Gray bits at once while the other end is running.

The held-bank crossings (configuration, status and loop updates) keep their handshake through a reset of one domain
alone, and only the link reset of a pair clears it (see Crossings). Each domain's side of a crossing restarts on its own
reset, and the other side notices nothing but a late acknowledge or a reload request.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Its own domain
     - The other domains
   * - adc_rst_n
     - The front, the configuration receiver and the status sender reset, and so do both buffer ends. The copy holds
       the reset values until it loads the current registers, which the reload request brings within 0.25 us of the
       pin rising. An update whose toggle reaches the front during the reset, up to the third clk_adc edge after the
       pin rises, is acknowledged without a load. The front restarts, and with RUN = 0 nothing is written.
     - The core restarts its aligner and correlator on the buffer restart. The loop controller keeps its integrators,
       offsets and result count, and an outstanding update is acknowledged. The front runs on FREQ_INIT and the nominal
       step until the next loop update. The hclk status copy keeps the old front status, including a snapshot whose
       toggle left before the reset, until the front's first snapshot after the reset.
   * - dsp_rst_n
     - The aligner, correlator, loop controller, combiner, configuration receiver and status sender reset, and so do
       both buffer ends. The combiner readys and mrc_out_valid are low during the reset, and beats held in the combiner
       are lost. The copy holds the reset values (BRANCH_EN 0xF) until its first load, which is a transfer that was
       outstanding at the reset or else the answer to the reload request, within 0.2 us of the pin rising. The readys
       rise after that load, so the combiner starts with the BRANCH_EN of that snapshot.
     - The front keeps its NCO and resampler state and takes an update whose toggle left before the reset, and
       restarts writing at start tag T = (tag_0 + 2) mod 128. The hclk status copy keeps the old core status,
       including a snapshot whose toggle left before the reset, until the core's first snapshot after the reset.
   * - hresetn
     - Registers take their reset values (MRC_CTRL 0xF), IRQ_STATUS and irq clear, and the status copies clear to 0
       until their first load after the release. That is a push whose toggle left before or during the reset, on the
       fourth hclk edge after the pin rises, or else the answer to the reload request, within 0.5 us. Events that such
       a load carries are flagged in IRQ_STATUS. Writes during the reset are ignored.
     - The clk_adc and clk_dsp copies keep their values during the reset, and a transfer whose toggle left before
       hresetn fell is still loaded. After the release the senders send the reset values, which load within 0.5 us of
       the pin rising. RUN goes to 0, so both domains restart with that load, the front writes nothing, and the
       combiner combines all four branches from the next carrier.

No port accepts a transfer while the logic behind it is in reset. The per-port rules are in the interface
specification.

Each reset pin must stay low for at least one period of its own clock: 15.4 ns for adc_rst_n, 8.2 ns for dsp_rst_n and
16.7 ns for hresetn. That is what the domain's own ``reset_sync`` needs, with margin over the flops' minimum reset
pulse, and no rule depends on another domain's clock. A shorter pulse still resets the domain if it clears the
synchronizer, since the internal reset then lasts to the second edge after the pin rises.

The resets of two domains that are low at the same time assert the link reset between them, which clears that
crossing's toggles and banks on both sides. Their outcome is then that of power-up: every copy holds its reset values
until the sender's first transfer after the release. At power-up all three pins are low together. Two pins whose low
times overlap must overlap by at least 1 ns, which covers the reset synchronizers' minimum reset pulse with margin, or
not at all. A shorter overlap can clear the link on one side only, and its outcome is not defined.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Design value
     - Derivation
   * - Loop update to all four branches, same tuner sample
     - 9 clk_adc cycles
     - 7 clk_adc cycles
     - synchronizer miss (2), second stage (1), load enable from the edge detect (1), next round start (3)
   * - Combined carrier after its last branch
     - 6 clk_dsp cycles
     - 6 (simultaneous arrival), 5 (back to back)
     - four issues in cycles 1 to 4, accumulate in 5, output in 6
   * - Combiner throughput
     - 4 cycles per carrier (1 lane), 2 (2 lanes)
     - 4 (1 lane), 2 (2 lanes)
     - one branch beat per lane and cycle
   * - Core slot, DVB-T
     - 13 clk_dsp cycles per sample
     - 13, with 2.6% spare read rate
     - 9.377 MS/s read against 9.143 MS/s written
   * - Core slot, ISDB-T
     - 15 clk_dsp cycles per sample
     - 13, with 15% spare read rate
     - 9.377 MS/s read against 8.127 MS/s written
   * - Buffer reserve for the branch offsets
     - offsets up to plus or minus 192
     - 192 words, full at 320 words
     - 512 - 192 = 320
   * - Loop controller, result to update
     - none
     - 95 to 155 clk_dsp cycles
     - 23 + s cycles per branch, plus the common step and the staging
   * - Front, strobe to buffer write
     - none
     - 11 clk_adc cycles (branch 0)
     - front pipeline table

The testbench measures the cycles per sample in both standards and the combiner's cycles per carrier and worst
latency in its workload, and asserts the combiner latency on every carrier.


Verification
------------

The running flags ADC_ON and DSP_ON reach hclk through a two-flop synchronizer that resets with the registers. With
the slave alone on the bus, the first transfer after hresetn is taken on the fourth hclk edge, when the flags have
arrived. A bus with other slaves can keep ``hready`` high while ``hreadyout`` is still low, and then a STATUS read can
be taken on the third edge, one edge after the release. That read returns ADC_ON and DSP_ON as 0, and a read taken on
the next edge returns the flags. The resets run checks both reads with a second, zero-wait slave on the bus.

The moment at which the aligner samples ALIGN_EN shows at the ports only when a change arrives between the last
sample slot before a mark and the mark's own slot. The ISDB-T run checks it on a case whose branches carry one clean
signal 0, 4, -6 and 2 samples apart. Once the offsets have settled to those delays, the run stops the timing loop and
holds the tuner one line before each of four marks. That line is known exactly, since with the loop stopped the marks
come every 2L tuner lines, and SYMBOLS.REF_TAG shows whether the aligner has read a mark. While the tuner is held,
ALIGN_EN is cleared or set, and the mark must then be read with the very next line. The window of that mark must keep
the offsets from before the write, which gives the same beats on all four branches with the settled offsets and
different ones with zero, and the window after it must show the change.

The position handed on for a peak (Metric and peak search) is checked on two cases in which one clean signal on all
four ports starts with the window several hundred samples off and the timing loop on: DVB-T 2K guard 1/32 in the
mode-change run and ISDB-T 2K guard 1/32 in the 8K run. Their generator (``model/make_cases.py``) asserts, on the
model's results, that no correction passes correct timing and that no window three or more samples off reads
e_t = 0, and the bench requires every result that is not ignored to read the model's TIMING_ERROR and PEAK_POS, and
the run to end locked. The seeds are ones on which the model with release 1.6's hand-off failed those assertions.
The bench sees the window only through the registers: in the DVB-T case release 1.6's RTL differs at the first
result alone, and the correction past correct timing that follows reads the same e_t from a window one sample
further on.

The mutants check draws its mutants from the RTL's own text, so a change of the RTL moves some of them and renumbers
others. The survivors of the release draw below are those of release 1.7's RTL (run 035), and those of a second draw with
``--seed 2`` are of release 1.3's RTL (commit 068cb31 onwards), which was not drawn again. Each was read against the
RTL, and none of them can change a port in any functional mode, except where a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mutant
     - Why no port changes
   * - 27
     - Ties the read enable of ``u_gdl1`` high (``A_REN`` at 1 instead of ``~we``), so each write-back also reads and the
       macro's output shows the word just written. The correlator's read register is used only on the second edge
       after a read, before that slot's write-back, and the next read comes a whole slot later, at least 13 cycles,
       and replaces the output before the register is used again.
   * - 94
     - Takes the reset off the first stage of ``u_cfg_rx_dsp``'s request synchronizer. The link reset ends on the
       second clk_dsp edge after its release, and the root gate resets open, so the stage loads the request toggle,
       still held at 0, at least twice before the second stage uses it.
   * - 95
     - Inverts the slot test of the aligner's read position that the write side sees (``u_aligner.rd_common_gray``),
       so between two reads the writers see the common read position one word ahead. This one can change a port:
       a full writer may then write one word more and overwrite the oldest word, which a branch reading 192 words
       behind may still need (Full and empty tests). It shows only with a full buffer and an offset near -192, which
       no bench run reaches, and no run checks the data after a full buffer.
   * - 100 (seed 1), 20 and 109 (seed 2)
     - Change the CORDIC's count logic (``u_loop.u_cordic.count``): ``start`` inverted in the idle branch, the wrap
       test at 15 held, or the increment's constant. The count is zero whenever the CORDIC is idle, since reset clears
       it and ROTATE returns to IDLE only from 15, where the four-bit increment wraps to zero. The other two differ
       only on a zero or unit vector at every slot's peak, which the front cannot produce.
   * - 101 (seed 1)
     - Lets a held result write the slip (``u_loop.slip``). The update sender reads the slip only with the load strobe,
       and a load follows only a result that is not held, which writes the slip in both designs first. A restart
       clears it in both.
   * - 8 (seed 2)
     - Inverts ``u_cfg_rx_adc.cfg_load``, which moves a front restart by one clk_adc cycle, inside the crossing's own
       uncertainty of one to three cycles.
   * - 19 (seed 2)
     - Takes the reset off ``u_cfg_tx_dsp.captured``, so a send cut by hresetn between its two edges still toggles.
       The bank was written cleanly on the first edge, so the copy loads a written snapshot, and the ports see the
       write that came just before the reset, which the specification allows for a write in that window.
   * - 24, 99 (seed 2)
     - Act in test mode only: the reset of the first stage of an OCC's scan_en synchronizer, and an OCC's dwell. The
       OCC simulation (``make occ-sim``) checks the capture pulses on the netlists.
   * - 107 (seed 2)
     - Holds the clk_adc status sender's ``primed`` at 1, which only changes whether an unchanged snapshot is pushed
       again after a reset.
   * - 110 (seed 2)
     - Holds buffer 3's ``armed`` at 1, which shows only with a full buffer at the start mark, 128 windows of a
       stalled core later, about 29 ms.
   * - 104 (seed 2)
     - Takes the reset off ``u_upd_tx.blocked``. This one changes FREQ0 to FREQ3: an update staged while the update
       link is in reset is lost instead of waiting, so the front stays on FREQ_INIT until the next update, at least
       two symbols later because the restart also restarts the correlator. The link takes the front restart that
       follows every adc_rst_n when the reload arrives, but with both clocks running it is in reset for only about
       four clk_dsp cycles. The lockstep run therefore stops clk_dsp on a result and steps it two edges after each of
       90 front restarts, which holds the link's clk_dsp end in reset until well past the staging, and then expects
       the update on FREQ0 to FREQ3. The RTL passes that check and the mutant fails it, applied by hand and in the
       seed 2 draw, which then catches 26 of 30 and 16 of 20.

Floorplan
---------

The block is one flat level in a 1.3:1 rectangle at 53% utilization, counting standard cells and macros over the core
area. The plan expected 0.79 mm2 of standard cells after scan, clock tree and repair, which gave a core of
(0.996 + 0.79) / 0.53 = 3.37 mm2, or 2.09 x 1.61 mm. The first placement already held 0.971 mm2 of cells and reached
58.4% on that outline (run 002), so release 1.0 sized the core from the measured area: 3.86 mm2, 2239.68 x 1723.68 um,
which ended at 53.67% (run 011).

Release 1.1 maps each unit for its own slack and builds a smaller clock tree, so the outline is derived again by the
same rule. We size it from the cell area after the scan swap, which is known before placement, and from the growth that
release 1.0 measured from there to the routed database:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 1.0 (run 011)
     - Release 1.1
     - Release 1.3
   * - Cells after the scan swap
     - 0.944 mm2
     - 0.877 mm2
     - 0.881 mm2, with 5,398 ties, one per load
   * - Cells at detailed placement
     - 
     - 0.906 mm2 (51.5%, run 016)
     - 0.911 mm2, with 994 shared ties (0.007 mm2) and the spare cells and their ties (0.015 mm2)
   * - Ties, repair, hold and ECO buffers
     - 7.2% of the above
     - 7.2% assumed
     - 7.05% of the placed logic without ties, as release 1.1 grew from detailed placement to the final database:
       0.063 mm2, clock tree included
   * - Clock tree
     - 0.064 mm2 (1,410 buffers, buf_16)
     - 0.020 mm2 (the tree sized for power, built on release 1.0's placement)
     - in the growth above
   * - Held for later RTL changes
     - 
     - 
     - 0.004 mm2 (about 40 registers with their logic)
   * - Memories
     - 0.996 mm2
     - 0.996 mm2
     - 0.996 mm2
   * - Core at 53%
     - 3.86 mm2
     - (0.996 + 0.877 x 1.072 + 0.020) / 0.53 = 3.69 mm2
     - (0.996 + 0.958 + 0.003) / 0.53 = 3.693 mm2, from run 024's final database (first sized at 3.725 mm2 on
       release 1.1's growth, see below)

For release 1.1 this gave 2190.60 x 1685.07 um at 1.3:1, and the core was 2190.72 x 1685.88 um, 4564 sites by 446
rows. It ended at 53.17% (run 020), so the rule's 7.2% was short, and release 1.1 grew from 0.906 mm2 at detailed
placement to 0.968 mm2 in the final database. That is 7.05% of its placed cells less their ties (about 4,500 cells,
0.033 mm2). Release 1.3 shares its ties and adds spare cells (see Spare cells), neither of which grows after
placement.

Release 1.3 was first sized on that growth, with 0.004 mm2 held for later RTL changes: (0.996 + 0.911 + 0.063 +
0.004) / 0.53 = 3.725 mm2, a core of 2201.28 x 1693.44 um. Its development run 024 ended there at 52.42%, with
0.958 mm2 of cells in the final database: it grew 5.2% from detailed placement, not 7.05%, since the shared ties
left fewer nets to repair. That is under the 52.5% floor, so the outline is derived again from run 024's final
database, with what was added after it: 0.0017 mm2 for the spare register sets and repair cells (583 spares against
505) and 0.0014 mm2 for the combiner's Han-Carlson adders. The core at 53% is (0.996 + 0.958 + 0.0017 + 0.0014) /
0.53 = 3.693 mm2, 2191.0 x 1685.4 um at 1.3:1. As whole sites and rows that is release 1.1's core again, 2190.72 x
1685.88 um, 4564 sites by 446 rows (1.299:1), where the final database is expected at 53.0%. The die adds a margin
of 10.08 um in x and 11.34 um in y for the pins: 2210.88 x 1708.56 um, exactly 3,777,421.1 um2, within the
specification's limit of 3.99 mm2, and the project's die goal is at most 3,777,500 um2. Nothing is held for later
changes on this outline, since the check's band of 0.5 point is narrower than the reserve's 0.1 point plus the
estimate's error.

The utilization check must read 53.0 +- 0.5% on the final database. The clock tree was 413 buf_2, 613 buf_4, 307
buf_8 and 4 buf_16 on release 1.0's placement. The floorplan check holds the utilization within 4 points of 53%.

The memories do not shrink with the logic. The buffer column and the correlator stack therefore keep their widths,
and the logic bands take the change: the front band and the core band share the width that is left in the
proportion of release 1.0 (279 to 310 um), and the register band and the north band share the height that is left
(332 to 150 um). Coordinates below are from the core's south-west corner.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - Front
     - west band, x below 256 um
     - tuner capture, NCO, resampler, update receiver, clk_adc root beside its pin
   * - Buffer column
     - x 256 to 1038 um, y 306 to 1548 um
     - u_eb0 and u_eb1 across channel A, u_eb2 and u_eb3 across channel B, write logic and read registers in the
       channels
   * - Core
     - x 1038 to 1322 um, and the band above the buffer column
     - clk_dsp root, mux, gate and OCC beside its pin, aligner and FFT output registers at the north edge, correlator
       datapath, loop controller
   * - Combiner
     - north-east, x above 1322 um, y above 792 um
     - readys and input registers under their pins, lanes, output registers beside the east pins
   * - Correlator memories
     - south-east corner, x from 1322 um, y below 792 um
     - u_gdl1, u_gdl0 and u_gsum
   * - Registers and test
     - south band, y below 306 um, x below 1322 um
     - AHB slave and registers, hclk root, reset synchronizers, test pins

Every macro keeps a 20 um halo, and rows are cut under macros and halos. Soft blockages keep the placer out of the
first 30 um of every channel mouth, where the pin wiring leaves.

The buffer column is 782 um wide: 685.49 um of memory, two halos of 20 um and 56.5 um for the wiring that leaves the
channels at the column's sides. From the north it stacks u_eb0 (R0, pins down), channel A, u_eb1 (MX, pins up),
u_eb2 (R0, back to back with u_eb1 across their two halos), channel B and u_eb3 (MX). The channels are 107 um wide
between macro edges, halos included, which leaves 67 um, or 16 to 17 rows, for cells, as in release 1.0. The stack is then
4 x 219.77 + 2 x 107 + 40 + 2 x 20 = 1173 um high, and the column is 1242 um high, so u_eb0 sits against the column's
north edge and 69 um are left under u_eb3. Each channel holds both buffers' pins, so a pair's write logic and read
registers share one channel. The write data and read data pins alternate bit by bit along the whole pin edge, with
both ports' address and clock pins in the middle, so every interface cell is placed at its own pins and the channel
is not split by port. A cut across a channel then carries about 190 data nets, against 254 Metal3 tracks.

The correlator memories stand flush with the south edge, 60 um off the east edge so that their channel opens at
both ends: u_gdl1 (MX, pins up) at the bottom, u_gdl0 (R0, pins down) above it across one channel, and u_gsum (MX,
pins up) above u_gdl0, its pins toward the correlator. Each slot the delay lines are read, merged with the new codes
and written back, so their read registers, the merge logic and the write registers (about 800 cells) must all sit in
that channel. It is therefore 140 um wide. The stack reaches 191.34 + 140 + 191.34 + 40 + 118.78 = 681.5 um, plus the
halo and a pin channel of 90 um above u_gsum, up to y = 792 um. u_gdl1 stands on the core's south edge, so its
south halo lies outside the core. The stack is 784.48 + 20 + 60 = 864.5 um wide, and the region east of
x = 1322.02 um gives 868.7 um.

The interface registers of the buffer pairs are fenced into channels A and B. The correlator channel has no fence,
because fencing only its registers pushed the merge logic out and sent every bit through the channel mouths twice
(run 004).

.. list-table:: Pins
   :header-rows: 1

   * - Side
     - Interfaces
     - Range along the die edge (um)
     - Pins
   * - West, from the south
     - tuners 2 and 3 toward the lower buffer pair; clk_adc and adc_rst_n; tun_strobe and tuners 0 and 1 toward the
       upper pair
     - 345.3 to 921.6; 932.4 to 963.6; 973.5 to 1549.7
     - 83
   * - North, from the west
     - FFT over the aligner; clk_dsp and dsp_rst_n; combiner inputs over the lanes
     - 282.8 to 1289.4; 1300.2 to 1352.0; 1362.8 to 2190.5
     - 311
   * - East, from the south
     - combiner outputs beside the output registers
     - 827.6 to 1685.7
     - 51
   * - South, from the west
     - AHB-Lite; hclk and hresetn; test_clk and the test pins under the register band
     - 20.6 to 838.4; 849.2 to 891.2; 901.2 to 1326.5
     - 127

The ranges are set as fractions of each edge, so they keep release 1.0's proportions. The test pins end 6 um short
of the register band's east edge, clear of u_gdl1's halo. The AHB-Lite pins are those of the interface specification
(a 12-bit address, no burst, protection or lock signals).
Pins on the north and south edges are on Metal2, those on the west and east edges on Metal3. The combiner inputs are
the densest group, 204 pins over 0.83 mm of the north edge, about 4.1 um apart.

Clock tree
~~~~~~~~~~

Insertion delay is at most 2.7 ns and skew at most 0.6 ns per domain. Each root sits beside its pin, so clk_dsp enters
at the north edge between the FFT and combiner pins, and its mux, gate and OCC stand there too. A root in the south band
would add about 1.3 mm of trunk, or 0.4 to 0.6 ns. The farthest clk_dsp sinks are the correlator memories in the
south-east corner, about 2.1 mm of wire from the root, which at the same rate is 0.7 to 1.0 ns of wire before the
root cells and the leaf buffers. The farthest register of the domain is the read register at the east end of
u_gdl1's pin edge, 0.84 + 1.50 = 2.34 mm from the root, or 0.72 to 1.08 ns of wire. Release 1.0 met the limit with
2.546 ns on its larger outline (run 011), and each run's clock-tree check measures it again. The stack cannot move
west, since only 4 um are left before the register band. The tree builder balances the memory clock pins to the
early end of the tree, which shortens rather than lengthens the longest branch, and the ECO then moves them later
(below).

The tree is built for power. The tree builder clusters at most 8 registers on a leaf (the Liberty fanout limit) and
puts a buffer every 300 um on the trunks. The tree stage then takes out every buffer that drives only one other
buffer, since its driver can take the wire, and every chain of buf_16 that the builder adds to balance the memories
and the registers ahead of the root gates. Each leaf becomes the smallest of buf_2, buf_4, buf_8 and buf_16 that keeps
the slew at its registers within 0.12 ns at the slow corner on placement estimates, which leaves room for the wires
that routing adds under the 150 ps limit at the typical corner. A trunk buffer becomes buf_8 unless buf_16 reaches its
loads more than 0.03 ns sooner. buf_8 trunks make the deepest branches late, so a buffer most of whose registers
arrive more than 0.15 ns after their domain's mean is then made one size larger, for up to three rounds. Registers
that the tree builder hangs on a trunk buffer, its own net-repair buffers included, move to the nearest leaf net
of their tree. In release 1.0 every clock buffer was a buf_16, and they drew 29.6 of the 70.2 mW of
workload power (run 012). Without their chains the memory clock pins lead their domain's latest register by 1.06 to
1.15 ns after routing (run 031), more than the skew limit allows.

The tree stage balances on placement estimates, and those miss each branch's extracted arrival by -0.13 to +0.21 ns
(run 018 on clk_dsp: 0.389 ns of register skew estimated at the tree, 0.577 ns extracted after routing). The skew aim
of 0.5 ns per domain is therefore met on the routed database, in the first step of each ECO round, on the sign-off
extraction and in the functional mode. In a domain whose registers spread over more than 0.5 ns, every clock buffer
most of whose registers arrive more than 0.2 ns after the domain's mean becomes one size larger, and a register that
arrives more than 0.2 ns before the mean gets a buf_2 in front of its clock pin, or in front of its leaf buffer where
the whole leaf is that early. Those early registers are mostly single registers that the tree builder hangs on a
trunk buffer, which miss a leaf level. The nets of every changed clock cell are routed again, and the ECO's hold and
setup repairs follow on the new arrivals. In run 020 the first round took clk_dsp from 0.571 to 0.451 ns (32 buffers one size
larger, 13 buf_2 in front of early registers) and left clk_adc, at 0.480 ns, alone.

The skew limit holds over every sink, the memory clock pins included. In the same step, a memory clock pin that leads
its domain's latest register by more than 0.48 ns gets one delay cell in front of it, the longest of dlygate4sd3,
dlygate4sd2, dlygate4sd1 and buf_2 that keeps it at or before that point on placement estimates. In run 033 one
dlygate4sd3 moved each of the eleven pins by 0.58 to 0.76 ns, against 0.39 to 0.57 ns estimated, and left them 0.31 to
0.57 ns ahead of the latest register. The estimate fell 0.18 to 0.31 ns short on nine of the pins, and held within
0.02 ns only on the A_CLK pins of ``u_eb0`` and ``u_eb1``, so a lead near the limit is read again on the next round's
extraction. The memory inputs' hold at the fast corner then
failed by up to 0.144 ns, and the second round's hold repair took it up.

The registers ahead of each root gate (OCC, idle enable, wake-up and reset synchronizers, 22 on clk_adc and 27 on
clk_dsp) are clocked from the port net and the mux output, ahead of the gate. They stand with the mux and the gate in
a 70 x 70 um box against the core edge, centred on the clock pin (the ``*_root`` regions of the placed database):
clk_adc's at the west edge around y = 921 um, clk_dsp's at the north edge under its pin, at the east end of the core
band. hclk has
no gate, and its mux stands beside its pin on the south edge. These registers must arrive 0.1 ns ahead of the gated
registers' mean, so they get delay cells (dlygate4sd3, dlygate4sd2, dlygate4sd1 and buf_2, longest first) in place
of a buf_16 chain. The clk_dsp box reaches a few um into the combiner
region, which starts at x = 1322 um, and lies under the east end of the FFT pin range, where no FFT pin stands. The
clk_adc box lies beside the top 24 um of the tuner 2 and 3 range. Both boxes therefore leave those pins' wiring free.
The spare stage reads the boxes from the database.

The insertion and skew limits apply to the three functional clocks. In shift all three trees run from test_clk,
which enters on the south edge about 1.7 mm from the clk_dsp and clk_adc roots. Each scan chain stays within one
domain, and the trees' means are aligned to each other at the tree stage, so the shift mode's setup and hold at both
corners cover the remaining skew between the domains.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that the next functional change after tape-out can be made in the metal layers
alone. They are sized on the one change that the block has seen, release 1.2's branch enable: 70 cells, 16 of them
scan registers, each with an enable. Every region of the floorplan holds enough free spares to build a change of that
size inside it and to repair its timing, and every register of the design lies within 150 um of one cluster that
holds a free spare register and a free mux2_1, counted as Manhattan distance between cell centres, as the wires run.

Each region gets the change's cells, mapped onto eight spare types, and a delay cell:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells of release 1.2's change
     - Spare cell
     - Per region
   * - Registers
     - 16 sdfrbpq_1
     - sdfrbpq_1
     - 16, or one per cluster where a region has more than 16 clusters
   * - Multiplexers
     - 16 mux2_1
     - mux2_1
     - 16, or one per cluster as for the registers
   * - AND and OR gates
     - 4 and2_1, 6 or2_1, 4 a21o_1
     - a21o_1
     - 14, and more where a region has more than 18 clusters (below)
   * - Inverters
     - 8 inv_1
     - inv_1
     - 8
   * - Buffers
     - 6 copies of select-tree buffers, 1 buf_1
     - buf_4
     - 9, two of them for repair
   * - Gates with an inverted input
     - 4 nor2b_2
     - nor2b_2
     - 4, and more where a region has more than 18 clusters
   * - Decoders
     - 2 nor4_1, 1 nor3_1
     - nor4_1
     - 3
   * - Decoders
     - 2 and4_1
     - and4_1
     - 2
   * - Hold repair
     - none
     - dlygate4sd3_1
     - 1

An a21o_1 ((A1 AND A2) OR B1) is an AND2 with B1 left tied low and an OR2 with A1 and A2 on the same net, and a
nor4_1 is a NOR3 with one input left tied low. A buf_4 drives a copied repair buffer's eight loads.

A metal-only change cannot add a cell, so the repair of its own timing must come from spares as well. Release 1.2's
change needed no repair round (run 021), but its cells were placed at will, and a spare can stand 150 um from the
logic that it joins. Two buf_4 per region cover the two repairs that buffers make: splitting a new net that passes
the fanout, slew or capacitance limit (release 1.2's first attempt had seven such nets) and driving a long new wire
that misses setup. The scan rule below puts a used register after a register on its own clock leaf, so the new scan
hop sees that leaf's skew and no more, and its hold rests on the register's clock-to-output, 0.12 to 0.20 ns at the
fast corner. One dlygate4sd3_1 per region covers a hop that still misses hold. A region therefore holds 73 spares.

The spares stand in clusters, which the spare stage (``flow/spares.tcl``) places right after global placement.
Candidate sites lie on a 30 um grid, on rows and clear of the halos, the channel mouths and the clock roots' boxes.
Outside the channels a site also lies 30 um inside its region, so that its cluster neither leaves the region nor
enters a fence. Region by region, the stage takes the site that reaches the most registers of the region not yet
reached within 125 um, until every register is reached. The 25 um left to the 150 um limit cover the cluster's own
size and the moves of repair and legalization. With 15 um, one register of a development build ended 150.0 um from
its nearest free mux2_1 after detailed placement, with its register and multiplexer in two different clusters.
The registers of a clock root's box (the reset, wake-up and OCC synchronizers) all stand at the box's centre until
the legalizer spreads them over the 70 um box, so each of them counts at the four corners of its box. Counted at
the centre, one of them moved 25.8 um in detailed placement and ended 150.5 um from the nearest free spare register
in release run 025, which stopped that run's spare check. Each cluster then gets a register set: a spare register, a mux2_1 and
one gate (an a21o_1 or a nor2b_2, whichever has more left), so that a used register's enable logic stands in its own
cluster. Where a region has more clusters than the mix holds, those counts are raised to one per cluster. The rest of
the region's share is dealt out over its clusters, the busiest first. A cluster's cells stand in a block at half
density around its site, with the register set in the block's middle row, and the detailed placer spreads them among
the cells already there. The spares in channels A and B join the channel's fence. Rows of the buffer column outside
the channels count with the band on the nearest side of the column.

Clusters from the spare stage's log (``3_1_place_spares``) and free spares from ``make spares`` on the hand-off
database, both of run 028, a clean-checkout ``make signoff`` of commit 4a7ee99 (the spare stage's inputs are the same
in every later commit):

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Spare cells
     - Spare registers and multiplexers
   * - Front
     - 14
     - 73
     - 16
   * - Channel A
     - 6
     - 73
     - 16
   * - Channel B
     - 5
     - 73
     - 16
   * - Core
     - 31
     - 116
     - 31
   * - Combiner
     - 20
     - 83
     - 20
   * - Correlator
     - 13
     - 73
     - 16
   * - Registers and test
     - 26
     - 101
     - 26
   * - Block
     - 115
     - 592
     - 156

The 592 spares take 15,170 um2, 1.57% of the 963,612 um2 of standard cells of run 028's hand-off database, and the
block has 1,268 tie cells, at most 8 loads to a tie and the farthest load 64.1 um from its tie. The farthest register
lies 146.2 um from a free spare register and 134.2 um from a free mux2_1, and 146.2 um from a cluster with both
(``u_rst_update_read/stage2``, a root-box register counted at its box's corners).

In the base layout every spare input is tied low, at most 8 to a tie of the cluster, and every output is open. A
spare register therefore sits in reset with its clock, data, scan data and scan enable low, and it is on no clock
tree and no scan chain (the stitching skips ``spare_*``). Every spare but the registers is dont_touch, so that repair
neither removes nor resizes it. A dont_touch register would stop the tree builder (ODB-0370), and a register with
its clock tied has no timing path for repair to work on. The constraint check lists the spare registers' clock pins
as unclocked, and the spare stage accepts exactly those pins.

Spare registers get no clock because a clocked register draws power at every edge whatever its data does. At
release 1.1's workload the 6,700 registers drew 26.31 mW, about 3.9 uW each, so 128 clocked spares would cost
about 0.5 mW, and more in their 16 or more extra leaf buffers. Every one of them would also load a leaf and move its
arrival.

Changes after tape-out
^^^^^^^^^^^^^^^^^^^^^^

A change made in metal alone follows these rules:

- Only the signal wiring changes: Metal1 to Metal5 and Via1 to Via4 of signal nets. The cells, their places and
  their own shapes, the power grid (Metal1 rails, Metal5 and TopMetal1 straps and their vias) and TopMetal2 stay.
- New logic and every repair of the change's timing are built from ``spare_*`` cells only, nearest first, in the
  region of the logic that they join. No cell is added, removed, resized or moved, and an existing cell may only have
  a pin moved from one net to another. The flow's ECO rounds insert cells, so they never run on such a change.
- A spare input is freed by cutting its branch of the tie net back to the tie and wiring the pin to its new net.
  The tie keeps its other loads, and a tie left without a load stays where it is, its output open. A used spare
  keeps its dont_touch.
- A used register's clock pin joins the leaf net of its domain's tree behind the root gate
  (``clknet_leaf_*_adc_clk_regs``, ``clknet_leaf_*_dsp_clk_regs`` or ``clknet_leaf_*_hclk_root``) whose buffer is
  nearest among those that drive fewer than 8 sinks, counted again after each new register. That buffer must lie
  within 80 um of the register. Release 1.2's farthest new register, 60 um from its leaf buffer, read 102.1 ps of
  clock-pin slew, and leaf buffers cannot be resized in metal. Where no leaf qualifies, the next cluster's spare
  register is used. The nets ahead of the root gates are never used.
- Its reset pin leaves the tie, since a register tied low there would stay in reset, and the reset net is chosen by
  function. A register that extends a sender's held bank, a toggle or a synchronizer of a crossing takes that
  crossing's link reset on its own side (for example ``hclk_dsp_link_rst_n`` for a bit added to
  ``u_cfg_tx_dsp.bank``), so that it keeps its value through a reset of one domain alone like the rest of the bank. A
  register that extends a receiver's copy takes the reset of that copy, which is the domain's own reset for
  ``u_cfg_rx_dsp.cfg_bank``. Every other register takes the reset net of the registers that it extends. The change
  script's log names the reset net of each used register.
- A register that resets to 1, as all 16 of release 1.2 did, is built with inverted storage: a spare inv_1 on its D
  and another on its Q, so that the stored 0 of the reset reads as 1.
- A used register joins the scan chain of its domain right after a register on the same clock leaf: its scan data
  takes that register's output, and the register (or ``scan_out``) that followed takes the new register's output.
  Its scan enable joins the nearest scan-enable net with a free load. The chain file is written again, and the scan
  flush runs on it.
- The change is checked on the extraction of the changed layout, with each used register clocked at its leaf's
  arrival: setup and hold in every mode, hold at the fast corner, clock-pin slew within 150 ps and register skew per
  domain. A miss is repaired from the region's spare buffers and delay cell. A change that cannot be repaired that
  way cannot be made in metal alone.

Tie cells
^^^^^^^^^

The floorplan gives every constant load a tie of its own, so that the global placer puts each tie beside its load.
The spare stage then lets loads of one kind share ties. A kind is tie low or tie high, and for memory pins the
memory, so that no tie net crosses a channel to the facing memory. Loads are gathered in fixed 40 um squares of the
core, at most 8 to a tie (the fanout limit), and the tie nearest their centre stays. Two loads on either side of a
square's edge never share, however close they are. For logic loads the tie moves to the centre, so that every load
lies within 40 um of its tie in x and in y. The global placer had left the ties of fenced registers where the
registers stood before the fences drew them in, up to 1.1 mm away. Memory pins keep their ties where the fences
put them, in the channel at the pins, and a tie that a fence holds is kept before the tie of a memory clock pin. The
fences leave clock pins out, so the legalizer pushed such a tie, with the fenced pins that it had taken over, out of
the channel to its mouth, up to 368 um from its pins. Where a group's own ties were all kept for other groups, which
happens to a tie that synthesis left on two loads, the group gets a new tie at its centre.

.. list-table:: Tie cells of the rolled-in netlist by load
   :header-rows: 1

   * - Loads
     - Pins
     - Ties at the floorplan
     - Ties, shared (spare stage)
   * - Memory BIST inputs, tied low
     - 1,049
     - 1,049
     - 203
   * - Memory masks, and the data and enables of unused ports
     - 584
     - 584
     - 118
   * - Memory delay inputs (A_DLY, B_DLY), tied high
     - 11
     - 11
     - 10
   * - Resets of registers that have none (RESET_B, tied high)
     - 128
     - 128
     - 67
   * - Register data constants
     - 27
     - 27
     - 17
   * - Logic constants, mostly in the combiner's carry-save trees
     - 3,610
     - 3,582
     - 580
   * - Output ports (16 ``scan_out`` until stitching, ``hresp``)
     - 17
     - 17
     - 1
   * - Total
     - 5,426
     - 5,398
     - 996

The floorplan's split leaves 28 ties that synthesis made in one module for pins in two (for example ``u_regs`` for
both configuration senders) on two logic pins each, so the logic row has 28 fewer ties than pins. Two more ties at
the floorplan drive no load and are not counted, and the spare stage removes them. A tie that serves two kinds of
memory pin counts with the kind of most of its loads. One tie per load remains only at ``hresp``, which is tied low
(the slave never answers with an error) and keeps its tie beside its pin, so that the port's net is not run into the
logic. The delay inputs follow the square rule like the other memory pins. A two-port memory's A_DLY and B_DLY lie
71.2 um apart on its pin edge, so they never share a square, and only one of the 11 shares a tie with other
tie-high pins of its memory. The shared ties save about 32,000 um2 against one per load, and the spare cells' inputs
hold 249 more. The farthest load lay 80.5 um from its tie at detailed placement. The figures are from the build
measured above.

Release 1.2's 4,509 ties cannot be counted by class here, since its database is not rebuilt. Its method was the same,
one tie per load from the floorplan on, and its memory wrappers and ports are those of the rolled-in netlist. So 1,644
of its ties served memory pins and 17 served ports before stitching (1 after), which leaves 2,848 to 2,864 for
register resets, register data and logic, against 3,737 here. The difference lies in the logic rows, which follow each synthesis.

Power grid
~~~~~~~~~~

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, and the block's supply pins are on
TopMetal1. TopMetal1 straps are 4.0 um wide at a pitch of 75.44 um. Metal5 straps are 2.2 um wide and repeat every
30.24 um for each net, so every SRAM supply pin on Metal4 (VDD!, VDDARRAY! and VSS!) is crossed by straps of its net:
the shortest, u_gsum's VDDARRAY! band of 73.3 um, is crossed at least twice. Signals route on Metal1 to Metal5 only.
The block is flat, so it holds the whole limit of 3% static IR drop on each rail. Release 1.0 read 0.097% on VDD and
0.079% on VSS with this grid (run 011).
