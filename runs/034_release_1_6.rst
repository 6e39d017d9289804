Run 034: release run of release 1.6, the correlator's margin at L - 1
=====================================================================

Release 1.5 slipped a clean, correctly timed window and slipped it back. Wherever the resampler interpolates (DVB-T
always, ISDB-T once the drift loop has moved a step), the guard sample and its copy lie at different fractions of a
tuner sample, and the samples next to a symbol boundary are partly interpolated from the neighbouring symbol. A product
or two at the ends of the correlation window then turn, and a slot next to L - 1 can beat the true peak by a unit or
two of each branch metric. The search kept L - 1 only among exactly equal metrics, so the loop slipped on such a
result, held the next one and slipped back. The same cause moved each branch's own peak. A branch that the offsets'
threshold of two left a sample off the common window read raw_b = +-1 on every result, and the drift loop, which took
e_t + raw_b as its fine error, walked that branch's step until its window slipped.

Fix
---

The search is release 1.5's. The correlator also keeps the metrics and sums of the slot at L - 1 and hands that slot
on instead of the peak while its metric lies within a margin of the peak: two units of a branch metric and eight of
the summed metric (commit 2648d4f). The drift loop reads the branch offset only from the offsets' threshold on, as
the offsets do, so a one-sample branch reading is a tie to both.

Two other rules were tried in the reference model and the first of them on the bench before this one. A search that
keeps the slot nearest L - 1 among all slots within a margin of the running maximum (one unit per branch, four for the
sum) still slipped a correctly timed window in one of 24 runs of the same-signal sweep below, and on the bench it
failed the workload and fade runs. Its margin biased the branch peaks of a correction by a slot or two against the
sum's, so every correction also moved an offset, the workload run never showed a slip alone, and the fade run ended
on a held result that read -727. With eight units for the sum and one per branch the same-signal runs held, but the
mismatched margins moved offsets on corrections again. Handing on L - 1 leaves every correction to the peak as
before, so it carries no bias.

Model sweep
-----------

``python3 model/near_tie_sweep.py 3`` (about five minutes) runs the model's loops with release 1.5's rule and with the
present one on clean 64-carrier signals whose guard is an exact copy, with correct timing once acquired, over 20
symbols: the same signal on all four branches in DVB-T 2K with the window 0.25 to 0.75 samples after the guard (24
runs); branches -12 to +12 whole samples apart with the offsets on, ISDB-T and DVB-T, either 2K guard (60 runs); the
same at 20 dB SNR with fractional delays in DVB-T (40 runs); and a tuner clock 40 ppm off over 60 symbols. A slip at
correct timing is one made while the window's error, from the slips and branch 0's offset, was zero.

.. list-table::
   :header-rows: 1

   * - Runs
     - Slips at correct timing, release 1.5 / 1.6
     - Offset moves after result 6
     - Runs whose step walked past 256
     - Runs ending a sample or more off
   * - Same signal, DVB-T (24)
     - 7 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 3
   * - Whole-sample delays (60)
     - 47 / 0
     - 10 / 5
     - 15 / 0
     - 11 / 22
   * - 20 dB, fractional delays (40)
     - 55 / 0
     - 65 / 32
     - 15 / 0
     - 17 / 10

The sweep also counts corrections that went past correct timing: release 1.5 made 1, 2 and 7 in the three groups,
release 1.6 none, 1 and none. With the offsets on, the window's error is judged by branch 0's offset, which only
stands in for the common window. The runs that end off are the dead band of the margin. Of the 1.6 runs, 28 ended one sample early (the window's first
sample inside the guard), 6 one sample late and 1 five samples early. With the tuner clock 40 ppm off, release 1.6
slipped twice in 60 symbols in each of the four runs and its step adjustment reached -64, 64, -128 and 128 (release 1.5:
4 to 12 slips, -448 to 320). About 1200 (DVB-T) and 1340 (ISDB-T) would match 40 ppm, so the drift loop follows in
the right direction but more slowly than in release 1.5, since it acts only on results outside the dead band.

Bench
-----

The two new cases are the issue's inputs with a seed that release 1.5 fails: DVB-T 2K guard 1/16, the same signal on
all ports and the window 0.47 samples after the guard (CTRL 0x0091), and ISDB-T 2K guard 1/32 with branches at 0, 4,
-6 and -3 samples and the offsets on (CTRL 0x0283). Every result from the third (DVB-T) or fourth (ISDB-T) must read
TIMING 0, PEAK_POS L - 1 and LOCKED, with the offsets unchanged. Release 1.5's RTL with this bench::

    ERROR 7798360000 tb: case check 36: register 030 [0 +: 16] is -1, expected 0 (tolerance 0)
    case dvbt_2k_g16_near_ties: 68 checks, 0 FFT beats compared, 65763 tuner lines
    ERROR 8491632000 tb: case check 18: register 030 [0 +: 16] is 1, expected 0 (tolerance 0)
    case isdbt_2k_g32_aligned: 62 checks, 0 FFT beats compared, 71808 tuner lines

The new RTL passed the bench 18 of 18, and the function checks read::

    PASS  bench        18 of 18 items passed, 2396 s
    PASS  coverage     3 of 3 items passed, 2402 s
    PASS  mutants      2 of 2 items passed, 3121 s

with 28 of 30 and 16 of 20 mutants caught (release 1.5: 29 of 30). The new survivor 4 sets bit 0 of the position
kept at L - 1, which is odd in every mode. Survivor 95 is new to the draw and can change a port, but only with a full
buffer, which no bench run reaches (specification, Verification).

Layout and sign-off
-------------------

A fresh clone of commit 2648d4f ran ``make gds views THREADS=10`` from 17:53 UTC, with an empty home directory. The
clone then took commit 9867379 (bench cases, model and documents, none of them a stage input, so no stage ran again)
and ran ``make signoff THREADS=10`` from 19:56 to 21:00 UTC. The run is therefore not one command to its end. The
locked limits were copied into the clone's ``signoff/`` but not beside it, so the sign-off command found no lock to
compare. ``signoff run --only lock`` on the same checkout, with the lock beside it, passed 2 of 2 afterwards.

Global routing read clk_dsp at -0.065 ns and the path delay group at -0.094 ns after its repair, with no overflow, and
``6_final`` read +0.769 and +0.820 ns. The ECO put one delay cell in front of each of the eleven memory clock pins,
as in run 033::

    eco check 7_eco_1: setup 0.360 ns, hold -0.195 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    eco check 7_eco_2: setup 0.381 ns, hold 0.010 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    ECO ROUND CLEAN

The sign-off command read::

    PASS  bench        18 of 18 items passed, 1744 s
    PASS  slack        93 of 93 items passed, 1929 s
    PASS  gatesim      24 of 24 items passed, 3832 s
    PASS  mutants      2 of 2 items passed, 3860 s
    SIGNOFF PASS hunza_div: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with the record renewed (``runs/signoff.csv``): setup +0.403 ns (``u_eb3/u_ram/u_macro/B_DOUT[8]`` to
``u_eb3/rd_word[8]``, func and cap_dsp, slow), hold +0.023 ns (fast), workload power 53.19 mW, IR drop 0.062% (0.742 mV
on VDD), 51,707 synthesized cells against 50,202 and 994,329 um2 of standard cells against 962,610.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 033 (release 1.5)
     - Run 034 (release 1.6)
   * - Setup / hold slack
     - +0.270 / +0.042 ns
     - +0.403 / +0.023 ns
   * - Skew over every sink, clk_adc / clk_dsp / hclk
     - 0.569 / 0.482 / 0.102 ns
     - 0.481 / 0.454 / 0.111 ns
   * - Insertion delay
     - 2.305 / 2.228 / 2.054 ns
     - 2.161 / 2.218 / 2.041 ns
   * - Utilization
     - 53.03%
     - 53.89%
   * - Idle power ratio
     - 6.76%
     - 6.59%

The own scripts passed 7 of 9, and the view check read ``VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3
corners``. Two failed::

    utilization 53.89% (target 53.0% +/- 0.5 points) FAIL
    beyond reach: u_capture/hold_i\[32\]$_DFFE_PN0P_ 153.9
    SPARES FAIL: 1 faults (build/hunza_div/7_eco.odb)

The standard-cell area grew by 3.3% (31,719 um2) on release 1.3's outline. The 186 registers that hold the metrics
and sums at L - 1, with their multiplexers, are part of that growth, which was not broken down further. Both misses stand in ``signoff/pending``. The outline must be derived again from this run's
final database by the specification's rule, which needs a new layout, and ``make release`` was not run.

Layout: ``runs/034_final.png`` (``make images``, the spare clusters circled).
