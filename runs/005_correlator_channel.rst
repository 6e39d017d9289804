Run 005: an open correlator channel, and wire estimates that were half the real ones
======================================================================================

Run 005 started from synthesis at commit 0f7844f. The correlator's delay-line channel was widened from 107 to
140 um and its fence taken out, because run 004 had fenced only the read and write registers there and pushed the
merge logic between them outside, so that every bit left the channel twice. The buffer channels kept their fences.

.. image:: 005_placed.png

Global route now converged at once, and the detailed route finished clean in five passes::

    Total          2365719        462587           19.55%             0 /  0 /  0
    setup clk_dsp      WNS    0.268 ns  TNS      0.000 ns  failing endpoints 0
    violations 22,622 -> 8,125 -> 6,931 -> 180 -> 0

The sign-off run on this database (timing, layout and logic groups, DRC and LVS left out) then showed how far the
flow's estimates were off::

    fail setup/func/slow_1p08V_125C: -4.8404 ns, u_corr/delay_index[0]$_DFFE_PN0P_/Q to u_corr/delay_address[1]$_DFFE_PN0P_/D; 120 of 13615 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 27 pins over; worst u_farrow/place20928/X 409.9 fF (at most 300)
    fail recovery/shift/slow_1p08V_125C: -0.033897 ns, adc_rst_n to u_farrow/distance[31]$_DFFE_PN0P_/RESET_B

The worst path runs from the delay index above the memory stack to the address registers in the channel and back,
through nand2_1 and nor2_1 cells that drive 0.18 to 0.25 pF each. The flow estimated wires with the technology
LEF's layer values, which give 0.09 fF/um on Metal3 where extraction finds about 0.18 to 0.2, so placement,
repair and the tree were all sized for half the load. The same error explains run 003's jump from +0.14 ns at
global route to -6.26 ns extracted. The clock tree read 2.64 ns of insertion on the estimate and 2.82 ns
extracted (``make clock-tree`` on 6_final.odb, limit 2.7 ns).

Hold, crossings, equivalence, routing, placement, grid, power (70.2 mW) and IR drop (0.14%) passed. DRC, run
alone afterwards on the same GDS, passed with the main and extra rules in 5,075 s; LVS was not run. Antennas
were left on 14 nets after one repair round, 12 clock pins in the correlator channel had 161 ps of slew at the
typical corner (limit 150), and the comparison with the RTL failed on 49 registers and 10 memory inputs, all
readers of registers that synthesis had merged with an equal one (the top bits of the Gray read pointer, for
example), so that they had no partner in the netlist.

Run 006 takes the platform's correlated layer RC for every estimate and repeats antenna repair up to three rounds.
Run 007 also keeps equal registers apart in synthesis and moves the root mux and gate ahead of the buffers that
the tree builder puts in for the root registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - Global-route overflow
     - 2,728
     - 0
   * - Detailed-route violations
     - 3,768 (stopped)
     - 0
   * - clk_dsp setup, slow
     - +0.479 ns at global route
     - +0.268 ns at global route, -4.840 ns at sign-off
   * - Insertion delay clk_adc / clk_dsp (limit 2.7 ns)
     - 2.48 / 2.51 ns estimated
     - 2.82 / 2.82 ns extracted
   * - Antenna nets
     - not routed
     - 14
