Run 029: release run of release 1.3 (the release)
=================================================

``make signoff THREADS=12`` in a fresh clone of commit 46a0262 (tag ``v1.3``), with the locked limits beside it
and an empty home directory, started at 08:44 UTC and ended at 10:35 with exit status 0, run to its end without a
resume; ``make release`` followed on the same build. Commit 46a0262 differs from run 028's 4a7ee99 only in the ECO's
setup margin (0.3 to 0.55 ns, run 028's record says why), and the stages up to ``6_final`` gave the same
``6_final.def`` as runs 027 and 028.

ECO
---

Round 1 resized 12 cells and added one buffer in its setup repair, and was clean in round 2::

    eco: fanout27207 (sg13g2_buf_1) drives only 6 diodes on net27190, removed with them
    eco: 6 diodes renumbered into the freed names, ANTENNA_1 to ANTENNA_366 in use
    eco check 7_eco_1: setup 0.558 ns, hold -0.007 ns, 0 slew and 0 capacitance pins inside a 5% margin, 1 fanout violations
    eco: u_corr/net24088 at a fanout of 12, 6 loads moved behind a buffer
    eco check 7_eco_2: setup 0.558 ns, hold 0.030 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    eco: round 2 is clean

The parasitics group passed on both round extractions. A development build from the same ``6_final`` at four
threads gave the same two round checks.

Sign-off
--------

::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        93 of 93 items passed
    SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``--record`` renewing ``runs/signoff.csv``. The own scripts passed 9 of 9 (``failed scripts: none``) and the view
check read ``VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners``. ``make release`` then read
``SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the record compared.

Figures (sign-off run unless named):

- Functional setup +0.693 ns (func and cap_dsp, slow corner, ``u_corr/delay_address[8]`` to
  ``u_corr/delay_address[2]``), against release 1.2's +0.523 ns and release 1.1's +0.803 ns. The worst path of run
  028, ``u_corr/delay_index[0]`` to ``u_corr/product_code[5]`` at +0.472 ns, is no longer the worst.
- Hold +0.070 ns (func and shift, fast corner, ``u_clk_adc/g_gate.u_sync_wake``).
- Workload power 52.15 mW; IR drop 0.064% (VSS, 0.766 mV) and 0.040% (VDD); clock-pin slew 94.5 ps at most.
- Insertion 2.326 / 2.248 / 2.055 ns and register skew 0.375 / 0.398 / 0.216 ns (clk_adc / clk_dsp / hclk, own
  clock-tree script on the sign-off extraction of ``7_eco``).
- Register skew after the tree 0.383 / 0.333 / 0.204 ns (placement estimates, ``4_2_cts_repair``), after detailed
  routing 0.532 / 0.548 / 0.217 ns (extraction of ``6_final``, first step of ECO round 1), and after the ECO's trim
  0.375 / 0.398 / 0.216 ns. The trim took 5 and 17 buffers one size larger and put 3 and 8 cells in front of early
  registers (clk_adc, clk_dsp).
- Routing 0 violations, 0 opens; DRC 862 rules clean; LVS 190,694 instances, 59,066 nets and 574 ports compared;
  antennas 0.
- Utilization 53.06% and die aspect 1.294:1 (own script, ``7_eco``); die 3.7774 mm2; 963,579 um2 of standard
  cells.
- Spares: 592 cells in 115 clusters, 15,170 um2 or 1.57% of the standard-cell area, none in use; the farthest
  register 146.2 um from a cluster with a free register and multiplexer; 1,268 tie cells, at most 8 loads a tie, the
  farthest load 64.1 um.
- Idle standard-cell power 6.90% of the workload's.
- Throughput and latency 13 / 13 cycles a sample (DVB-T / ISDB-T), 4 cycles a carrier, 5 cycles; bench 18 of 18,
  gate-level runs 24 of 24, coverage 97.60% lines and 96.89% branches, mutants 29 of 30 and 16 of 20 in control.

Layout of the hand-off database: ``runs/029_final.png`` (``make images``, the spare clusters circled).
