Run 027: third release run of release 1.3, stopped in the ECO stage
====================================================================

``make signoff THREADS=12`` in a fresh clone of commit 9a2fe25 (run 026's ECO fix), with the locked limits beside it
and an empty home directory, started at 03:11 UTC. Its stages up to ``6_final`` had the same inputs as run 026's and
routed clean again. The first ECO round stopped::

    eco: u_corr/net26209 at a fanout of 18, 14 loads moved behind a buffer
    eco: u_farrow/net21998 at a fanout of 14, 8 loads moved behind a buffer
    eco: net26223 at a fanout of 14, 10 loads moved behind a buffer
    eco: u_corr/net22129 at a fanout of 13, 8 loads moved behind a buffer
    [ERROR RSZ-0211] sg13g2_sdfrbpq_1 is not a buffer.

Cause and fix
-------------

Commit 9a2fe25 had widened the diode split from clock nets to every net with a diode on it. On ``6_final`` that took
nets that are over the limit by their own loads, which repair_design had always buffered, and it used the driver's
cell as the new buffer, which fails where the driver is a register. Run 026's test of 9a2fe25 had started from its
``7_eco_3``, where no such net was left, so it did not show this. Commit 58e732b splits a signal net only when its
loads other than diodes are within the limit, and it uses a buf_4 where the driver is not a buffer.

Development check of 58e732b
----------------------------

The build of run 027 was carried on with 58e732b's ``flow/eco.tcl`` copied in (``make signoff`` again, which
started at the ECO stage, since nothing before it had changed). This is a development check, not a release run::

    eco check 7_eco_1: setup 0.367 ns, hold -0.007 ns, 0 slew and 0 capacitance pins inside a 5% margin, 1 fanout violations
    eco check 7_eco_2: setup 0.359 ns, hold 0.030 ns, 0 slew and 0 capacitance pins inside a 5% margin, 1 fanout violations

Round 1 split 21 nets and the slew misses of run 026 were gone. The fanout miss in both checks is one long net in the
correlator, ``u_corr/net24088`` (driven by ``u_corr/place24105``). Round 1 split it from 9 loads, the round's antenna
repair then put diodes on it again (12 loads at round 2), round 2 split it again, and round 3 found it at 9. Each
split leaves the net one load under the limit, while the router may add several diodes to it after the reroute.

Round 3 split it once more and was clean::

    eco: u_corr/net24088 at a fanout of 9, 2 loads moved behind a buffer
    eco check 7_eco_3: setup 0.368 ns, hold 0.029 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    eco: round 3 is clean

So the ECO stage of 58e732b ends clean from this ``6_final``, but in the last of its three rounds, which leaves no
round in hand. The views and the sign-off run of this development build followed. When this record was written the
sign-off run had not ended (drc was still running), and it had already failed one group::

    FAIL  parasitics   0 of 3 items passed, 618 s
            fail slow_1p08V_125C: 1 of 58334 loaded nets have no or partial parasitics (unrouted or open?): net27190

26 other groups had passed, gatesim, mutants and rtl among them. The own scripts passed 9 of 9, with ``SPARES PASS``
(farthest register 146.2 um from a free spare register and multiplexer) and utilization 53.06%. Net ``net27190`` is
not yet traced. It is probably a net that a split in the last ECO round made and the reroute left open, which the
round check cannot see, since it reads timing only.

Next
----

A split should leave the net room for the diodes that the reroute can add to it, or the split buffer should take the
net's far loads so that the long wire, and with it the antenna, moves off the net. Either would give the ECO a round
in hand, and needs a test from ``6_final`` through all rounds before the next clean-checkout run, which is the
release run of release 1.3.

Trace of net27190
-----------------

Traced in the next session on this build's databases. ``net27190`` first appears in ``7_eco_1``: round 1's diode
split moved 14 of the 18 loads of ``u_corr/net26209`` (4 gates and 14 diodes, all from the routing stage's antenna
repair) behind a buffer, and that round's repair_design then split the new net by fanout and gave six of the diodes
a buffer of their own, ``fanout27207`` (buf_1). Its output, ``net27190``, has no load other than the diodes
``ANTENNA_283``, ``287``, ``289``, ``293``, ``295`` and ``296``. In the routed DEF its wires form two pieces that meet
only inside the Metal1 pin of ``ANTENNA_287``, on two rectangles of that pin (vias at x 1881.12, y 263.34 um and x
1881.60, y 261.66 um). The slow corner's SPEF of ``7_eco_3`` joins diode ``*113325:A`` only to node ``*52364:58``, cut
off from the driver, and the sign-off command's parasitics group named the net in the reports of all three round
extractions (``7_eco_1_parasitics`` to ``7_eco_3_parasitics``). ``flow/eco.sh`` read only the SPEF files of those
extractions and the timing round check, so it took round 3.

Fixes (run 028's record has their check): a round is clean only if the parasitics group passed on its extraction,
and the nets that the group names are rerouted in the next round (4f97fb6); a buffer or inverter that drives only
diodes is removed with them (4f97fb6); the remaining diodes are renumbered so that the router's antenna repair finds
its next names free (4a7ee99).
