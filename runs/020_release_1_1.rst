Run 020: release 1.1 signed off from a clean checkout, with the skew trim
=========================================================================

``make signoff THREADS=12`` in a fresh clone of commit a0d5689 with the locked limits beside it and an empty home
directory, started at 02:58 UTC and left to run to its end: no stage was resumed or rebuilt by hand. It read::

    eco check 7_eco_2: setup 0.531 ns, hold 0.053 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    8 passed, 0 failed
    VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners

The lock was compared (``PASS lock 3 of 3``), the kit's extra DRC rules ran (862 rules, 0 markers, 1,748 s), and
``--record`` wrote ``runs/signoff.csv``. The record was committed with ``signoff/pending`` emptied (commit 0fe9f16),
and ``make release THREADS=12`` on the same build, from the project checkout, read::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the kit's extra DRC rules for a design of over 10,000 cells (its own note); the
``make signoff`` above ran them. Commits a0d5689 and 0fe9f16 differ only in ``runs/signoff.csv`` and
``signoff/pending``, and the tag ``v1.1`` is on the record commit that follows them, which changes only records and
documents.

What changed from run 019
-------------------------

Run 019 (``runs/019_clean_run.rst``) was the same flow without the trim and read register skew 0.477 / 0.572 ns on
clk_adc / clk_dsp, against the aim of 0.5 ns. The tree stage balances on placement estimates, and on run 018 those
estimates missed each clk_dsp branch's extracted arrival by -0.13 to +0.21 ns, which is as wide as the aim. Two
kinds of group set the extracted spread: 20 single registers that the tree builder hangs on trunk buffers
(``clkbuf_7_*``), 0.2 to 0.26 ns ahead of the domain's mean for want of a leaf level, and buf_2 leaves at the ends of
long branches, up to 0.32 ns behind it. Commit a0d5689 trims the skew in the ECO, on the sign-off extraction, in the
functional mode (specification, Clock tree). It was judged first on run 018's ``6_final`` in a build of its own: one
ECO round read clk_adc 0.324 ns and clk_dsp 0.408 ns with the own clock-tree script, and ``signoff run --only
timing,clocks,electrical`` passed there (setup +0.701 ns, hold +0.057 ns).

In run 020 the first ECO round read the routed database at clk_adc 0.480 ns (within the aim, left alone) and
clk_dsp 0.571 ns, and trimmed clk_dsp::

    eco clock clk_dsp: 32 buffers on late branches one size larger, 13 cells in front of 13 early registers
    eco clock clk_dsp: register skew 0.408 ns after the trim, on estimates for the changed nets

That round's check found one signal net, ``u_corr/place21523``, at a fanout of 12 after the router's antenna repair;
the second round's repair mended it and read clk_dsp at 0.451 ns on the new extraction. The trim cost 0.15 mW of
clock power (own idle script, workload window: clock 13.61 mW against run 019's 13.45).

Results
-------

.. list-table:: Release 1.0 (run 011) against release 1.1 (run 020)
   :header-rows: 1

   * - 
     - Release 1.0
     - Release 1.1
   * - Synthesized cells, logic cells
     - 65,406, 61,250
     - 49,423, 46,656
   * - Standard-cell area (final)
     - 1,076,044 um2
     - 967,650 um2
   * - Die area, core
     - 3.946 mm2 (2259.84 x 1746.36 um), 3.860 mm2
     - 3.777 mm2 (2210.88 x 1708.56 um), 3.693 mm2
   * - Utilization (own script), aspect
     - 53.67%, 1.294:1
     - 53.17%, 1.294:1
   * - Workload power
     - 70.19 mW
     - 52.24 mW
   * - Clock network
     - 29.78 mW
     - 13.22 mW
   * - Flip-flops (sequential)
     - 26.59 mW
     - 26.31 mW
   * - Combinational
     - 10.43 mW
     - 9.32 mW
   * - Memories
     - 3.39 mW
     - 3.39 mW
   * - Idle power ratio (own script)
     - 8.09% (5.758 of 71.145 mW)
     - 6.45% (3.411 of 52.922 mW)
   * - Setup, slow corner: func and cap_dsp / shift, cap_adc, cap_hclk
     - +0.511 / +1.603 ns
     - +0.803 / +0.909 ns
   * - Hold, worst corner (fast), every mode
     - +0.066 ns
     - +0.068 ns
   * - Insertion and register skew, clk_adc (own script)
     - 2.625, 0.382 ns
     - 2.325, 0.480 ns
   * - Same, clk_dsp
     - 2.546, 0.373 ns
     - 2.266, 0.450 ns
   * - Same, hclk
     - 2.321, 0.042 ns
     - 2.049, 0.228 ns
   * - Register clock-pin slew, typical
     - 61.5 ps
     - 82.9 ps
   * - Worst slew against its limit (slow)
     - 0.534 of 0.595 ns (u_eb1 A_DIN[12])
     - 0.470 of 0.595 ns (u_gsum A_DIN[1])
   * - Worst capacitance against its limit (slow)
     - 298.6 of 300 fF (u_corr/place19418)
     - 50.1 of 64 fF (u_eb2 B_DOUT[14]); every pin at least 5% inside its limits
   * - Static IR drop, VDD and VSS
     - 0.097%, 0.079%
     - 0.071%, 0.050%
   * - Wire length
     - 3.47 m
     - 3.19 m

Global route used 19.34% of the tracks with no overflow; the channel fences held 647 and 642 cells (8,528 and 8,320
um2 in 44,588 um2 each), as in runs 018 and 019 (the placement picture is the same as run 018's). Power is the
sign-off's, with the gate-level workload activity at the typical corner; the clock network holds the clock buffers,
delay cells and trim cells and the root gates and muxes. Coverage 97.52% of lines and 96.67% of branches; mutants
28 of 30 caught in this draw (18 of 20 in control). The own scripts passed 8 of 8: xcheck on both netlists, the OCC
simulations at zero delay and with SDF delays, the scan flush through 16 chains, the clock tree, the utilization
and the idle power. The CI script (``.ci/run``) in a clean clone of commit 0fe9f16 with an empty home directory at
eight threads passed its four steps (function 333 s, flow 322 s, early checks 112 s, floorplan 3 s).

Pictures: ``runs/020_final.png`` (routed, after the ECO) and ``runs/020_placed.png``.
