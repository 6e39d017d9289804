Run 018: release 1.1 signed off
===============================

``make signoff THREADS=14`` in a fresh clone of commit 4bf0507 with the locked limits beside it (22:52 UTC). It built
synthesis to the routed database (``6_final``, 42 minutes) without a fault. The ECO then failed twice in ways that the
earlier runs had not shown, and each time the fix was a change of the ECO stage alone. The same build was resumed
with ``make signoff``, which redid only the ECO and what follows it, because every earlier stage's inputs were
unchanged. The last resume, at commit 4847ada, read::

    eco check 7_eco_2: setup 0.513 ns, hold 0.053 ns, 0 slew and 0 capacitance pins inside a 5% margin, 0 fanout violations
    SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    8 passed, 0 failed
    VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners

The lock was compared (the clone had the locked limits beside it). ``make release`` on the same build, from the
project checkout, then read the release bars::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt, levels, faults

The CI script (``.ci/run``) in a clean clone with an empty home directory at four threads passed its four steps
(function 542 s, flow 301 s, early checks 134 s, floorplan 3 s).

The two ECO faults
------------------

First, the ECO's round check counted a fanout of 9 on ``clkbuf_1_1__f_dsp_clk``: three correlator memory clock
pins and six antenna diodes that the router had added, and repair_design leaves clock nets alone, so three rounds
could not mend it. Sign-off counts the same diode pins. The ECO now splits such a clock net: each diode goes with
its nearest load, and a buffer of the driver's size takes one memory and its three diodes (commit 15abd6c)::

    eco: clknet_1_1__leaf_dsp_clk at a fanout of 9, 4 loads moved behind a buffer

Second, with that ECO clean in one round, sign-off failed on the fast-corner hold of one scan input in shift,
cap_adc and cap_hclk (``scan_in[1]`` to ``u_cfg_rx_adc/cfg_bank[23]`` SCD, -0.026 ns). The tester drives scan_in
at test_clk's mean arrival there, while the flow times each scan port on its chain's root clock alone. The ECO now
reads ``flow/hunza_div/eco.sdc``, which adds that hold (commit 4847ada). It is the same kind of miss as run 017's
functional inputs, whose constraint went into ``tree.sdc`` so that every repair sees it. This one sits in the ECO's
constraints because moving it into ``tree.sdc`` would have rebuilt the run from the tree repair on. The next flow
change that rebuilds from there should move it. Its first round read -0.006 ns on a scan path in ``u_loop``
(extracted), and the second round was clean.

Results
-------

.. list-table:: Release 1.0 (run 011) against release 1.1 (run 018)
   :header-rows: 1

   * - 
     - Release 1.0
     - Release 1.1
   * - Synthesized cells, logic cells
     - 65,406, 61,250
     - 49,423, 46,656
   * - Standard-cell area (placed, final)
     - 1,076,044 um2
     - 966,974 um2
   * - Die area, core
     - 3.946 mm2 (2259.84 x 1746.36 um), 3.860 mm2
     - 3.777 mm2 (2210.88 x 1708.56 um), 3.693 mm2
   * - Utilization, aspect
     - 53.67%, 1.294:1
     - 53.15%, 1.294:1
   * - Workload power
     - 70.19 mW
     - 52.08 mW
   * - Clock network
     - 29.78 mW
     - 13.05 mW
   * - Flip-flops (sequential)
     - 26.59 mW
     - 26.31 mW
   * - Combinational
     - 10.43 mW
     - 9.33 mW
   * - Memories
     - 3.39 mW
     - 3.39 mW
   * - Idle power ratio (own script)
     - 8.09% (5.758 of 71.145 mW)
     - 6.47% (3.412 of 52.760 mW)
   * - Setup, worst corner: func, shift, cap_adc, cap_dsp, cap_hclk
     - +0.511, +1.603, +1.603, +0.511, +1.603 ns
     - +0.772, +0.920, +0.920, +0.772, +0.920 ns
   * - Hold, worst corner, every mode
     - +0.066 ns
     - +0.072 ns
   * - Insertion and register skew, clk_adc (own script)
     - 2.625, 0.382 ns
     - 2.360, 0.500 ns
   * - Same, clk_dsp
     - 2.546, 0.373 ns
     - 2.330, 0.577 ns
   * - Same, hclk
     - 2.321, 0.042 ns
     - 2.053, 0.229 ns
   * - Register clock-pin slew, typical
     - 61.5 ps
     - 82.7 ps
   * - Worst slew against its limit (slow)
     - 0.534 of 0.595 ns (u_eb1 A_DIN[12])
     - 0.489 of 0.595 ns (u_eb1 A_DIN[18])
   * - Worst capacitance against its limit (slow)
     - 298.6 of 300 fF (u_corr/place19418)
     - 49.1 of 64 fF (u_eb3 B_DOUT[15]); every pin at least 5% inside its limits
   * - Static IR drop, VDD and VSS
     - 0.097%, 0.079%
     - 0.092%, 0.050%
   * - Wire length
     - 3.47 m
     - 3.19 m

Global route had no overflow (19.3% of the tracks used), the channel fences held 647 and 642 cells (8,528 and 8,320
um2 in 44,588 um2 each), and the root boxes 22 and 27 cells, as the floorplan review's cases P1, P4 and P6 expected.
Power is the sign-off's, with the gate-level workload activity at the typical corner; its clock network holds the
clock buffers and delay cells (12.97 mW in run 017's per-instance table, against 29.6 mW in release 1.0) and the root
gates and muxes. The own scripts passed 8 of 8: xcheck on both netlists, the OCC simulations at zero delay and with
SDF delays (clk_dsp gate latency 0.400 ns slow, 0.158 ns fast), the scan flush through 16 chains, the clock tree,
the utilization and the idle power.

Release 1.1's aims: workload power at most 58 mW (met, 52.08), clock-buffer power at most 15 mW (met), at
most 48,000 logic cells (met, 46,656), insertion about 2.5 ns (2.05 to 2.36 ns), skew at most 0.5 ns per domain (not
met on clk_dsp, 0.577 ns; clk_adc 0.500 ns), clock-pin slew within 150 ps at typical (met), every pin 5% inside its
electrical limits (met), idle ratio within 15% (met), die area at most 3.78 mm2 (met, a sign-off goal).

Not met or not checked
----------------------

- The skew aim of 0.5 ns: clk_dsp reads 0.577 ns, within the specification's 0.6 ns. It stands in
  ``signoff/pending`` with its cause (run 017 record): leaves up to 1,080 um from their parents across the buffer
  column. One attempt was made.
- The run was resumed twice in its own build after ECO-stage fixes, so it is not one uninterrupted ``make signoff``
  from a clean checkout of the tagged commit. The stages up to ``6_final`` ran from the clean clone, and their
  inputs are the same at the tag.
- DRC density: no metal fill, as in release 1.0.
