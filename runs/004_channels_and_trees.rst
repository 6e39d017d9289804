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

Setup holds with margin, but the fences pack the channels, and global routing finished with 2,728 overflows (1,448 on
Metal4, in the channels between macros). Global routing was being repeated with more room in the channels when this
record was written; the run had not reached detailed routing, so it has no extracted sign-off figures yet. The
channel fences are the next thing to judge: they fix the detours of run 003, and their overflow must be gone before
the detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - Stage reached
     - GDS
     - global route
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
