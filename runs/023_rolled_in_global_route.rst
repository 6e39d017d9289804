Run 023: the rolled-in design at global route
=============================================

Development runs of release 1.3 up to global route, made while the reset-safe crossings (commit 554fd76), the spare
cell stage and the new outline were written. None of them routed in detail. They decided two things: the outline
grows with the spares and ties, and the combiner's setup misses at global route are of release 1.1's size once the
placement holds the spare clusters, so the flow goes on unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist, outline
     - clk_dsp setup at global route, before and after its repair
     - Note
   * - 023a
     - 554fd76, release 1.1's outline, no spares
     - -1.845 ns (307 endpoints), -1.337 ns (40)
     - ``repair_timing`` strung about 50 ``sg13g2_buf_1`` rebuffer cells in series on a ``u_mrc`` carry path
   * - 023b
     - 554fd76, new outline with spares and shared ties
     - -1.636 ns (341), -0.136 ns (25)
     - a chain of 15 rebuffer cells on the worst path, ``u_mrc/g_lane[0].u_lane/im_carry[1]`` to ``mrc_out_q[7]``
   * - 023c
     - as 023b, rebuffer chains taken out after the repair and the paths repaired again without buffering
     - -1.636 ns, -0.489 ns (58)
     - 86 chained rebuffer cells found, 79 removed; worse, not taken
   * - 023d
     - as 023b, the combiner's ABC run given a 6.35 ns target
     - -1.636 ns, -0.136 ns
     - the netlist came out identical: ``flow/abc.script`` has no ``{D}``, so the target never reached ABC

The tool's lines for the worst path after repair in 023b::

    u_mrc/g_lane[0].u_lane/im_carry[1]$_DFF_PN0_ -> u_mrc/mrc_out_q[7]$_DFFE_PN0P_
      0.20    5.85 ^ u_mrc/rebuffer26407/X (sg13g2_buf_4)
      0.14    7.22 ^ u_mrc/rebuffer26405/X (sg13g2_buf_1)
      ...
      0.13    8.85 ^ u_mrc/rebuffer26392/X (sg13g2_buf_1)
             -0.14   slack (VIOLATED)

Without the spare stage the placer left the combiner's output stage spread further, and the repair's chain cost
1.2 ns more. Release 1.1 stood at -0.172 ns at global route after its repair (run 016) and signed off at +0.803 ns
after extraction and the ECO rounds, so 023b is of the same size. The combiner's output adders map as ripple chains
of about 40 gates (``nand2``/``nand3``) with the delay-driven script, which takes no target. That is the path to
shorten if the extracted slack stays under release 1.2's +0.523 ns.

Register skew after the tree stage (023b and the development build that followed, the same netlist): 0.470 ns on
clk_adc, 0.347 ns on clk_dsp and 0.223 ns on hclk. Global route used 18.37% of the tracks with no overflow, and fast
hold was at least +0.052 ns after its repair.

Not run here: detailed routing, extraction and sign-off, which run 024 carries on from 023b's netlist.
