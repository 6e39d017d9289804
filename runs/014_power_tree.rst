Run 014: a clock tree built for power, on release 1.0's placement
==================================================================

Run 012 found 29.6 of release 1.0's 70.2 mW in the clock tree: 1,351 clock buffers and 56 chain buffers, every one
a buf_16, with 1,015 leaves that each drive at most eight flip-flops. The tree stage was rebuilt for power and
judged where it is cheap, on run 011's ``3_3_place_dp.odb``, through the tree stage, the repair on the tree and
global route.

What changed
------------

``flow/cts.tcl`` keeps the tree builder's clustering (eight sinks a leaf, a buffer every 300 um) and then:

- takes out the buffers that its own moves strand. Moving the root mux and gate pins onto their root nets strands
  eight (``clkbuf_0_*`` and ``clkbuf_1_0__f_*`` of clk_adc, clk_dsp, adc_root and dsp_root), not three as listed at
  release 1.0, and the leaf-parent moves strand three more (``clkbuf_6_18``, ``6_48`` and ``6_49__f_adc_clk_regs``);
- takes out every ``delaybuf_*`` chain (123 buf_16 at this step) and the 12 trunk repeaters that drive one other
  buffer;
- sizes every buffer from the leaves up: a leaf becomes the smallest of buf_2 to buf_16 that keeps its registers'
  clock-pin slew within 0.12 ns (slow corner, placement estimates), a trunk buffer buf_8 unless buf_16 reaches its
  loads more than 0.03 ns sooner, and a second pass from the roots sizes up what a weaker parent pushed over;
- gives the registers ahead of the root gates, and the hclk root in shift, delay cells (dlygate4sd3, sd2, sd1,
  buf_2) in place of buf_16 and buf_8 chains.

``flow/report.tcl`` now traces clock sinks through delay cells. Without that, the hclk balancing read the arrival
at its own first delay cell and added cells without end; the first full run of the stage was stopped after ten
minutes in that loop.

Results
-------

Clock-buffer power is OpenSTA's ``report_power`` at the typical corner with propagated clocks, the placement wire
estimate, both gated clocks at full rate and default data activity, summed over the clock buffers and delay cells.
On run 011's sign-off instance power the same cells of release 1.0 add up to 29.74 mW, so the method agrees with the
workload figure. The own clock-tree script (``tests/layout/clock_tree.tcl``) was run on ``5_1_grt`` without
extraction, so it reads placement estimates for both trees.

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.0 tree (run 011)
     - Power tree
   * - Clock buffers after the tree stage
     - 1,411 buf_16, 13 buf_8
     - 413 buf_2, 613 buf_4, 307 buf_8, 4 buf_16, 12 delay cells
   * - Clock-buffer power at the tree stage and after its repair
     - 29.80 / 29.80 mW
     - 12.69 / 12.69 mW
   * - Tree stage estimate, insertion and skew, clk_adc
     - 2.085 to 2.386 ns, 0.301 ns
     - 1.759 to 2.130 ns, 0.371 ns
   * - Same, clk_dsp
     - 2.181 to 2.414 ns, 0.233 ns
     - 1.806 to 2.115 ns, 0.309 ns
   * - Same, hclk
     - 2.242 to 2.269 ns, 0.027 ns
     - 1.925 to 1.988 ns, 0.064 ns
   * - Own clock-tree script on 5_1_grt, clk_adc / clk_dsp / hclk insertion
     - 2.857 / 2.850 / 2.374 ns
     - 2.706 / 2.647 / 2.142 ns
   * - Same, skew
     - 0.394 / 0.292 / 0.032 ns
     - 0.535 / 0.397 / 0.069 ns
   * - Worst register clock-pin slew, slow
     - 0.093 ns
     - 0.124 ns
   * - Repair on the tree: clk_dsp setup, fast hold, hold buffers
     - +0.417 ns, +0.044 ns, 478
     - +0.497 ns, +0.045 ns, 359
   * - Global route after repair: clk_dsp setup, fast hold
     - -0.367 ns (1 endpoint), test_clk -0.036 ns
     - -0.229 ns (2 endpoints), +0.033 ns
   * - Global route: hold buffers, antenna nets
     - 129, 147
     - 193, 151

The tree now draws 12.7 mW instead of 29.8, under the 15 mW target, and its insertion is about 0.3 ns shorter. The
skew on the own script's estimate rose to 0.535 ns on clk_adc, over the 0.5 ns aim though within the 0.6 ns limit,
because buf_8 trunks put more delay on the long branches. A variant that sized only the leaves and kept buf_16
trunks read 0.328 and 0.259 ns of skew but 15.12 mW before its delay cells, so it was not taken. Release 1.0's
5_1_grt read 2.857 ns on the same script and its routed and extracted tree 2.625 ns, so these estimates run high.

The stage now takes about 25 minutes on four threads against 5, because every delay-cell trial estimates the whole
design's parasitics again. Not checked here: detailed routing, extraction, the workload power and the clock-pin
slew at the typical corner, which run 017 covers.
