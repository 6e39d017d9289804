Run 010: the tree stage's fanout and far-leaf fix, routed, and the ECO's hold repair on the extraction
=====================================================================================================

Run 009 failed sign-off only on 6 clock leaf buffers at a fanout of 9, and the own clock-tree script read a clk_adc
insertion delay of 2.708 ns against 2.7 ns. The tree stage's fix for both (commit cfe8985: at most 8 loads on a leaf
net, and a leaf buffer more than 400 um from its parent takes a parent of the same level on its own side) had only
been run to the tree stage. Run 010 routes it.

Run 010 was started by ``make signoff THREADS=14`` at 06:49 in a fresh clone of commit 5eba0e0 with no build folder.
Every stage up to ``6_final`` was built there from synthesis on, and none of their inputs changed afterwards. The
ECO stage failed after three rounds (below). Its fix changed only ``flow/eco.tcl``, and the same command was started
again in the same clone at commit eca5c87, so that ``make`` rebuilt ``7_eco`` and everything after it from the
``6_final`` of the first start. Run 010 is therefore not a single clean ``make signoff``: its stages to ``6_final``
come from 5eba0e0 and its ECO, views and sign-off from eca5c87. The flow scripts of those stages are the same in
both commits.

The tree
--------

The tree stage moved 41 of 1,026 leaf buffers to their registers, 13 far registers onto a leaf net with room (at
most 8 loads), and 35 leaf buffers to a parent of the same level on their own side of the memory column, up to
820 um nearer. Its estimate::

    clock clk_adc   2120 registers  insertion 2.085 to 2.386 ns, mean 2.261 ns  skew 0.301 ns
    clock clk_dsp   3699 registers  insertion 2.181 to 2.414 ns, mean 2.332 ns  skew 0.233 ns
    clock hclk       800 registers  insertion 2.242 to 2.269 ns, mean 2.258 ns  skew 0.027 ns
    clock slew: worst 0.093 ns on 6668 register pins, 0 over 0.150 ns

Global routing ended without overflow. Its repair found clk_dsp 2.743 ns short on 106 endpoints and left it at
-0.367 ns on one, with 129 hold buffers. Detailed routing was clean, and two antenna passes left none. The stages
took 1 h 38 min from synthesis to ``6_final`` on 14 threads.

On ``6_final`` and its sign-off extraction the own clock-tree script read::

    clk_adc  insertion 2.653 ns (limit 2.7), register skew 0.407 ns (limit 0.6) PASS
    clk_dsp  insertion 2.548 ns (limit 2.7), register skew 0.373 ns (limit 0.6) PASS
    hclk     insertion 2.328 ns (limit 2.7), register skew 0.042 ns (limit 0.6) PASS

against 2.748, 2.569 and 2.331 ns in run 009. The latest clk_adc register is still in ``u_farrow``
(``t2_q[2]``, 2.653 ns), so the aim of about 2.5 ns is not reached. No clock leaf drives more than 8 pins.

The ECO's hold repair
---------------------

The first start's ECO stage ended after three rounds on the same miss::

    eco check 7_eco_1: setup 0.373 ns, hold -0.039 ns, 0 slew and 1 capacitance violations
    eco check 7_eco_2: setup 0.373 ns, hold -0.041 ns, 0 slew and 0 capacitance violations
    eco check 7_eco_3: setup 0.373 ns, hold -0.040 ns, 0 slew and 0 capacitance violations

The endpoint is ``u_nco/phase[34]`` (SCD), the first register of scan chain 0, fed by the input buffer of
``scan_in[0]``. The flow's constraints leave scan_en free, so the path is timed in clk_adc at the fast corner, where
the register's clock arrives 0.185 ns after the port's reference register. In each round the hold repair listed
the endpoint at -0.041 ns, inserted nothing, and ended at +0.052 ns. Probes on ``7_eco_2`` showed why: the hold
repair estimates afresh every net that repair_design had visited, and that estimate read the arrival at SCD
0.143 ns later than the extraction. A timing report or a second reading of the extraction before the hold repair
changed nothing. Run straight after the extraction was read, the hold repair inserted one delay cell and the
endpoint read +0.225 ns.

``flow/eco.tcl`` now repairs hold first, on the extraction, reads the estimates and the extraction again (without
that, repair_design stopped with RSZ-0074 on a net that the hold repair had split), repairs design rules and setup,
and repairs hold again. On ``7_eco_2`` this ended at +0.262 ns on the endpoint.

The second start (10:30, commit eca5c87) rebuilt only ``7_eco`` and what follows it. Its first round's hold
repair, on the extraction, inserted 70 hold buffers, and the round's detailed routing ended with no violation.
The machine was then shut down before the round's extraction and check had finished, and the build folder was lost
with it, so run 010 has no ECO result, no sign-off, no layout picture and no row beyond ``final`` in ``runs.csv``.
The ECO order was tried on run 010's ``6_final`` only by the probe on ``7_eco_2`` above.

Run 011 repeats the whole run from an empty build folder at commit eca5c87 with ``make signoff THREADS=14``, so that
every stage and the sign-off come from one commit.
