Run 007: root nets without buffer levels, registers kept apart, nets split around the memories
================================================================================================

Run 007 started from synthesis at commit 638770f. Synthesis now keeps every register apart, so that the
comparison with the RTL finds a partner for each one (6,668 flops against 6,632 in run 005, 1,856,829 um2 of cells
and memories). After the tree is built, the mux input and the gate's clock pin of clk_adc and clk_dsp are moved back
onto their root nets, ahead of the two buffer levels that the tree builder puts in for the root registers.

.. image:: 007_placed.png

At the tree stage::

    clock clk_adc: u_clk_adc/u_mux/u_cell/A1 moved from clknet_1_0__leaf_clk_adc to clk_adc
    clock clk_adc   2120 registers  insertion 1.925 to 2.406 ns, mean 2.171 ns  skew 0.481 ns
    clock clk_dsp   3699 registers  insertion 2.034 to 2.612 ns, mean 2.187 ns  skew 0.578 ns
    clock hclk       800 registers  insertion 1.916 to 2.078 ns, mean 2.060 ns  skew 0.162 ns

These are the tree stage's estimates with the correlated wire values, against 2.94 and 2.93 ns in run 006. The
clk_dsp skew of 0.578 ns is close to the 0.6 ns limit.

The first detailed route stalled at 44 shorts for 40 passes. All of them were on two nets of repair buffers that
run from north of the correlator stack to its channel::

    violation type: Short
        srcs: net:u_corr/net20264 net:VDD
        bbox = (1674.3400, 401.7100) - (1674.5400, 403.9100) on Layer Metal5

The global router had given both nets guides straight over u_gdl0 and u_gsum on Metal2 and Metal4, which the
memories obstruct, so the detailed router could cross only on Metal5, through the grid's straps. Zeroing the
global router's capacity over the memories changed nothing (151 fewer resources, the same two guides), because the
router takes such a net across with overflow when its bounding box holds no other path. The global-route stage now
looks for guides over a memory's interior after each routing, puts a buffer beside the memory's west edge at the
height of the far loads, and routes again. Two further attempts failed on the way: starting the incremental route
ahead of the repair (GRT-0232, congestion too high), and inserting the buffers inside an incremental route, where
each insertion made the router search its congestion for more than ten minutes. The third works::

    u_corr/net20264 across u_corr/u_gsum/u_macro: 7 loads behind a buffer at (1375.4, 275.4)
    u_corr/net20267 across u_corr/u_gdl0/u_macro: 3 loads behind a buffer at (1375.4, 299.9)
    setup clk_dsp      WNS   -0.468 ns  TNS     -0.621 ns  failing endpoints 2
    hold fast test_clk  WNS    0.044 ns  TNS      0.000 ns  failing endpoints 0

The two split nets now take the long way round the stack, which costs the 0.468 ns on two endpoints; the repair
ran before the split. Two memory write-enable pins read 0.43 to 0.44 ns of slew against 0.38 ns at global route.

With the split nets, the detailed route finished clean in five passes, and three rounds of antenna repair left no
net over the ratio::

    violations 22,944 -> 8,299 -> 7,350 -> 103 -> 0
    antenna nets after each round: 124 -> 6 -> 1 -> 0
    detailed routing: 0 violations

The final stage's own report (nominal extraction, slow and fast libraries, the flow's constraints) came in just
before the end of the session::

    setup clk_dsp      WNS   -1.209 ns  TNS     -5.148 ns  failing endpoints 19
    hold fast clk_adc   WNS   -0.022 ns  TNS     -0.086 ns  failing endpoints 8

The ECO stage (``make eco``) is meant for these misses and the two write-enable slews above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Insertion clk_adc / clk_dsp / hclk at the tree (estimated)
     - 2.94 / 2.93 / 2.47 ns
     - 2.41 / 2.61 / 2.08 ns
   * - Skew clk_adc / clk_dsp at the tree (estimated)
     - 0.587 / 0.517 ns
     - 0.481 / 0.578 ns
   * - clk_dsp setup at global route
     - +0.056 ns
     - -0.468 ns (2 endpoints, after the split)
   * - Nets across a memory at global route
     - not checked
     - 2, split
   * - Detailed route
     - stopped at 607 violations after 29 passes
     - clean in 5 passes, 0 antenna nets after 3 rounds

Full sign-off
-------------

The full sign-off run (``signoff run signoff/hunza_div.toml -D build=build/run007 -j 10 --record``) judged
6_final in all five modes at both corners, with DRC and LVS, in 4,427 s. It wrote ``runs/signoff.csv``. The
summary line::

    SIGNOFF FAIL hunza_div (not signed off): 21 passed; failed: rtl, antenna, parasitics, record;
    open: gatesim, slack, clocks, electrical, sdc

The four failures are pending rows with nothing left under them. The netlist now matches the RTL, since
synthesis keeps equal registers apart, no antenna net is left, and no net has partial parasitics, so those rows
were removed. DRC (main and extra rules), LVS, routing, equivalence, crossings, mutants, coverage, power (70.3 mW)
and IR drop pass. Hold passes at +0.029 ns.

Setup misses by 1.915 ns on 23 clk_dsp endpoints, down from 4.84 ns in run 005. The worst path still crosses the
correlator channel, now through single-strength gates on routed wires that the global router's estimate put far
lower::

    u_corr/_06993_/Y (sg13g2_nand2_1)    fanout 5   307 fF   slew 2.83 ns   delay 2.26 ns
    u_corr/_08224_/Y (sg13g2_nand3_1)    fanout 1   277 fF   slew 3.73 ns   delay 2.92 ns
    slack (VIOLATED)                                                        -1.9145 ns

The same wires give the 18 slew and 11 capacitance violations. Six clock pins read 210 ps of slew at the typical
corner against 150 ps, at the far ends of leaf nets that run long between spread-out configuration registers.

The gate-level run of test=shift failed on the final netlist, since the bench expected the flops to work as in
func while scan_en is high, which holds only before the chains are stitched. The bench now flushes the chains
first, and on this netlist finds every chain at its stitched length (424, 411 and 400 cycles).

The project's own scripts on 6_final (``tests/own_signoff.sh build/run007 6_final``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock-tree (slow, extracted)
     - pass: insertion 2.421 / 2.478 / 2.114 ns, skew 0.453 / 0.508 / 0.180 ns
   * - utilization
     - pass: 53.44%, 1.294:1
   * - scan-flush, occ-sim, xcheck on the synthesized netlist
     - pass
   * - xcheck on 6_final
     - fail: scan_out[8] unknown, chain 8 ends on u_eb2/rd_word[20], which loads memory data
   * - idle-power
     - fail: Verilator 5.046 internal fault while building the simulator
