Run 002: first placement on the plan's outline
==============================================

The first run of the full RTL through detailed placement (``make detail``, commit 7ad43e9, 8 threads) used the
plan's core of 2.09 x 1.61 mm. It took 13 min 43 s, of which global placement took about 7.5 min.

Timing at the slow corner (1.08 V, 125 C) with ideal clocks, after repair and detailed placement, from
``build/hunza_div/3_3_place_dp.rpt``::

    setup clk_adc      WNS    5.073 ns  TNS      0.000 ns  failing endpoints 0
    setup clk_dsp      WNS    0.572 ns  TNS      0.000 ns  failing endpoints 0
    setup hclk         WNS    4.159 ns  TNS      0.000 ns  failing endpoints 0
    setup path delay   WNS    1.401 ns  TNS      0.000 ns  failing endpoints 0
    setup asynchronous WNS    3.922 ns  TNS      0.000 ns  failing endpoints 0

Every domain meets its period with margin before the clock tree, so no RTL change is needed for timing at this
stage. Hold was not yet repaired. The SRAM data inputs need up to 1.03 ns of hold at the fast corner and miss by
up to 0.57 ns (``u_corr/u_gdl1`` A_DIN), which is work for the repair after the clock tree.

The floorplan check failed on utilization, and on nothing else::

    die 2110.56 x 1632.96 um, aspect 1.292; core aspect 1.298
    utilization 58.4% (cells 970956 um2, memories 995986 um2, core 3366129 um2)
    FAIL utilization 58.4% is more than 4 points from 53%

The cause is the cell area. The plan assumed about 0.79 mm2 of cells after scan, clock tree and repair, but the
placed design already holds 0.971 mm2 (71,461 instances, 6,440 flip-flops, of which 6,391 are scan flops). The fix
is to size the core from the measured area, for 53% at the final database: about 3.9 mm2, or 2.24 x 1.72 mm at
1.3:1, with the regions of the plan kept in proportion.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
   * - Stage reached
     - detailed placement
   * - Worst setup slack, clk_dsp / clk_adc / hclk
     - +0.57 / +5.07 / +4.16 ns
   * - Hold
     - not repaired (worst -0.57 ns at the fast corner, SRAM inputs)
   * - Utilization
     - 58.4% (target 53%)
   * - Cell area
     - 970,956 um2
