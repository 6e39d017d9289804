Run 035: release run of release 1.7, peak positions handed on in slots
=====================================================================

Release 1.6 handed on the slot at L - 1 while its metric lay within two units (branch) or eight (sum) of the kept
peak, at any distance from it, and otherwise the peak itself. A slot three or four from the true peak can lie within
that margin, since sign quantization does not make a clean metric fall by a unit a slot, so windows that far off
read e_t = 0 with LOCKED set; and where a neighbour beat the true peak by more than the margin, the window went to
that neighbour, a slot past the true peak.

Fix
---

Commit 25a3c1d: the correlator hands on, for each branch and for the sum, L - 1 for a kept peak on L - 1 or next to
it, L - 1 for a peak two slots after L - 1 while the metric at L - 1 lies within the old margin, and otherwise the
peak's position moved one slot toward L - 1. The metrics and sums handed on are the kept peak's own, so only the
metrics at L - 1 are kept aside (68 registers instead of 186). The spare clusters are placed with a margin of 35 um
against the moves of repair (was 25 um). Commit c07e17e: the acquisition cases check the first result too.

Bench
-----

Two new cases start a clean signal with the window several hundred samples off: ``dvbt_2k_g32_acquire`` (seed 9598,
in the ``mode_change`` run) and ``isdbt_2k_g32_acquire`` (seed 9719, in the ``clean_8k`` run). Their generator asserts
on the model that no correction passes correct timing and no window three or more samples off reads zero; the bench
checks every used result's TIMING. In local Verilator builds, this RTL passed all twelve runs; release 1.6's RTL
failed both cases::

    ERROR 10127483000 tb: case check 0: register 030 [0 +: 16] is 646, expected 645 (tolerance 0)
    ERROR 12197151000 tb: case check 2: register 030 [0 +: 16] is 0, expected 2 (tolerance 0)

In the DVB-T case release 1.6 differs only at the first result; its later correction past correct timing reads the
same e_t as this RTL, from a window one sample further on, which the registers do not show. The ISDB-T case catches
the zero reading three samples off directly.

Model sweep
-----------

``python3 model/near_tie_sweep.py 4`` (about 7 minutes) compares release 1.6's hand-off with this one. The counts from
the slip bookkeeping leave out the drift loop's phase and are a rough guide; for one signal on all branches the sweep
also counts from the summed metric itself (a window whose sum reaches 4 Ng marks the true peak). Acquisition group,
240 runs starting up to 300 samples off, release 1.6 / 1.7:

- exact peak known in 2840 / 2689 windows: corrections past it 0 / 0, zero readings three or more off 1 / 0, slips
  with L - 1 on it 0 / 0;
- last window with an exact peak: late (all true-peak slots before L - 1) in 7 / 27 runs, early in 31 / 148 runs;
- slip bookkeeping: corrections past correct timing 2 / 4, zero readings three or more off 0 / 2, runs ending a
  sample or more late 8 / 36.

Other groups (slip bookkeeping, 1.6 / 1.7): same signal DVB-T (24 runs) no slip at correct timing either way, 3 / 22
ending off; whole-sample delays (60) slips at correct timing 0 / 1, overshoots 1 / 2, zero readings 2 / 2; 20 dB
fractional delays (40) slips at correct timing 0 / 2, overshoots 0 / 5, zero readings 5 / 11, offset moves after
result 6 32 / 54. Tuner clock 40 ppm off, 60 symbols: final step adjustments 64, -64, 128, -128 / 0, -320, 448, -192.

So on the exact-peak measure the mend removes the zero readings and makes no correction past the true peak, at the
price of a wider dead band: far more runs end a sample early, and 27 against 7 end a sample late.

Layout and sign-off
-------------------

A fresh clone of commit 25a3c1d ran ``make gds images views THREADS=10`` from 19:41 UTC with an empty home directory
and the locked limits beside it; the clone then took commit c07e17e (cases, model, documents, no stage input) and ran
``make signoff THREADS=10`` from 21:41 UTC. Global routing had no overflow, with clk_dsp at -0.143 ns after its repair;
``6_final`` read +0.246 ns (clk_dsp) and a hold miss of -0.036 ns on test_clk (fast). The ECO took three rounds::

    eco check 7_eco_1: setup 0.096 ns, hold -0.117 ns, 0 slew and 1 capacitance pins inside a 5% margin, 0 fanout violations
    eco check 7_eco_2: setup 0.154 ns, hold -0.052 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    eco check 7_eco_3: setup 0.092 ns, hold 0.051 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    ECO ROUND CLEAN

The sign-off command read ``SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`` (bench 18 of 18, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2 with survivors 27, 94, 95, 100 and 101),
with the record renewed: setup +0.112 ns, hold +0.064 ns, workload power 52.56 mW, 51,785 synthesized cells,
989,218 um2 of standard cells, die 3,777,421 um2.

The own scripts passed 8 of 9. Clock tree: insertion 2.236 / 2.219 / 2.053 ns, skew over every sink 0.482 / 0.437 /
0.228 ns (clk_adc / clk_dsp / hclk). Spares pass (worst register-and-multiplexer reach 129.8 um, 1.70% of the cell
area). Idle power 6.85%. Utilization failed::

    utilization 53.75% (target 53.0% +/- 0.5 points) FAIL

Release 1.7 is therefore not signed off by the project's own scripts, and ``make release`` was not run. The outline
derived from this run (cells 0.989 mm2 and memories 0.996 mm2 over 0.53: 2206.08 x 1697.22 um, 4596 sites by 449
rows, die 3,828,910 um2) was checked through ``make place_spares``, the early sign-off and ``make check`` on a clone,
which passed after u_eb0's corner was rounded down to the manufacturing grid (5 nm) in the floorplan script; neither change is in the tree, and the outline has not been laid out.

Layout: ``runs/035_final.png`` (``make images``, the spare clusters circled).
