Run 006: correlated wire estimates, and a tree that is too slow
================================================================

Run 006 repeated run 005 from the floorplan at commit 3e88e0f, with every estimate taken from the ORFS platform's
correlated layer RC instead of the technology LEF, and with up to three rounds of antenna repair after the detailed
route.

The tree builder now saw real wire delays, and the clock tree came out over the insertion limit::

    clock clk_adc   2108 registers  insertion 2.348 to 2.936 ns, mean 2.513 ns  skew 0.587 ns
    clock clk_dsp   3675 registers  insertion 2.411 to 2.929 ns, mean 2.573 ns  skew 0.517 ns

Tracing the latest paths showed that about 0.55 ns of every gated register's latency lay ahead of the gate: the
port net and the mux output each had two levels of buf_16 that the tree builder put in for the 11 and 16 root
registers (OCC, idle enable, wake-up and reset synchronizers) that share those nets with the mux and the gate.

Global route read clk_dsp at +0.056 ns and hold at +0.049 ns or better at the fast corner, but left 362 overflows
at the correlator memories' pin edges after the repair. The first detailed route stalled there::

    violations 23,120 -> 8,160 -> 7,392 -> 773 -> 576 -> ... -> 519 (passes 9 to 16) -> 745 -> ... -> 607 (pass 28)

It was stopped after 29 passes, so the run has no final database.

Run 007 (commit 638770f) moves the mux input and the gate's clock pin back onto the root nets after the tree is
built, ahead of those levels, and shortens the root registers' delay chains as before. An experiment on run 006's
placement gave 2.56 / 2.55 ns of insertion with that change, and run 007's own tree reads 2.41 / 2.61 ns. Run
007's global route ends with no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Wire estimate
     - technology LEF
     - platform correlation
   * - Insertion clk_adc / clk_dsp at the tree (estimated)
     - 2.48 / 2.64 ns
     - 2.94 / 2.93 ns
   * - clk_dsp setup at global route
     - +0.268 ns
     - +0.056 ns
   * - Global-route overflow after repair
     - 0
     - 362
   * - Detailed route
     - clean in 5 passes
     - stopped at 607 violations after 29 passes
