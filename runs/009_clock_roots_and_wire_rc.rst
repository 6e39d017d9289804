Run 009: clock roots at their ports, fitted wire RC and the ECO in rounds
========================================================================

Run 008 passed setup and hold at sign-off, but its ECO stage had patched the clock tree and the far wires after
routing. The clock buffers that it added gave 234.5 ps of clock-pin slew on 4 pins and 0.680 ns of clk_dsp skew,
and one repair buffer in the correlator stayed at 302.6 fF. Run 009 moves each fix to the stage where its problem
arises. It was built by ``make gds images`` with 10 threads in a fresh clone with an empty build folder, and is the
first run since run 007 built from synthesis on.

Clock roots and leaf buffers
----------------------------

The registers ahead of each root gate (reset synchronizers, OCC, wake-up and idle enable) were placed by their
logic, and on clk_adc they lay in two groups 1,000 um apart. After global placement, ``place_root_cells`` in
``flow/hunza_div/fences.tcl`` finds them on the root mux's input and output nets and puts them in a 70 um box
against the core edge at the clock port, beside the mux and the gate (22 cells for clk_adc, 27 for clk_dsp).

The tree builder keeps its buffers off the correlator's memory stack, channel included. In run 008 it put the leaf
buffers of the channel's registers beside the stack, up to 850 um from them. The tree stage now moves every leaf
buffer to the centre of its registers, and a register that hangs from a higher level of the tree more than 150 um
from its driver moves to the nearest leaf net of the same tree. The stage prints the clock-pin slew of every
register at the slow corner. The ECO no longer adds clock buffers.

Wire estimates before routing
-----------------------------

Run 007 showed that the estimates before routing put the wires round the correlator's memory stack at less than
half their extracted load. The cause is one layer. The ORFS platform's correlation, which the flow read, gives
Metal5 0.086 fF/um, about half of Metal2 to Metal4. We fitted each layer's capacitance to the sign-off extraction of
every 23rd routed net of runs 007 and 008 (``make wire-rc``, ``flow/wire_rc.tcl`` and ``flow/wire_rc.py``)::

    run007_rc.csv: Metal2 0.1880 fF/um, Metal3 0.1925 fF/um, Metal4 0.1677 fF/um, Metal5 0.2055 fF/um
    run008_rc.csv: Metal2 0.1936 fF/um, Metal3 0.1865 fF/um, Metal4 0.1402 fF/um, Metal5 0.2398 fF/um
    all runs: Metal2 1.92611e-04 pF/um, Metal3 1.87945e-04 pF/um, Metal4 1.53082e-04 pF/um, Metal5 2.25217e-04 pF/um
    run007_rc.csv: 2715 nets, ... 26 nets mostly on Metal5: 1.821 and 0.862; mean 0.1840 fF/um
    run008_rc.csv: 2707 nets, ... 32 nets mostly on Metal5: 1.808 and 0.931; mean 0.1831 fF/um

Metal2 to Metal4 agree with the platform within 10%, while Metal5 reads 2.6 times its value. A net that goes round
a memory runs on Metal5 for hundreds of um. ``u_farrow/net18260`` has 876 of its 905 um there, and the global
router's estimate gave it 0.089 pF against 0.258 pF extracted. The flow now sets the fitted values for Metal2 to
Metal5, and 0.1836 fF/um, the mean of both samples, for placement estimates. Clock nets keep their values.

``make wire-estimates`` (``flow/wire_estimates.tcl``) compares both estimates with the extraction on the same nets:
every 37th signal net, and every net whose pins lie on two sides of a memory. The table gives the ratio of
extracted to estimated load over all the nets of a group, and in brackets the ratio that a tenth of them exceed.
The first two columns are run 008's databases read with the platform's and with the fitted values, and the last is
run 009, built with the fitted values.

.. list-table::
   :header-rows: 1

   * - Extracted over estimated load
     - Run 008, platform RC
     - Run 008, fitted RC
     - Run 009
   * - Nets round a memory, global route
     - 1.196 (1.73)
     - 0.994 (1.25)
     - 0.997 (1.26)
   * - Nets round a memory, placement
     - 1.224 (1.78)
     - 1.153 (1.68)
     - 1.145 (1.68)
   * - Sample, global route
     - 0.838 (1.02)
     - 0.745 (0.93)
     - 0.767 (0.96)
   * - Sample, placement
     - 1.092 (1.43)
     - 1.029 (1.35)
     - 1.038 (1.35)

With the fitted values the global router's estimate of the nets round a memory matches their extraction, and
the timing repair after global routing sees their detours. In run 009 it found clk_dsp 2.721 ns short on 106
endpoints and left it at +0.019 ns. Placement estimates still cannot see a detour. The ECO's new wires therefore
take 1.38 times the placement estimate, the ratio that a tenth of the sample exceeded on run 007 (1.38 with the
fitted values) and run 008 (1.35). Run 009 read 1.35 as well.

ECO in rounds
-------------

The ECO (``flow/eco.sh``) now runs in rounds. Each round repairs on the sign-off command's extraction of its
input, routes the changed nets again with up to three antenna passes, is extracted again by the sign-off command,
and is checked for setup, hold, slew and capacitance on that extraction (``flow/eco_check.tcl``). The first clean
round becomes ``7_eco``, and the stage fails after three rounds with a miss left.

The resizer estimates each net it works on afresh, so a driver that is over its limit only on the extracted wire
was left alone. On trial rounds from run 008's ``6_final``, ``u_corr/place20347`` and ``u_corr/place19140`` (both
buf_1) stayed at 300 to 310 fF through two rounds. Each round now first sizes up the driver of every pin that the
extraction puts over a slew or capacitance limit. Its first version left the parasitics out of step
(``EST-0104``), which stopped run 009's first ECO attempt, and the estimates and extraction are now read again
after the sizing.

The run
-------

Run 009 started at commit 90f9d87 with 10 threads and took about 1 h 45 min to ``6_final``. Its ECO stage was
started three times. The first attempt had already repaired and was routing when the sizing of drivers was added
(commit ffd239c), and the second stopped on ``EST-0104`` before routing. The third (commit 4725ee1) ran from
03:41 to 05:07. No stage before the ECO changed between these commits, which the stage stamps confirm, since
``make`` rebuilt only ``7_eco``. ``make signoff`` then ran with 14 threads at commit 72fce44, whose flow is that of
4725ee1.

.. image:: 009_final.png

The tree stage read 0 of 6,668 register clock pins over 150 ps at the slow corner (worst 116 ps), where run 008's tree read 203 ps at
``u_rst_adc/stage1`` in the same way. Global routing ended without overflow, and detailed routing was clean after five passes.
Two rounds of antenna repair took 147 nets to 7 and to none. On the sign-off command's extraction, ``6_final``
read -0.074 ns of setup on 1 endpoint and -0.040 ns of hold on 3, where run 008's ``6_final`` read -0.999 ns on 7
endpoints. The own clock-tree script on ``6_final`` and the same extraction::

    clk_adc  insertion 2.748 ns (limit 2.7), register skew 0.511 ns (limit 0.6) FAIL: insertion 2.748 ns over 2.7 ns
    clk_dsp  insertion 2.569 ns (limit 2.7), register skew 0.393 ns (limit 0.6) PASS
    hclk     insertion 2.331 ns (limit 2.7), register skew 0.046 ns (limit 0.6) PASS

The ECO took two rounds. The first sized up 10 drivers (one, the xnor2_1 ``u_corr/_11904_``, has no stronger
version), inserted 88 buffers for slew and capacitance and 4 for hold, and rerouted 216 nets. Its extraction left
one memory input at 0.62 ns of slew against 0.6 (``u_eb1/u_ram/u_macro/A_DIN[14]``) and one flop output at the
300 fF limit. The second round sized up ``u_corr/delay_address[1]``, inserted 7 buffers and rerouted 17 nets::

    eco check 7_eco_1: setup 0.461 ns, hold 0.027 ns, 1 slew and 1 capacitance violations
    eco check 7_eco_2: setup 0.218 ns, hold 0.027 ns, 0 slew and 0 capacitance violations

Sign-off of run 009
-------------------

``make signoff`` built the views, ran the full sign-off with ``--record`` and the project's own scripts side by
side, then the view check. Its summary line and the recorded figures::

    SIGNOFF FAIL hunza_div (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    setup_slack_ns 0.371622   hold_slack_ns 0.020494   power_mw 70.2573   die_area_um2 3.94649e+06   utilisation_pct 53.72

Setup and hold pass in all five modes at both corners, and so do clocks (no clock pin over 150 ps), slew and
capacitance, sdc in every mode with the new limits, DRC (0 markers, 3,840 s), LVS, antennas, routing, power, IR drop,
gatesim (24 of 24 items) and mutants (28 of 30). What is left::

    fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_leaf_126_adc_clk_regs/X 9 (at most 8), clkbuf_leaf_135_dsp_clk_regs/X 9 (at most 8)
    clk_adc  insertion 2.708 ns (limit 2.7), register skew 0.475 ns (limit 0.6) FAIL: insertion 2.708 ns over 2.7 ns

Both come from the tree stage. The step that moves far registers onto leaf nets counted the driver among a net's
pins and allowed 9 loads, against Liberty's limit of 8. The clk_adc insertion comes from two leaf buffers of
``u_farrow`` west of the buffer memories, which the tree builder fed from ``clkbuf_6_56__f_adc_clk_regs`` at
x = 1015 um, east of them. Their registers arrive about 0.3 ns after the rest of the domain. The fanout row of
``signoff/pending`` and the new clock-tree row were added while the sign-off ran, after the electrical check had
printed. The command had read the list when it started, so electrical counts as failed above, and a later run will
list it as open. ``make signoff`` ended with exit status 2, from the electrical check and the clock-tree script,
after the view check had printed ``VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners``.

The tree stage now allows 8 loads, and gives a leaf buffer more than 400 um from its parent a parent of the same
level on its own side (commit cfe8985). On run 009's placement, with the rest of the flow unchanged, the tree stage
then read::

    clock clk_adc   2120 registers  insertion 2.085 to 2.386 ns, mean 2.261 ns  skew 0.301 ns
    clock clk_dsp   3699 registers  insertion 2.181 to 2.414 ns, mean 2.332 ns  skew 0.233 ns

against 2.085 to 2.627 ns for clk_adc in run 009. A trial run with it was stopped in detailed routing to free the
cores for the sign-off, so the change has not been routed or extracted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (7_eco)
     - Run 009 (7_eco)
   * - Setup / hold, sign-off
     - +0.085 / +0.060 ns
     - +0.372 ns / +0.020 ns
   * - Clock pins over 150 ps, typical
     - 4 (234.5 ps)
     - 0
   * - Capacitance / slew violations, slow
     - 1 / 0
     - 0 / 0
   * - Fanout violations
     - 0
     - 6 (clock leaf buffers at 9)
   * - Insertion, clk_adc / clk_dsp / hclk, own script
     - 2.400 / 2.655 / 2.111 ns
     - 2.708 / 2.568 / 2.328 ns
   * - Skew, clk_adc / clk_dsp / hclk, own script
     - 0.420 / 0.680 / 0.048 ns
     - 0.475 / 0.393 / 0.046 ns
   * - ECO rounds, clock buffers added
     - 1, 10 clock nets split
     - 2, none
   * - Idle power ratio
     - 8.04%
     - 8.09%
   * - Utilization
     - 53.53%
     - 53.72%

Not run or not checked: the release run (``make release``), which compares its figures with this record and would
take another 80 minutes; DRC density; and the 147 drivers that OpenSTA reported without parasitics when it read run
008's sign-off SPEF on its own, where the sign-off parasitics check finds every net complete.
