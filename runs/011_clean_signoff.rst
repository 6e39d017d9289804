Run 011: one clean-checkout ``make signoff``, SIGNOFF PASS
==========================================================

Run 010 left the tree stage's fix routed but not signed off, and its reordered ECO was cut off by a machine
shutdown. Run 011 repeats the whole run at one commit.

``make signoff THREADS=14`` was started at 11:10 UTC in a fresh clone of commit eca5c87, with no build folder, so
that every stage from synthesis to GDS, the ECO rounds, the views, the full sign-off with ``--record``, the
project's own scripts and the view check come from that commit and that command. It ended at 13:29 with exit
status 0 (2 h 19 min on 14 threads: 50 min to ``6_final``, about 47 min of ECO, then the views and the sign-off, whose
DRC took 2,223 s). The release run followed on the same build (below).

The clone lies outside this checkout's parent folder, so the sign-off's lock check printed ``N/A`` there (no
locked limits beside it). The lock check was run on its own in the project checkout at commit 350dadc
(``signoff run signoff/hunza_div.toml --only lock``: ``PASS lock 2 of 2 items``), and the release run, made from
the project checkout on the same build, compared the lock too.

Stages to ``6_final``
---------------------

The tree, global routing and its repair gave the same figures as run 010, which used the same flow scripts
(41 of 1,026 leaf buffers moved to their registers, 13 far registers moved to a leaf net, 35 leaf buffers given a
parent on their own side; global routing without overflow; its repair left clk_dsp at -0.367 ns on one endpoint
and inserted 129 hold buffers). Detailed routing ended without violations and the antenna passes left none.

The ECO
-------

The ECO started from ``6_final`` with the sign-off command's extraction, which read clk_dsp setup at -0.527 ns on
2 endpoints and fast-corner hold at -0.041 ns (clk_adc, 1 endpoint, ``u_nco/phase[34]`` SCD) and -0.037 ns (clk_dsp,
3 endpoints). The first round's hold repair, run first on the extraction as commit eca5c87 orders it, inserted 70
hold buffers; design repair then inserted 89 buffers on 101 nets for slew, fanout and capacitance, setup repair
sized up 3 cells, and 6 drivers were sized up for their extracted load. The second round sized up 2 drivers and
rerouted 18 nets::

    eco check 7_eco_1: setup 0.407 ns, hold 0.053 ns, 0 slew and 2 capacitance violations
    eco check 7_eco_2: setup 0.410 ns, hold 0.053 ns, 0 slew and 0 capacitance violations
    eco: round 2 is clean

The hold miss that stopped run 010's first ECO is gone after the first round.

Sign-off of run 011
-------------------

The summary line and the recorded figures (``runs/signoff.csv``)::

    SIGNOFF PASS hunza_div: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    setup_slack_ns 0.51067   hold_slack_ns 0.06605   power_mw 70.192   die_area_um2 3.9465e+06   synth_cells 65406

Report lines of the sign-off, from its report::

    setup/func/slow_1p08V_125C  0.51067 ns, u_corr/delay_index[0]$_DFFE_PN0P_/Q to u_corr/product_code[5]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C   0.06605 ns, u_clk_dsp/g_gate.u_sync_wake/stage1[0]$_DFF_PN0_/Q to .../q[0]$_DFF_PN0_/D
    slew/func/typ_1p20V_25C     61.489 ps (at most 150), u_farrow/distance[47]$_DFFE_PN0P_/CLK; 0 of 6668 pins over
    capacitance/func/slow       0 pins over; worst u_corr/place19418/X 298.6 fF (at most 300)
    slew/func/slow              0 pins over; worst u_eb1/u_ram/u_macro/A_DIN[12] 0.5342 ns (at most 0.5952)
    fanout/func/slow            0 pins over; worst adc_restart$_DFF_PN0_/Q 8 (at most 8)
    drop/VDD                    0.097167 % (at most 3); drop/VSS 0.079417 %
    drc                         0 markers, 862 KLayout rules, 2,223 s
    mutants                     28 of 30 caught (93.3%), control 18 of 20 (90%)
    coverage                    lines 97.52%, branches 96.67%

The project's own scripts, run beside it (``build/own/own_signoff.log``), all passed::

    clk_adc  insertion 2.625 ns (limit 2.7), register skew 0.382 ns (limit 0.6) PASS
    clk_dsp  insertion 2.546 ns (limit 2.7), register skew 0.373 ns (limit 0.6) PASS
    hclk     insertion 2.321 ns (limit 2.7), register skew 0.042 ns (limit 0.6) PASS
    utilization 53.67% (target 53% +/- 2 points) PASS; die aspect 1.294:1 PASS
    idle_power_ratio_pct 8.09 (idle 5.7582 mW, workload 71.1454 mW, standard cells)
    xcheck on 1_synth.v and 7_eco.v, occ-sim, occ-sdf, scan-flush: pass
    8 passed, 0 failed

and the view check printed ``VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (7_eco)
     - Run 011 (7_eco)
   * - Sign-off verdict
     - FAIL (electrical: fanout)
     - PASS
   * - Setup / hold, sign-off
     - +0.372 / +0.020 ns
     - +0.511 / +0.066 ns
   * - Fanout violations
     - 6 (clock leaf buffers at 9)
     - 0
   * - Insertion, clk_adc / clk_dsp / hclk, own script
     - 2.708 / 2.568 / 2.328 ns
     - 2.625 / 2.546 / 2.321 ns
   * - Skew, clk_adc / clk_dsp / hclk, own script
     - 0.475 / 0.393 / 0.046 ns
     - 0.382 / 0.373 / 0.042 ns
   * - Worst clock pin slew, typical
     - under 150 ps
     - 61.5 ps
   * - ECO rounds
     - 2
     - 2
   * - Idle power ratio
     - 8.09%
     - 8.09%
   * - Utilization
     - 53.72%
     - 53.67%

Release run
-----------

``make release THREADS=14`` was run at 13:30 from the project checkout, with run 011's ``runs/signoff.csv``
committed (as in commit 36a6bde, whose pictures were scaled down afterwards), on run 011's build folder. The
design, flow, constraint and sign-off files there are those of eca5c87; the later commits change only ``runs/``
and the documents. Every stage stamp matched, so nothing was rebuilt. It ran ``signoff run signoff/hunza_div.toml --release``
and compared its figures with ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed, 994 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        5 of 5 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules were run and passed in the ``make signoff`` run above (2,223 s). Density was checked in neither:
the project's sign-off configuration does not ask for it, and the GDS holds no metal fill.

What is thin or not reached:

- The clk_adc insertion of 2.625 ns is under its 2.7 ns limit but above the aim of about 2.5 ns; the latest
  register is still ``u_farrow/t2_q[2]``.
- The worst capacitance is 298.6 fF against 300 fF (``u_corr/place19418``), and the
  memory input ``u_eb1/u_ram/u_macro/A_DIN[12]`` has 0.534 ns of slew against 0.595 ns at the slow corner.
- The memory clock pins of ``u_corr/u_gdl1`` read 0.241 ns at the fast corner (limit 0.38).

Not run or not checked: DRC density (no metal fill; the kit's density rules were not run). The mutants check left
97 and 100 in control logic as survivors, besides 5 and 27. None of the four can change a port, and the
specification's Verification section gives the reason for each.

.. image:: 011_final.png
