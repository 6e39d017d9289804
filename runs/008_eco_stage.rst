Run 008: the ECO as a stage, chains that end on settled registers
=================================================================

Run 007's sign-off left setup 1.915 ns short on 23 clk_dsp endpoints, with 18 slew and 11 capacitance
violations and 6 clock pins over the 150 ps slew target. Every one of them sits on a wire that the global router
takes round the correlator's memory stack, which the estimates before routing do not see. We repair them on the
routed database, with the sign-off command's own extraction, in a stage of the flow (``flow/eco.tcl``, ``make
eco``). The hand-off database is now ``7_eco``, and ``make gds`` ends there.

The ECO reads the placement estimate for every net first and the extracted SPEF over it, so that the nets that the
repair creates or changes get an estimate while all others keep their extracted values. Without the estimate,
new nets had no wire load at all, and the run 005 trial left 2.4 ns slews on memory inputs. Extraction gave 1.13
times the estimated wire capacitance on run 007 (1,988 sampled nets) and 1.35 times or more on a tenth of them, so
the estimate for new wires is raised by that factor. Leaf clock nets whose far registers read over 0.15 ns of slew
at the slow corner get a buffer at those registers. Repair then runs with 20% slew and capacitance margins and a
setup margin of 0.3 ns, and the changed nets are routed again with antenna repair.

Trials on run 007
-----------------

The first trial put the clock buffers on the memories' clock pins too. That took 0.3 to 0.45 ns from their lead
on the registers, and hold failed at the correlator memories' inputs::

    hold/func/fast_1p32V_m40C: -0.090448 ns, u_corr/product_address[4]$_DFFE_PN0P_/Q to u_corr/u_gsum/u_macro/A_ADDR[4]
    setup/func/slow_1p08V_125C: -0.77048 ns, u_corr/delay_index[2]$_DFFE_PN0P_/Q to u_corr/product_code[0]$_DFFE_PN0P_/D

The setup path still ran through u_corr/_08224_ (a nand3_1), whose net crosses from the channel at y = 257 um to
the logic north of the stack at y = 722 um. It reads 277 fF routed against 110 fF estimated, since the router goes
round the memories. The second trial leaves the memories' clock pins alone, and adds the margins above.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (run 007)
     - 6_final
     - ECO, first trial
     - ECO, second trial
   * - Setup, slow
     - -1.915 ns, 23 endpoints
     - -0.770 ns, 2 endpoints
     - pass
   * - Hold
     - pass
     - -0.090 ns, 14 endpoints (memory inputs)
     - pass
   * - Slew violations, slow
     - 18
     - 4
     - 0
   * - Capacitance violations, slow
     - 11
     - 9
     - 2 (311 and 301 fF against 300)
   * - Clock pins over 150 ps, typical
     - 6 (210 ps)
     - 4 (174 ps)
     - 2 (162 ps)

Run 008
-------

Run 008 started from global placement at commit 07e70b5 with the new stitching, and took the ECO as its last stage
(commit 5c91bdb). Chains now end on a register that has a reset and whose data cone starts only at ports and
registers with one. Run 007's chain 8 ended on u_eb2/rd_word[20], which loads memory data, and now ends on
u_aligner/buffers_empty. Xcheck passes on 6_final and on 7_eco.

.. image:: 008_final.png

The stages up to 6_final came out close to run 007. The tree read 2.51 and 2.53 ns of insertion at its own
estimate, global routing ended at +0.006 ns on clk_dsp, detailed routing was clean in six passes, and three rounds
of antenna repair took 125 nets to 3, 1 and 0. The final stage's nominal extraction gave -0.339 ns of setup on 4
endpoints. The ECO split 10 leaf clock nets, resized 9 cells, inserted 103 buffers for slew and capacitance, 1
for setup and 27 for hold, and routed 288 nets again. One round of antenna repair took its 17 nets to none, and
routing ended with no violation::

    setup clk_dsp      WNS    0.544 ns  TNS      0.000 ns  failing endpoints 0
    hold fast clk_dsp   WNS    0.034 ns  TNS      0.000 ns  failing endpoints 0

Sign-off of run 008
-------------------

The full sign-off run (``signoff run signoff/hunza_div.toml -D build=build/run008 -j 11 --record``) judged
7_eco in all five modes at both corners. Setup and hold pass everywhere, as do antennas, routing, LVS, the
gate-level bench on both netlists (24 of 24 items, with the new chain flush in test=shift), power, IR drop,
equivalence, crossings, coverage and mutants. DRC passes on the main and extra rules (4,632 s for the whole run). The summary
line and the recorded figures::

    SIGNOFF FAIL hunza_div (not signed off): 25 passed; failed: slack; open: clocks, electrical, sdc
    setup_slack_ns 0.084954   hold_slack_ns 0.059648   power_mw 70.6489   cell_area_um2 1.07056e+06

What is left::

    capacitance/func/slow_1p08V_125C: 1 pins over; worst u_corr/place20347/X 302.6 fF (at most 300)
    slew/func/typ_1p20V_25C: 234.52 ps (at most 150), u_rst_adc/stage1$_DFF_PN0_/CLK; 4 of 6668 pins over
    clk_dsp  insertion 2.655 ns (limit 2.7), register skew 0.680 ns (limit 0.6) FAIL: skew 0.680 ns over 0.6 ns

The slack item reports a failure only because its pending row had nothing left under it, and the row is gone.
The clock findings both come from the ECO's buffers for far clock sinks. One buffer serves clk_adc's far root
registers, which lie in two groups about 1,000 um apart, so its own net runs the whole way (10 antenna diodes
on it). The buffers in the correlator channel add about 0.17 ns to their registers, which takes clk_dsp's skew
from 0.507 ns on 6_final to 0.680 ns. The stage should split far sinks by group and feed each new buffer from the
leaf buffer's input net, so that the far sinks keep the same number of levels. That change has not been run.

The idle power ratio, measured for the first time on a routed netlist, is 8.04%. Xcheck, the OCC simulation,
the scan flush and utilization (53.53%) pass.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 007 (6_final)
     - Run 008 (7_eco)
   * - Setup, slow
     - -1.915 ns, 23 endpoints
     - pass
   * - Hold
     - +0.029 ns
     - pass
   * - Slew / capacitance violations, slow
     - 18 / 11
     - 0 / 1
   * - Clock pins over 150 ps, typical
     - 6 (210 ps)
     - 4 (234.5 ps)
   * - clk_dsp insertion / skew, own script
     - 2.478 / 0.508 ns
     - 2.655 / 0.680 ns
   * - Xcheck on the final netlist
     - fail (scan_out[8])
     - pass
   * - Idle power ratio
     - not measured (Verilator fault)
     - 8.04%
