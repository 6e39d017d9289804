Run 004: memory channels, clock trees and the registered write words
=====================================================================

Run 004 started from synthesis on the RTL with the test-mode mask of the buffer reset and the registered correlator
write words (commit 613cfd6), with the flow changes that run 003 called for: the interface registers of each SRAM
are fenced into its own channel and other logic is kept out, the correlator stack stands off the east edge so its
channel opens at both ends, the flops on the ungated roots are kept out of the balancing of the gated trees, the hclk
tree is padded toward the gated trees, and hold is repaired with the test-mode bounds in the flow's constraints.

.. image:: 004_placed.png

At detailed placement, slow corner, ideal clocks::

    Design area 1979968 um^2 51% utilization.
    setup clk_adc      WNS    4.993 ns  TNS      0.000 ns  failing endpoints 0
    setup clk_dsp      WNS    0.714 ns  TNS      0.000 ns  failing endpoints 0
    setup hclk         WNS    4.016 ns  TNS      0.000 ns  failing endpoints 0

After the clock tree and its repair, the project's scripts on ``4_2_cts_repair.odb`` (placement-estimated
parasitics, slow corner)::

    clk_adc  insertion 2.484 ns (limit 2.7), register skew 0.314 ns (limit 0.6) PASS
    clk_dsp  insertion 2.513 ns (limit 2.7), register skew 0.246 ns (limit 0.6) PASS
    hclk     insertion 2.309 ns (limit 2.7), register skew 0.023 ns (limit 0.6) PASS
    utilization 53.10% (target 53% +/- 2 points) PASS

Insertion delay came down from 3.18 and 3.08 ns in run 003, because the tree builder no longer pads the
ungated-root flops to the gated trees. The scan flush simulation, run on a netlist written from the same database
with its 16 stitched chains, passed: ``scan: 16 chains, 864 shift cycles a pass, 0 errors``. The X check and the OCC
simulation passed on this run's synthesized netlist.

At the first global route, slow corner with global-route parasitics::

    setup clk_adc      WNS    3.774 ns  TNS      0.000 ns  failing endpoints 0
    setup clk_dsp      WNS    0.479 ns  TNS      0.000 ns  failing endpoints 0
    setup hclk         WNS    3.738 ns  TNS      0.000 ns  failing endpoints 0
    Total          2370740        533273           22.49%            15 /  9 / 2728

Setup holds with margin (TNS 0 in every group, hold +0.050 ns at the fast corner after 127 more hold buffers), but
global routing never converged: 1,850 of the 2,125 overflow locations are routes forced over the correlator
memories. The correlator channel held its 681 fenced cells, the cells pulled in after them because all their loads
were fenced, and about 420 tie cells, so their nets had to leave through the channel ends. Global route was closed
with congestion allowed (overflow 2,728), and the detailed route was stopped after six passes because it gained about
5% a pass::

    violations 30,408 -> 12,425 -> 11,685 -> 4,471 -> 3,967 -> 3,768 (8 to 17 min a pass)

The run therefore has no final database and no sign-off figures. ``build/hunza_div`` holds run 004 up to
``5_1_grt.odb``, while its ``5_2_route.odb`` and ``6_final.*`` are still run 003's. At global route the electrical
figures improved on run 003 (40 slew violations, all on memory inputs, and no capacitance violation against 51),
and the worst read path, B_DOUT to its register, had +1.19 ns.

Next: fence only the read registers and input drivers, keep tie cells and the read-modify-write merge logic out of
the correlator channel or widen it to about 140 um, and judge the overflow on a two-round global-route trial before
anything else.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - Stage reached
     - GDS
     - global route (detailed route stopped at 3,768 violations)
   * - clk_dsp WNS, slow (stage parasitics)
     - +0.143 ns at global route, -6.262 ns extracted
     - +0.479 ns at global route
   * - Insertion delay clk_adc / clk_dsp / hclk
     - 3.18 / 3.08 / 0.95 ns
     - 2.48 / 2.51 / 2.31 ns
   * - Global-route overflow
     - 0
     - 2,728
   * - Utilization
     - 52.9%
     - 53.1%
