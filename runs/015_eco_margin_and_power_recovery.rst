Run 015: electrical margin and power recovery in the ECO, on release 1.0's routed database
===========================================================================================

Release 1.0 signed off with one pin at 298.6 of 300 fF (``u_corr/place19418``) and a memory input at 0.534 of
0.595 ns (``u_eb1`` A_DIN[12]). We now hold every pin 5% inside its slew and capacitance limits at sign-off, and
tried to recover power after routing by downsizing cells on paths with slack. Both were run on a copy of run 011's
``6_final.odb`` with its sign-off extraction, at four threads.

Electrical margin
-----------------

Every ``repair_design`` now aims inside the limits: 10% at placement, on the tree and at global route, and 20% in
the ECO, whose new wires are only estimated. The ECO sizes up the driver of every pin that the extraction puts
within 5% of a limit, not only those over it. ``flow/eco_check.tcl`` fails a round while any pin on the extraction is
within 5% of a limit, and now also counts fanout over the limit. The three margins are set in
``flow/hunza_div/clock.tcl``.

On run 011's ``7_eco`` with its extraction the check failed as it should::

    u_corr/place19418/X 0.3009 of 0.3000 pF, u_corr/delay_address[3] Q 0.2964,
    u_corr/place19413/X 0.2916, u_corr/delay_address[1] Q 0.2863
    ECO ROUND MISSES: 4 capacitance

No slew pin lay within 5% there (``u_eb1`` A_DIN[12] is 10% inside), and no fanout was over 8. The flow reads
300.9 fF on ``place19418`` where sign-off read 298.6 fF; the cause of that difference was not found. The stages
before the ECO were not run here with their new margins, which run 017 does.

Power recovery
--------------

The first ECO round ran ``repair_timing -recover_power 100`` after its setup repair, down to a setup margin of
0.3 ns, and then repaired setup again. The margin comes from the ECO's history: the largest loss between two rounds'
extractions was 0.243 ns (run 009, round 2), and sign-off read 0.10 to 0.15 ns better than the ECO's own check in
runs 009 and 011.

.. list-table::
   :header-rows: 1

   * - 
     - Run 011 7_eco
     - This round
   * - Workload power, typical (mW)
     - 70.190
     - 70.134
   * - Setup / hold on the extraction (ns)
     - +0.410 / +0.053
     - +0.291 / +0.053
   * - Pins within the 5% margin, fanout over 8
     - 4 capacitance, 0
     - 60 slew, 12 capacitance, 1

Power was read with sign-off's libraries, port loads and workload activity. The recovery resized 991 instances
(436 net downsizes against ``6_final``, mostly nand2_2 to nand2_1 and buf_4 or buf_2 to buf_1) and saved 0.056 mW,
0.08%. Most of the power is in the clock tree and the flip-flops, which it does not touch. It also ignores slew
limits: it weakened the drivers of memory inputs, ``u_eb0`` and ``u_eb1`` A_DIN[12] extracted at 2.22 ns against
0.595, and on the way the recovery check of ``u_upd_tx/bank[39]`` fell to -0.703 ns before the second setup repair
brought the design back to +0.365 ns estimated. The round failed its check, and the round after it was stopped.

The recovery was therefore left out of the flow. A round that repaired slew after it would cost one more ECO round
(about 50 minutes at four threads) for about 0.05 mW. Power is taken back at the tree (run 014) and in synthesis
(run 013) instead.
