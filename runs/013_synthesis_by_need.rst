Run 013: synthesis by need
==========================

Release 1.0 mapped every unit for the clk_dsp period with the delay-driven ABC script, Booth multipliers and
Kogge-Stone adders, which gave 61,250 logic cells against about 31,000 planned (run 001). Run 012 showed that the
front has slack to spare (u_farrow +2.41 ns and u_nco +5.72 ns in clk_adc) and that the combiner, the correlator and
the loop controller have little (+0.41 to +0.74 ns). We now map each unit for the slack that it has. Two rounds were
built from synthesis through placement repair on release 1.0's outline, which is enough to judge the mapping.

What changed
------------

``flow/synth.tcl`` spells out the coarse synthesis steps so that ``booth`` runs only on u_farrow and u_nco, where it
maps to about 1,000 fewer cells a unit than arrays. Kogge-Stone adders are no longer used anywhere. ABC then maps
each group of units with its own script and delay target (``flow/hunza_div/setup.tcl``):

.. list-table::
   :header-rows: 1

   * - Units
     - Script
     - Target
   * - clk_adc control (capture, receivers, start, reset synchronizers, clock controller)
     - ``abc_area.script``
     - 13.38 ns
   * - hclk units (registers, configuration and status crossings on hclk)
     - ``abc_area.script``
     - 14.55 ns
   * - u_farrow, u_nco
     - ``abc_light.script``
     - 5.35 and 6.35 ns
   * - u_loop, u_cfg_rx_dsp, the combiner's output stage
     - ``abc.script`` (delay-driven, as in 1.0)
     - 8.203 ns
   * - every other unit
     - ``abc_area.script``
     - 6.35 ns

A target is the clock period less its setup uncertainty and about 1.6 ns for the registers and wires. The front
units take the tighter clk_dsp target because the step, slip and restart bits reach them from clk_dsp under the
8.203 ns bound of the crossings. ``abc_area.script`` maps with ``&nf`` under the target after ``&syn2`` and ``&dch``,
and ``abc_light.script`` is the same without ``&syn2``, which gave about 1,500 fewer cells on the two Booth units.

Results
-------

Cells are counted as run 001 counts them (standard cells less buffers and ties), from ``synth_stat.txt``.
Slacks are the worst setup slack of ``3_2_place_repair`` at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.0 (run 011)
     - Round 1
     - Round 2 (committed)
   * - u_mrc
     - 18,051
     - 12,591
     - 12,591
   * - u_farrow
     - 11,101
     - 10,484
     - 9,394
   * - u_corr
     - 6,680
     - 5,972
     - 5,972
   * - u_loop
     - 6,266
     - 4,840
     - 5,883
   * - u_nco
     - 5,446
     - 4,755
     - 4,274
   * - all other units
     - 13,706
     - 8,217
     - 8,542
   * - logic cells
     - 61,250
     - 46,859
     - 46,656
   * - standard-cell area (um2)
     - 860,720
     - 772,214
     - 762,979
   * - clk_adc slack (ns)
     - +3.390
     - +2.509
     - +2.616
   * - clk_dsp slack (ns)
     - +0.177
     - +0.032
     - -0.035 (1 endpoint)
   * - hclk slack (ns)
     - +1.771
     - +2.001
     - +1.828
   * - crossing bounds (ns)
     - +1.029
     - +0.327
     - +0.338

Round 1 mapped every unit for area except the combiner's output stage, which had failed by 0.58 ns at placement
in a first trial. It left u_loop at +0.074 ns and u_cfg_rx_dsp at +0.325 ns in clk_dsp. Round 2 put both back on the
delay script and gave the front the lighter script, which kept the total under 48,000. u_loop then read +0.438 ns.
The worst clk_dsp endpoint of round 2 is a buffer read (u_eb2 B_DOUT[8] to rd_word[8]): 6.94 ns of memory access and
0.53 ns of wire with ideal clocks, which the tree stage's early memory clock recovers, as in release 1.0. The worst
crossing path runs from u_upd_tx/bank to u_farrow/distance through the ripple carry of the 26-bit distance sum;
a prefix adder on that unit alone would lift it, but +0.34 ns was left as it is.

The comparison with the RTL passed on round 2's netlist (``signoff run --only size,equiv,rtl``: size 2 of 2, equiv
6 of 6, rtl 7 of 7 in 407 s), with 178 of 21,379 compare points settled by random cycles rather than proof, as in
release 1.0. Register names are unchanged.

Not done here: the tree, routing and sign-off of this netlist, which run 017 covers. u_mrc and u_corr read +0.08 and
+0.17 ns at placement in round 2 against +0.79 and +0.76 ns in release 1.0, so the combiner and the correlator now
carry the thinnest margins of the design.
