Run 016: first release 1.1 run, stopped at global route
=======================================================

``make signoff THREADS=14`` in a fresh clone of commit 4864923 (the per-unit netlist, the power tree and the
outline of 2190.72 x 1685.88 um), with the locked limits beside it. It built synthesis to placement as expected
(clk_dsp +0.087 ns at detailed placement, 51.5% utilization before the tree) and was stopped during global route,
because the tree stage had left three faults.

Faults
------

The tree stage reported clk_adc at 1.709 to 2.440 ns, a skew of 0.731 ns, over the 0.6 ns limit::

    clock clk_adc   2120 registers  insertion 1.709 to 2.440 ns, mean 1.978 ns  skew 0.731 ns
    clock slew 0.333 ns at u_farrow/t2_i\[10\]$_DFF_PN0_/CLK
    clock slew: worst 0.333 ns on 6668 register pins, 2 over 0.150 ns

Most of clk_adc arrived between 1.8 and 2.0 ns, and 176 registers of the Farrow resampler at the north end of the
front band between 2.1 and 2.44 ns. They hang nine levels below the root, with buf_8 trunks of 0.17 to 0.30 ns a
level and long wires up from the tree's centre near y = 700 um. On release 1.0's placement (run 014) the same tree
read 0.371 ns. The tree builder's own chains had balanced such branches before the stage took them out.

The two slow clock pins hung from ``wire25074``, a buffer that the tree builder's net repair put on a trunk, 650
and 700 um from it. The stage moved far registers only below its ``clkbuf_*`` buffers.

The repair on the tree then read clk_adc at -2.592 ns, and global route -3.821 ns before its repair, on a carry
chain of the Farrow resampler (``horner1_mu[2]`` to ``rs_i[11]``) that read +4.35 ns at detailed placement. Its gates
had not moved, but their loads had: cells such as ``u_farrow/_11170_`` went from x = 130 to 300 um, into channel
A's fence, and each stage of the chain went from about 0.012 to 0.065 pF. The legalizer drew every cell whose loads
all lay in one fence into that fence, wherever it stood, where only cells in a memory halo were meant.

Fixes
-----

- ``flow/legalize.tcl`` draws only cells that lie in a memory halo into a fence.
- ``flow/cts.tcl`` moves far registers below every clock buffer, the tree builder's ``wire*`` buffers included,
  taking the tree's name from the nearest tree buffer above.
- A buffer most of whose registers arrive more than 0.15 ns after their domain's mean becomes one size larger, for
  up to three rounds, before the registers ahead of the root gates are balanced.

The tree stage, its repair and global route were run again with these fixes on this run's ``3_3_place_dp.odb``:

.. list-table::
   :header-rows: 1

   * - 
     - Run 016
     - With the fixes
   * - clk_adc insertion, skew (tree stage, slow)
     - 1.709 to 2.440 ns, 0.731 ns
     - 1.705 to 2.087 ns, 0.382 ns
   * - clk_dsp insertion, skew
     - 1.815 to 2.249 ns, 0.434 ns
     - 1.800 to 2.189 ns, 0.389 ns
   * - hclk insertion, skew
     - 1.799 to 2.027 ns, 0.228 ns
     - 1.799 to 2.027 ns, 0.228 ns
   * - Worst register clock-pin slew, slow
     - 0.333 ns, 2 over 0.15
     - 0.123 ns
   * - Cells drawn into a fence at the tree stage
     - 197
     - 0
   * - Buffers on late branches made larger
     - none
     - 30 (clk_adc), 12 (clk_dsp)
   * - Clock-buffer power at the tree stage (run 014's method)
     - not measured
     - 13.04 mW
   * - After the repair on the tree: clk_adc, clk_dsp, crossings
     - -2.592, +0.071, +0.122 ns
     - +2.041, +0.071, +0.122 ns
   * - Global route after its repair: clk_dsp, crossings
     - not reached
     - -0.172 ns (36 endpoints), -0.045 ns (12)
   * - Fast hold after the global-route repair
     - not reached
     - +0.042 ns worst

Global route had no overflow on either run. The setup misses at global route are of the size that release 1.0
left there (-0.367 ns) and that the extraction and the ECO took back, so run 017 goes on with these fixes.
