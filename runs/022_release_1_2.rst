Run 022: release 1.2 (branch enable ECO) signed off from a clean checkout
========================================================================

``make signoff THREADS=12`` in a fresh clone of commit 48a1d2a with the locked limits beside it and an empty home
directory, started at about 09:48 UTC and left to run to its end: no stage was resumed or rebuilt by hand. The run built
release 1.1 from its committed files (synthesis to ``7_eco``, two ECO rounds as in run 020), signed it off against
its record, applied ``eco/branch_enable/eco.tcl`` to ``build/hunza_div/7_eco.odb`` and signed off
``signoff/hunza_div_branch_enable.toml`` with ``--record`` beside it, then ran the own scripts and the view check on
both databases. It read::

    eco check 7_eco_2: setup 0.531 ns, hold 0.053 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    eco: 70 cells added, 149 nets rerouted
    eco check 8_1_change: setup 0.347 ns, hold 0.053 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    eco: 8_1_change is clean as it stands
    SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt, levels, faults
    8 passed, 0 failed
    SIGNOFF PASS hunza_div_branch_enable: 30 passed; not applicable: rebuilt, levels, faults, record
    8 passed, 0 failed
    VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners     (release 1.1, 7_eco)
    VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners     (release 1.2, 8_eco)

Lines of the ECO configuration's report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 461 s
    PASS  bench        18 of 18 items passed, 944 s
    PASS  gatesim      24 of 24 items passed, 3174 s
    PASS  rtl          7 of 7 items passed, 3634 s
    PASS  drc          3 of 3 items passed, 3715 s
    PASS  goals        10 of 10 items passed, 0 s

The frozen check against release 1.1's ``7_eco`` counted ``cells_added=70 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=234`` (the flow's own "149 nets rerouted" counts the nets that eco.tcl unrouted; the
frozen check counts every net whose wiring differs). The record written by ``--record``: setup +0.523 ns, hold
+0.068 ns, workload power 52.34 mW, die 3,777,420 um2, cell area 969,316 um2, 49,382 synthesized cells, wire
length 3.21 m. Own scripts on ``8_eco``: insertion 2.324 / 2.266 / 2.082 ns and register skew 0.479 / 0.450 /
0.259 ns on clk_adc / clk_dsp / hclk, idle power ratio 6.49%, utilization 53.21%; X check, OCC pulses at zero delay
and with SDF delays, and the flush of all 16 chains passed. These are the figures of run 021 (the development
build of the same ECO script on run 020's database), to the digits printed. Surviving mutants, as on the
development copy: 5, 27, 97 and 100 (28 of 30 killed, 18 of 20 in control).

The record was copied into ``runs/signoff.csv`` (commit 544f919, which changes only that file and
``doc/integration.rst``), and ``make release THREADS=14`` on the same build, from a checkout of 544f919, read::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 311 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hunza_div_branch_enable: 31 passed; not applicable: rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules for a design of over 10,000 cells (the command's own note); the
``make signoff`` above ran them on both databases (``drc`` passed in each).

CI (``.ci/run`` on a clean clone of 48a1d2a, THREADS=6, niced, beside this run) passed its seven steps: function
1,286 s, eco_synth 92 s, eco_early 366 s, eco_function 1,489 s, flow 636 s, early 465 s, floorplan 9 s. The three
lanes ran side by side, so the wall time was about 31 minutes under the load of this run; the 20-minute aim of
the CI was not measured on an idle machine in this session.

The picture ``runs/022_eco.png`` is this run's ``8_eco.png`` (the ECO's cells circled), reduced to 1000 pixels and
64 colours for the repository.
