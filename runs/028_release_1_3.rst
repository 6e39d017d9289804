Run 028: release run of release 1.3
===================================

Development check of the ECO fixes
----------------------------------

Run 027's ``6_final`` (a copy of its build, commit 9a2fe25's stages, whose inputs up to ``6_final`` are those of
every later commit) went through the ECO stage of 4f97fb6 at four threads. Round 1 stopped in the router's antenna
repair::

    eco: fanout27207 (sg13g2_buf_1) drives only 6 diodes on net27190, removed with them
    [INFO GRT-0012] Found 6 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)

The antenna repair names a new diode ``ANTENNA_<n>``, starting from the first free number, and does not check the
names after it: with six numbers freed in the middle, its second diode took a name that was in use, and the cell was
never made. Commit 4a7ee99 gives the highest-numbered diodes the freed numbers. A check on ``6_final``, with three
diodes removed and the renumbering run, left ``ANTENNA_1`` to ``ANTENNA_369`` in use without a gap. With 4a7ee99 the
ECO stage ran to its end on the same ``6_final``::

    eco: 6 diodes renumbered into the freed names, ANTENNA_1 to ANTENNA_366 in use
    eco check 7_eco_1: setup 0.369 ns, hold -0.007 ns, 0 slew and 0 capacitance pins inside a 5% margin, 1 fanout violations
    eco: u_corr/net24088 at a fanout of 12, 6 loads moved behind a buffer
    eco check 7_eco_2: setup 0.371 ns, hold 0.029 ns, 0 slew and 0 capacitance pins inside a 5% margin, 1 fanout violations
    eco: u_corr/net24088 at a fanout of 9, 2 loads moved behind a buffer
    eco check 7_eco_3: setup 0.367 ns, hold 0.029 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    eco: round 3 is clean

The parasitics group passed on all three round extractions (``0 of 58335 loaded nets have no or partial
parasitics`` on ``7_eco_3``). The gate on that group's verdict was tried on run 027's ``7_eco_3_parasitics`` report,
where it fails and names ``net27190``, on run 025's ``7_eco_1_parasitics``, where it passes, and on a folder without a
report, where it fails. The correlator net ``u_corr/net24088`` still takes new diodes after each reroute, so the ECO
was clean in its third round, with the fourth round that 4f97fb6 added in hand.

Release run
-----------

``make signoff THREADS=12`` in a fresh clone of commit 4a7ee99, with the locked limits beside it and an empty home
directory, started at 06:48 UTC and ended at 08:40 with exit status 0; ``make release`` followed on the same build
and ended at 09:08. Its ``1_synth.v`` and ``6_final.def`` are byte for byte those of run 027. The ECO stage ran as in
the development check, clean in round 3::

    eco check 7_eco_1: setup 0.369 ns, hold -0.007 ns, 0 slew and 0 capacitance pins inside a 5% margin, 1 fanout violations
    eco check 7_eco_2: setup 0.371 ns, hold 0.029 ns, 0 slew and 0 capacitance pins inside a 5% margin, 1 fanout violations
    eco check 7_eco_3: setup 0.367 ns, hold 0.029 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations

Sign-off::

    PASS  parasitics   3 of 3 items passed, 605 s
    PASS  slack        93 of 93 items passed, 607 s
    SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make release``: ``SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with
``record 23 of 23 items passed``. The own scripts passed 9 of 9 and the view check read ``VIEWS PASS: 15 views, 572
signal ports, clocks of 5 modes, 3 corners``.

One target of release 1.3 was missed: functional setup read +0.472 ns (func, slow corner), under release 1.2's
+0.523 ns::

    u_corr/delay_index[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)       0.3727   2.3754
    u_corr/place24106/X (sg13g2_buf_1)                   67.5 fF  0.3715   2.7468
    u_corr/place22164/X (sg13g2_buf_2)                  248.5 fF  0.6726   3.5973
    u_corr/place22158/X (sg13g2_buf_1)                  243.8 fF  1.2543   5.3650
    u_corr/place20250/X (sg13g2_buf_1)                  186.4 fF  0.9412   8.5572
    u_corr/product_code[5]$_DFFE_PN0P_/D                                   9.0185
                                        0.4717   slack (MET)

In run 025 the same endpoint had 1.209 ns; the spare stage of 95d28ed changed the placement from there on. The ECO's
round check read this database at 0.367 ns on the flow's constraints, 0.105 ns under sign-off, and the ECO repaired
setup only up to 0.3 ns, so these buf_1 drivers of long wires were left as they were. Commit 46a0262 repairs setup up
to 0.55 ns; on run 028's last round 13 endpoints lay under that. Its first round on the same ``6_final`` (development
build, four threads) resized 12 cells and added one buffer, and its round check read setup 0.558 ns.

Run 028's other figures, for the record (sign-off run unless named):

- hold +0.070 ns (func and shift, fast corner); 52.15 mW; IR drop 0.064% (VSS) and 0.040% (VDD).
- insertion 2.325 / 2.246 / 2.056 ns and register skew 0.375 / 0.391 / 0.216 ns (clk_adc / clk_dsp / hclk, own
  clock-tree script on the extraction); after the tree 0.383 / 0.333 / 0.204 ns (estimate), after detailed routing
  0.532 / 0.548 / 0.217 ns (round 1, extraction of ``6_final``), after the ECO's trim 0.375 / 0.391 / 0.216 ns.
- utilization 53.06%, die aspect 1.294:1; 592 spares, 1.57% of the cell area, the farthest register 146.2 um from a
  free spare register; 1,268 tie cells; idle ratio 6.90%.
- coverage 97.60% lines and 96.89% branches; mutants 29 of 30 and 16 of 20 in control; gate-level runs 24 of 24.

Layout of run 028's hand-off database: ``runs/028_final.png`` (``make images``).
