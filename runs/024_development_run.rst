Run 024: development run of release 1.3 to sign-off
===================================================

The first complete run of the rolled-in design: commit f5bea87's flow (spare stage with its first mix, shared ties,
the 2201.28 x 1693.44 um core) on the RTL of commit 554fd76 (reset-safe crossings before review case F1), in a
development build at 8 threads. It carried on from run 023b's global route with ``make gds images views``, then ran
``signoff run signoff/hunza_div.toml`` without ``--record``, the own scripts and the view check. It is not a release
run: the build was not clean, and the RTL, the spare stage, the outline and the combiner's synthesis changed after it
because of what it showed.

Detailed routing ended with 0 violations. The ECO stage took two rounds on the sign-off extraction::

    eco check 7_eco_1: setup 0.265 ns, hold 0.056 ns, 2 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    eco check 7_eco_2: setup 0.419 ns, hold 0.053 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations

Register skew per domain (clk_adc / clk_dsp / hclk), so that the trim's share shows:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register skew
     - Source
   * - After the tree (4_2_cts_repair)
     - 0.470 / 0.347 / 0.223 ns
     - placement estimates
   * - After detailed routing (6_final)
     - 0.590 / 0.479 / 0.254 ns
     - the ECO stage's reading on the sign-off extraction, before its trim
   * - After the ECO's trim (7_eco_2)
     - 0.441 / 0.463 / 0.255 ns
     - the round check on the sign-off extraction; ``make clock-tree`` read the same, with insertion 2.261 / 2.210 /
       2.086 ns

The trim took 0.149 ns off clk_adc (3 buffers one size larger, 8 cells in front of 16 early registers) and 0.016 ns off
clk_dsp in the second round.

Utilization missed: ``make utilization`` read::

    cells 57900, 958050 um2; memories 995986 um2; fill and decap 1480227 um2 (not counted)
    utilization 52.42% (target 53.0% +/- 0.5 points) FAIL

The outline had been sized on release 1.1's growth of 7.05% from detailed placement to the final database, and this
design grew 5.2% (0.911 to 0.958 mm2), since the shared ties left far fewer nets to repair. The outline was derived
again from this final database, which gives release 1.1's core (specification, Floorplan).

Setup fell short of release 1.2's +0.523 ns. The worst clk_dsp paths end in the combiner's output registers after
ripple-carry adders of about 40 gates, which the delay-driven ABC script keeps, and at global route the repair strung
rebuffer chains along them (run 023). The combiner's adders now map with Han-Carlson carry trees, which took the worst
clk_dsp path through ``u_mrc`` from 5.51 to 4.94 ns on the netlist without wires, and 0.34 ns off the global-route
miss before repair on this outline (-1.636 to -1.293 ns).

``make spares`` failed on this database, as expected from its stricter check written after it (register sets, repair
cells): 9 faults, among them 51 registers without a cluster holding both a free register and a free mux2_1 within
150 um. The spare stage of the release measured 583 spares and a worst reach of 137.3 um (specification, Spare cells).

Sign-off and the other own scripts, as far as they ran in this session:

::

    SIGNOFF FAIL hunza_div (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults
    slack  setup/func/slow_1p08V_125C  0.50437 ns, u_corr/delay_index[1]$_DFFE_PN0P_/Q to u_corr/product_code[0]$_DFFE_PN0P_/D
    slack  hold/cap_adc/fast_1p32V_m40C  0.013636 ns, haddr[9] to u_regs/data_addr[7]$_DFFE_PN0P_/D
    power  total  52.21 mW on the run test=workload, mode func, corner typ_1p20V_25C
    ir     drop/VDD 0.083083 %, drop/VSS 0.10983 %
    fail registers: 811 of 6416 registers' next states differ from the RTL: u_cfg_tx_adc.bank[0], ...
    fail setup_slack_ns: 0.50437, recorded as 0.80302 (within 0.164)

The rtl check compared this netlist, synthesized from 554fd76, with the RTL of commit 068cb31 (review case F1: the
senders' ``running`` and ``blocked`` flags and the registered status comparison), so its failure is the RTL change
and not the flow. The record check compared with release 1.1's record, which the release renews. Every other group
passed: lock, design, size, structure, placement, equivalence with the netlist's own synthesis, antennas, LVS 12 of
12, crossings 15 of 15, bench 18 of 18, gate-level runs 24 of 24, coverage, mutants, parasitics, electrical, corners,
slack 93 of 93, grid, power, routing, IR, macros, constraints, clocks, exceptions, SDC, DRC with 862 rules and goals.
The worst setup path at sign-off is in the correlator, not in the combiner. Own scripts: 7 of 9 passed (xcheck on
both netlists, OCC on the netlist and with SDF, scan flush, clock tree, idle power 6.83%); utilization and spares
failed as above.

A preview of the release configuration (Han-Carlson adders, release 1.1's core, the new spare stage) in a separate
build reached global route at -1.426 ns before repair and -0.149 ns after it (14 endpoints). It was not routed.

The view check read ``VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners``. Not run here:
``make release``.
