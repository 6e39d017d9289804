Run 032: release run of release 1.5 with the diode-free fanout count
====================================================================

``make signoff THREADS=10`` in a fresh clone of commit fae775e, with the locked limits beside it and an empty home
directory, started at 10:34 UTC. The commit changes only the ECO stage against run 031: the fanout of a net is counted
without its antenna diodes, as the sign-off command counts it, and only clock and port nets over the limit are split.
Synthesis to ``6_final`` took 66 minutes, and ``6_final.odb`` has the same SHA-1 as run 031's, so the flow repeats
exactly at ten threads.

ECO rounds
----------

::

    eco check 7_eco_1: setup -0.099 ns, hold 0.017 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    ECO ROUND MISSES: setup -0.099 ns
    eco check 7_eco_2: setup 0.557 ns, hold 0.049 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    ECO ROUND CLEAN

Round 2 was clean, and the stage accepted it by itself in 43 minutes. No net was split, so the diode loop of run 031
(``net22761`` split in three rounds) is gone.

Sign-off
--------

::

    PASS  electrical   46 of 46 items passed, 1046 s
    PASS  slack        93 of 93 items passed, 1048 s
    PASS  mutants      2 of 2 items passed, 2439 s
    SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record read setup +0.731 ns, hold +0.053 ns, workload power 52.03 mW and 50,202 synthesized cells. The own
scripts read idle power 6.77%, utilization 52.91% (aspect 1.294:1), spares 1.61% of the cell area, and xcheck,
occ-sim, occ-sdf and scan flush as passed. The clock-tree script failed as in run 031::

    clk_adc  insertion 2.282 ns (limit 2.7), skew over all sinks 1.135 ns (limit 0.6), registers behind the root gate 0.467 ns FAIL: skew 1.135 ns over 0.6 ns
    clk_dsp  insertion 2.219 ns (limit 2.7), skew over all sinks 1.146 ns (limit 0.6), registers behind the root gate 0.459 ns FAIL: skew 1.146 ns over 0.6 ns
    hclk     insertion 2.054 ns (limit 2.7), skew over all sinks 0.102 ns (limit 0.6), registers behind the root gate 0.102 ns PASS

The memory clock pins arrived at 1.07 to 1.22 ns, against 1.76 to 2.28 ns for the registers. ``make signoff`` ended
with ``Error 1`` from that script, and the run ended at 13:07 UTC.

Memory clock delay
------------------

Run 031's extraction gave every memory 0.92 ns or more of read slack at the slow corner (``u_eb2`` B side 0.919 ns,
``u_eb3`` 0.952 ns, the correlator memories 1.36 ns and more), and over 4.9 ns of setup slack on the write side, so
the memory clock pins can move about 0.6 ns later. A development ECO on run 031's ``6_final`` put up to two delay cells
in front of each memory clock pin until it led the latest register by no more than 0.48 ns on placement estimates.
Round 2 was clean at setup +0.157 ns and hold +0.033 ns, and the clock-tree script passed on its extraction::

    clk_adc  insertion 2.303 ns (limit 2.7), skew over all sinks 0.567 ns (limit 0.6), registers behind the root gate 0.478 ns PASS
    clk_dsp  insertion 2.228 ns (limit 2.7), skew over all sinks 0.463 ns (limit 0.6), registers behind the root gate 0.463 ns PASS

The setup slack fell on the ``u_eb2`` read path (``u_eb2/rd_word[14]``), since its B_CLK had moved 0.80 ns against
0.545 ns on the estimate. Every pin behind two cells moved 0.18 to 0.30 ns more on the extraction than on the estimate,
while the two pins behind one ``sg13g2_dlygate4sd3_1`` (``u_eb0`` and ``u_eb1`` A_CLK) moved within 0.02 ns of it.
Commit b8ceaa7 therefore allows one cell a pin. Run 033 takes it from this run's ``6_final``.

Layout: not committed for this run, since run 033 replaces its ECO.
