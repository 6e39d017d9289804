Run 025: first release run of release 1.3
==========================================

``make signoff THREADS=12`` in a fresh clone of commit 3604ef9, with the locked limits beside it and an empty home
directory, started at 23:44 UTC and left to run to its end. The flow reached ``7_eco`` in 71 minutes and the sign-off
command took 28 more. The sign-off command passed, and the project's spare check failed, so this commit is not the
release.

What the sign-off command read::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1231 s
    PASS  drc          3 of 3 items passed, 1676 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's own scripts::

    == spares: make spares DB=build/hunza_div/7_eco.odb
       | reach register and multiplexer of one cluster: worst over 150 um, 1 registers beyond 150 um FAIL
       | fault: 1 registers lie more than 150.0 um from a free sdfrbpq_1
       | SPARES FAIL: 3 faults (build/hunza_div/7_eco.odb)
    failed scripts: spares
    8 passed, 1 failed

Setup and utilization
---------------------

Functional setup came to +0.636 ns at the slow corner (clk_dsp, in func and cap_dsp), above release 1.2's +0.523 ns
and 0.167 ns short of release 1.1's +0.803 ns. Global route had read -0.149 ns after repair, as the preview of this
configuration did. The worst functional path now runs in the loop controller (``u_loop/branch[1]`` to
``offset_next[1]``, +0.636 ns). Neither run 024's correlator path nor the combiner's output adders, which are now
Han-Carlson carry trees, is among the paths in the sign-off report. One ECO round was enough::

    eco check 7_eco_1: setup 0.378 ns, hold 0.006 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    eco: round 1 is clean

The round check reads every mode together, so its setup figure (0.378 ns, a path delay exception among them) is not
the functional slack that the sign-off command reports by mode. ``make utilization`` read 53.08% at an aspect of
1.294:1, inside the 53.0 +- 0.5% band, on the outline derived from run 024's final database.

Register skew per domain (clk_adc / clk_dsp / hclk):

.. list-table::
   :header-rows: 1

   * - Stage
     - Register skew
     - Source
   * - After the tree (4_2_cts_repair)
     - 0.383 / 0.333 / 0.204 ns
     - placement estimates
   * - After detailed routing (6_final)
     - 0.624 / 0.528 / 0.222 ns
     - the ECO stage's reading on the sign-off extraction, before its trim
   * - After the ECO's trim (7_eco_1)
     - 0.507 / 0.414 / 0.221 ns
     - the round check on the sign-off extraction; ``make clock-tree`` read the same, with insertion 2.520 / 2.255 /
       2.048 ns

The trim put 10 buffers on late clk_adc branches one size larger and 3 cells in front of 4 early registers. On the
estimates for the changed nets it expected only 0.612 ns on clk_adc, while the extraction after rerouting read 0.507
ns. clk_adc stays above the 0.5 ns aim and inside the 0.6 ns limit.

The spare check
---------------

The failing register was ``u_rst_update_read/stage2``, a reset synchronizer in the clk_dsp root box at the north edge.
The global placer leaves every cell of a root box at the box's centre, and the detailed placer spreads them over the
70 um box. This one moved 25.8 um, and its nearest free spare register ended 150.5 um away. The spare stage had sited
the clusters from the centre with 125 um of reach, and its 25 um margin was meant for moves of repair and
legalization. Register moves from ``3_1_place_spares`` to ``7_eco`` were measured on this run's databases. Every move
happened in detailed placement, 40 registers moved more than 25 um (the farthest, 60.6 um, in ``u_capture`` at the
west edge), and the root-box synchronizers moved 20 to 27.6 um. Only the one register crossed the limit, since the
others had closer clusters.

The fix (commit 95d28ed) counts a register of a root box at the four corners of its box when the clusters are
sited. Built from this run's global placement in a scratch folder, the stage placed 592 spares, and ``make spares``
on the detailed placement passed with the farthest register 146.2 um from a free spare register (the same
synchronizer). Timing at detailed placement was unchanged (-0.026 ns on clk_dsp before the tree).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
   * - Hold, every mode and corner
     - +0.037 ns (shift, fast corner)
   * - Workload power
     - 52.21 mW
   * - Static IR drop
     - 0.062% (0.746 mV)
   * - Idle standard-cell power
     - 6.89% of full load
   * - Cells, cell area
     - 50,073 synthesized; 964,468 um2 placed
   * - Wire length
     - 3.11 m
   * - Spares
     - 598 cells, 15,359 um2 (1.59% of the standard-cell area), 1,272 ties at most 8 loads each
   * - Views
     - ``VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners``

The release run was repeated on the commit with the fix (run 026).
