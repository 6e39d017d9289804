Run 026: second release run of release 1.3, stopped in the ECO stage
=====================================================================

``make signoff THREADS=12`` in a fresh clone of commit 95d28ed (run 025's spare fix), with the locked limits beside it
and an empty home directory, started at 01:40 UTC. The flow routed clean, and the ECO stage then ended after its
three rounds with the same misses in each, so make stopped before the sign-off command ran::

    eco check 7_eco_1: setup 0.422 ns, hold -0.006 ns, 4 slew and 0 capacitance pins inside a 5% margin, 1 fanout violations
    eco check 7_eco_2: setup 0.415 ns, hold 0.057 ns, 4 slew and 0 capacitance pins inside a 5% margin, 1 fanout violations
    eco check 7_eco_3: setup 0.416 ns, hold 0.057 ns, 4 slew and 0 capacitance pins inside a 5% margin, 1 fanout violations
    eco: misses left after 3 rounds, see build/hunza_div/7_eco_3_check.log

Global route had read -0.103 ns on clk_dsp after repair (run 025: -0.149 ns), and the spare stage placed 592 cells.

Causes
------

The fanout miss moved from net to net. Round 2 found ``fanout27290/X`` at 9 loads against 8, and its repair_design
gave the net a new buffer, ``fanout27292``, with exactly 8 loads. The round's antenna repair then put a diode on the new
net, so round 3 found ``fanout27292/X`` at 9. The ECO already split clock nets whose diodes take them over the limit,
but signal nets were left to repair_design, which fills a new buffer to the limit again.

The slew miss stayed on one net. ``u_corr/_05733_`` drives a long net to an xnor2, an and2 and a diode. Round 1 sized
it from nor3_1 to nor3_2, which took the extracted slew from 3.71 ns to 2.39 ns, still inside the 5% margin of the
2.51 ns limit. No stronger nor3 exists, and repair_design judges the net on its estimates, which put it under the
margin, so no round buffered it.

Fix and test
------------

Commit 9a2fe25 changes ``flow/eco.tcl`` in two places. The diode split now takes any net whose diodes bring it over
the fanout limit, and a driver that has no stronger cell gets a buf_4 beside it that takes all its loads. Clock paths
are excepted, since a buffer there would move a root's arrival. One more round with that script on this run's
``7_eco_3`` read::

    eco: no stronger cell than sg13g2_nor3_2 for u_corr/_05733_, 3 loads moved behind a sg13g2_buf_4
    eco: net27275 at a fanout of 9, 2 loads moved behind a buffer
    eco detailed routing: 0 violations
    eco check 7_eco_t_1: setup 0.415 ns, hold 0.057 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations

That round was a test on a failed run's database, not a release. The release run was started again from a clean
checkout of 9a2fe25 (run 027).
