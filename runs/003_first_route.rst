Run 003: first routed run and its sign-off
==========================================

The first run through GDS (commit 6376b37, 8 threads) used the core resized from run 002's measured area,
2239.68 x 1723.68 um. It stitched 16 scan chains by location (clk_adc 5 chains of 421 or 422 flops, clk_dsp 9 of
387, hclk 2 of 400), built the three clock trees, repaired setup and hold after the tree and at global route, and
routed in 27 minutes. The sign-off groups for layout and timing were run on its final database.

Flow figures at the slow corner, from the stage reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_dsp WNS
     - clk_adc WNS
     - hclk WNS
     - Other
   * - clock tree and repair (estimated parasitics)
     - +0.727 ns
     - +4.492 ns
     - +3.703 ns
     - 53.0% utilization, 503 hold buffers
   * - global route and repair
     - +0.143 ns
     - +4.291 ns
     - +3.475 ns
     - 0 overflow, 126 antenna nets repaired to 0
   * - detailed route
     -
     -
     -
     - 16,397 violations in the first pass, 0 at the end

Sign-off, layout group (``build/signoff/layout1``): placement, macros, grid and routing pass (0 router violations,
3.07 m of wire, 483,532 vias, utilization 52.9%). Antenna fails on 13 nets::

    antenna fail: 13 nets break an antenna rule: net5024 on Metal2 at output5025/A (ratio 402.22, at most 200.00)

Sign-off, timing group (``build/signoff/timing1``), with extracted parasitics::

    setup/func/slow_1p08V_125C  -6.2621 ns, u_corr/delay_index[0]$_DFFE_PN0P_/Q to u_corr/u_gsum/u_macro/A_DIN[32];
                                163 of 13231 endpoints miss
    hold/shift/slow_1p08V_125C  -0.66725 ns, u_cfg_tx_dsp/busy$_DFF_PN0_/Q to u_clk_dsp/g_gate.u_sync_wake/stage1[1]
    capacitance/func/slow       51 pins over; worst u_eb2/u_ram/u_macro/B_DOUT[16] 253.1 fF (at most 64)
    port_skew/func/slow/clk_adc 0.51996 ns (at most 0.5), u_clk_adc/g_gate.wake_sync_q$_DFF_PN0_/CLK

At the typical corner func setup passes (+0.146 ns) and at the fast corner func hold passes (+0.004 ns).

Diagnosis:

* The setup miss comes from the correlator's memory write path. The slot's group index drove a 64-bit group decode
  straight into the SRAM data pins, and the logic between was placed in the channel between the correlator
  memories, whose east end is closed, so its nets left through the west mouth (``u_corr/_00831_`` carries 0.35 pF
  over a 770 um span). The same detours load the buffer read data: ``u_eb2``'s read register was placed in
  channel A, 540 um from its pins in channel B.
* The test-mode hold misses come from unequal trees under test_clk. The hclk tree was 1.3 ns earlier than the
  gated trees, and in shift and capture all three share test_clk, so paths from hclk and clk_adc flops into
  clk_dsp synchronizers miss hold.
* The project's clock-tree script read 3.18 ns (clk_adc) and 3.08 ns (clk_dsp) of insertion delay against 2.7 ns.
  The tree builder put about 28 sg13g2_buf_16 delay buffers in front of the few flops on the ungated roots (OCC and
  wake-up flops) to balance them with the gated trees, whose registers sit at 2.1 to 2.4 ns.
* The scan flush simulation failed on 9 of 16 chains: the buffer reset's front-restart term came from a scan flop,
  and the reset synchronizers pass it through in test mode.

Fixes that followed: the RTL masks the restart term in test mode (commit 45cc553) and registers the correlator's
write words a cycle ahead of the write (commit 613cfd6); the next run confines the memory interface registers to
their channels, opens the correlator channel's east end, keeps the ungated-root flops out of the tree balancing,
pads the hclk tree, repairs hold with the test-mode constraints and loops antenna repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
   * - Stage reached
     - GDS
   * - Worst setup slack (func, slow, extracted)
     - -6.262 ns, 163 endpoints, TNS -565.1 ns
   * - Worst hold slack (all modes)
     - -0.667 ns (shift), func +0.004 ns (fast)
   * - Global-route overflow
     - 0
   * - Router violations / antenna nets
     - 0 / 13
   * - Cell area, utilization
     - 1,046,394 um2, 52.9%
