Integration notes
=================

Hunza-DIV is one flat hard block, ``hunza_div``, placed once per die between the four tuner ADC interfaces and the
FFT. It runs on three asynchronous functional clocks and a scan clock, and each functional clock has its own reset.
What is seen at each port and register is specified in the interface specification, and the function behind it in
the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Frequency
     - Setup / hold uncertainty
   * - ``clk_adc``
     - ADC PLL
     - 15.380 ns
     - 65.016 MHz (8 x the ISDB-T sample rate)
     - 400 ps / 50 ps
   * - ``clk_dsp``
     - system PLL
     - 8.203 ns
     - 121.905 MHz (15 x the ISDB-T sample rate)
     - 250 ps / 50 ps
   * - ``hclk``
     - AHB fabric
     - 16.666 ns
     - 60 MHz
     - 500 ps / 50 ps
   * - ``test_clk``
     - chip test controller
     - 40.0 ns
     - 25 MHz
     - 500 ps / 50 ps

The three functional clocks are asynchronous to one another, and the block makes no assumption about their phase.
Every crossing between them is inside the block. The chip supplies the free-running PLL outputs and the AHB clock,
and the block does its own gating.

Each clock enters a ``clock_control`` instance placed beside its pin. Its root mux selects the functional clock or
test_clk. On clk_adc and clk_dsp the mux is followed by exactly one clock gate, the root gate, and every register of
the domain sits behind it. In functional mode the gate follows the domain's idle enable, and in test mode it follows
the domain's on-chip clock controller (OCC). The hclk root has the mux and no gate, so the AHB port never stops.

.. list-table::
   :header-rows: 1

   * - Clock
     - Root mux (sg13g2_mux2_2)
     - Root gate (sg13g2_lgcp_1)
     - Gate driven by
   * - clk_adc
     - ``u_clk_adc/u_mux/u_cell``
     - ``u_clk_adc/g_gate.u_gate/u_cell``
     - idle enable in func, OCC in test
   * - clk_dsp
     - ``u_clk_dsp/u_mux/u_cell``
     - ``u_clk_dsp/g_gate.u_gate/u_cell``
     - idle enable in func, OCC in test
   * - hclk
     - ``u_clk_hclk/u_mux/u_cell``
     - none
     - none

The idle-enable flop, the wake-up flops and the OCC of clk_adc and clk_dsp are clocked ahead of the gate. clk_adc and
clk_dsp must therefore keep running while the block is idle and through every test mode. The block's own trees start
at the root cells. The specification limits their insertion delay to 2.7 ns and their skew to 0.6 ns in each domain at
the slow corner. The mean clock arrival at each domain's registers, which the port budgets count from, is written at
the head of every constraint view.

Idle
----

With ``CTRL.IDLE_EN`` set, each of the clk_adc and clk_dsp domains stops its own clock at the root gate once it has
been quiet for 64 cycles. The clk_adc domain is quiet when no tuner strobe arrives and no configuration or status
transfer is in flight. The clk_dsp domain is quiet when all four buffers are empty, the combiner holds nothing, no
combiner input is valid and no transfer is in flight. A tuner strobe, a buffer that starts to fill, a combiner valid
or a register write starts the clock again within a few cycles.

The combiner's readys are low while its clock is stopped, so the sender simply waits. The tuner port has no
handshake, and the samples that arrive before the clk_adc gate opens are dropped, normally the first strobe after the
pause. All four branches drop the same samples, so they stay aligned, and the loops take up the timing step at the
next symbol. AHB polls are answered from copies in the hclk domain and never wake a stopped domain. The specification
limits idle standard-cell power (tuners quiet, registers polled) to 15% of full load.

Resets
------

``adc_rst_n``, ``dsp_rst_n`` and ``hresetn`` are active low and may be asserted at any time, asynchronously. Each is
released inside the block through a two-flop synchronizer on its domain's root clock, on the second rising edge after
the pin rises, so the chip needs no synchronizer of its own. A reset of either clk_adc or clk_dsp also resets both ends
of the four elastic buffers. The configuration, status and loop update crossings keep their handshake through a reset
of one domain alone and are cleared only when both of their domains are in reset together. No port accepts a transfer
while the logic behind it is in reset. Each pin must stay low for at least one period of its own clock (15.4 ns for
adc_rst_n, 8.2 ns for dsp_rst_n, 16.7 ns for hresetn). Two pins whose low times overlap must overlap by at least 1 ns,
and at power-up all three are low together (specification, Resets).

.. list-table:: Reset of one domain alone, as seen at the ports
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Ports of its own domain
     - Other ports
   * - adc_rst_n
     - Tuner strobes are ignored during the reset and until the internal release. The first strobe after the release
       is captured, and the front restarts.
     - FFT beats stop at once, because the buffers reset, and resume with a window tagged 2. The combiner and AHB
       ports carry on. Status reads return the old front status until the front's first snapshot after the reset.
   * - dsp_rst_n
     - ``fft_valid``, ``fft_start``, every ``mrc_inK_ready`` and ``mrc_out_valid`` are low during the reset. The readys
       rise once the configuration copy has loaded, within 0.2 us of the pin rising (release 1.2: the sixth clk_dsp
       edge), so a beat offered in the first cycle after the reset waits and is taken.
       Beats held inside the combiner are lost, and CARRIERS restarts at 0. The combiner does not realign the
       branches, so the four stream sources must restart at a common carrier. The first FFT beat starts a
       window with tag T, two more than branch 0's tag at the reset (modulo 128).
     - The tuner port keeps capturing, and writing into the buffers restarts at tag T. The AHB port carries on, and
       status reads return the old core status until the core's first snapshot after the reset.
   * - hresetn
     - ``hreadyout``, ``hresp`` and ``irq`` are low during the reset. ``hreadyout`` rises on the third hclk edge after
       the pin rises, so a transfer started in the first cycle after the reset waits and then takes effect. The
       registers take their reset values.
     - Both domains receive the reset configuration, with RUN at 0, so the front writes nothing and the FFT port stays
       quiet until software sets RUN again. The combiner carries on, and combines every branch again
       (MRC_CTRL 0xF) from the carrier after the load. Until that configuration arrives the domains keep their state.
       It arrives within 0.5 us after the pin rises, whatever the number of earlier transfers. Status reads return 0
       until each domain has answered with a fresh snapshot, within the same 0.5 us.

The per-port rules in full are in the interface specification, section Reset behaviour per port. In test mode the
synchronizers are bypassed and the resets act straight from the pins. They also reset the OCCs, so a domain's reset
pin must stay high through a capture of that domain.

Port timing
-----------

Budgets are external delays counted from the mean clock arrival at the block's registers, not from the clock pin. An
input budget is the time after a clock edge at the registers by which the chip must present the input at the pin. An
output budget is the part of the period that the chip keeps for the path from the pin to its own register. The
minimum delay is zero at every port. Every input goes straight into a register and every output comes straight from
one, except the AHB read data, which passes the read mux after a registered address.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (share of period)
     - Output delay (share of period)
     - Output load
   * - tuners
     - clk_adc
     - 6.9 ns (45%)
     - none
     - none
   * - FFT
     - clk_dsp
     - none
     - 3.3 ns (40%)
     - 10 fF
   * - combiner inputs (``mrc_inK_*``)
     - clk_dsp
     - 3.3 ns (40%)
     - 4.1 ns (50%)
     - 20 fF
   * - combiner output (``mrc_out_*``)
     - clk_dsp
     - 3.3 ns (40%)
     - 4.1 ns (50%)
     - 20 fF
   * - AHB-Lite
     - hclk
     - 8.3 ns (50%)
     - 8.3 ns (50%)
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - root clock of the chain
     - half the period (50%)
     - half the period (50%)
     - 10 fF
   * - ``test_mode``, ``scan_en``, ``test_cap_*``
     - test_clk
     - 20 ns (50%)
     - none
     - none

The combiner's outputs carry twice the load of the others, because the demapper is across the die. Every input,
clocks included, is assumed to be driven by an sg13g2_buf_4. The resets are asynchronous inputs, constrained to reach
every register within one clk_dsp period (8.203 ns) and not checked for hold.

In scan shift every root runs on test_clk, and every functional port is driven and sampled by the tester at half the
shift period (20 ns). In func and in the captures each scan port is timed on the root clock of its chain.

Outline and pins
----------------

The core is 2190.72 x 1685.88 um, a whole number of sites and rows (4564 sites of 0.48 um by 446 rows of 3.78 um), as
in releases 1.1 and 1.2. The specification derives it in its Floorplan section from the cell area of a final
database, spare cells and shared ties included, and the memories, at 53% and 1.3:1. A margin for the pins surrounds
it, 10.08 um (21 sites) on the west and east sides and 11.34 um (3 rows) on the south and north. The die is therefore
2190.72 + 2 x 10.08 = 2210.88 um wide and 1685.88 + 2 x 11.34 = 1708.56 um high, or 3.777 mm2 at 1.294:1, and the
core's south-west corner sits at (10.08, 11.34) um. Release 1.0 was 2259.84 x 1746.36 um (3.946 mm2).

Signal pins on the west and east sides are on Metal3 (horizontal), and those on the north and south sides on Metal2
(vertical). Every group is held to a range of its edge and kept 20 um from the corners, and the pin placer spaces the
pins within the range. The exact positions are in the abstract view. Ranges below are die coordinates in um, from the
south on the west and east sides and from the west on the north and south sides.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Range (um)
     - Pins
     - Count
   * - West
     - Metal3
     - 345.3 to 921.6
     - ``tun2_*``, ``tun3_*``
     - 40
   * - West
     - Metal3
     - 932.4 to 963.6
     - ``clk_adc``, ``adc_rst_n``
     - 2
   * - West
     - Metal3
     - 973.5 to 1549.7
     - ``tun_strobe``, ``tun0_*``, ``tun1_*``
     - 41
   * - North
     - Metal2
     - 282.8 to 1289.4
     - ``fft_*``
     - 105
   * - North
     - Metal2
     - 1300.2 to 1352.0
     - ``clk_dsp``, ``dsp_rst_n``
     - 2
   * - North
     - Metal2
     - 1362.8 to 2190.5
     - ``mrc_in*``
     - 204
   * - East
     - Metal3
     - 827.6 to 1685.7
     - ``mrc_out_*``
     - 51
   * - South
     - Metal2
     - 20.6 to 838.4
     - AHB-Lite and ``irq``
     - 87
   * - South
     - Metal2
     - 849.2 to 891.2
     - ``hclk``, ``hresetn``
     - 2
   * - South
     - Metal2
     - 901.2 to 1326.5
     - ``test_clk``, ``test_mode``, ``scan_en``, ``test_cap_*``, ``scan_in``, ``scan_out``
     - 38

The layout holds spare cells for later metal-only changes: clusters of ``spare_*`` cells in every region of the
floorplan, their inputs tied low and their outputs open, on no clock tree and no scan chain (specification, Spare
cells). They draw leakage only. A change made from them keeps every cell and its place and touches wiring alone.

Tuner branches 0 and 1 face the upper buffer pair and branches 2 and 3 the lower one. Each clock pin sits between the
groups it serves, and its root cells are placed beside it. Signals route on Metal1 to Metal5 only. The abstract
blocks Metal1 to Metal5 over the whole outline and nothing above, where TopMetal1 carries only the supply straps.

Power grid
----------

The block has one supply, ``VDD``, and one ground, ``VSS``. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are
tied to them inside the block. The grid has three layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Connects to
   * - Metal1
     - horizontal rails on the rows
     - 0.44 um
     - 3.78 um (one row)
     - TopMetal1, by stacked vias under each strap
   * - Metal5
     - horizontal straps
     - 2.2 um
     - 30.24 um
     - TopMetal1, and every SRAM's Metal4 supply pins
   * - TopMetal1
     - vertical straps
     - 4.0 um
     - 75.44 um
     - the block's supply pins

The TopMetal1 straps are the block's supply pins, and the chip's grid lands on them from above. The Metal5 pitch puts
a strap of each net on the SRAMs' shortest supply pin. The grid is built after scan insertion, and the stage checks
that every supply is connected.

The specification limits static IR drop to 3% of the supply on each rail. The block is flat, so it holds the whole 3%
at its own level, with each net fed at its TopMetal1 pins. Drops add across levels, so the drop in the chip's grid up
to those pins comes on top of the block's.

Run 020's sign-off (release 1.1) read a static drop of 0.071% (0.85 mV) on VDD and 0.050% (0.60 mV) on VSS, each fed
at its TopMetal1 pins with ideal supplies: the block uses about 2.4% of the 3% limit (0.071 of 3 points). The drop in the chip's grid up to
the pins is not in that figure.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - test_cap_adc
     - test_cap_dsp
     - test_cap_hclk
     - Clock at the roots
   * - func
     - 0
     - 0
     - 0
     - 0
     - 0
     - functional clocks, gates driven by the idle enables
   * - shift
     - 1
     - 1
     - as in the pattern set
     - as in the pattern set
     - as in the pattern set
     - test_clk at 25 MHz on every root, gates open
   * - cap_adc
     - 1
     - 0
     - 1
     - 0
     - 0
     - two clk_adc pulses from the clk_adc OCC, other roots on a quiet test_clk
   * - cap_dsp
     - 1
     - 0
     - 0
     - 1
     - 0
     - two clk_dsp pulses from the clk_dsp OCC, other roots on a quiet test_clk
   * - cap_hclk
     - 1
     - 0
     - 0
     - 0
     - 1
     - two hclk pulses from the chip's test controller, other roots on a quiet test_clk

One domain is captured at a time. test_mode and the test_cap pins are static for a whole pattern set, and every test
pin is 0 in functional operation. Sixteen scan chains run from ``scan_in`` to ``scan_out``, about 400 flops each.
No chain mixes clock domains, and none ends on a synchronizer's first stage. The flops clocked ahead of the root gates
(OCC state, idle enable and wake-up flops) see the free-running clock in capture and are kept out of the chains. The
stitched order is written to ``build/hunza_div/scan_chains.txt``. Release 1.2's ECO appends its 16 registers to
chains 9, 13, 14 and 15 (4 each, in their own domain) and writes the new order to
``build/hunza_div_branch_enable/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - 0 to 4
     - clk_adc
   * - 5 to 13
     - clk_dsp
   * - 14 and 15
     - hclk

Scan shift runs on test_clk with scan_en high, and every root passes it. The root muxes are plain muxes, so each may
change over only while its gate is closed and test_clk is low. The OCCs take care of the gate, and the tester keeps
test_clk quiet around every scan_en edge.

A capture of clk_adc or clk_dsp goes as follows, in the captured domain's clock cycles:

#. Shift in with test_clk, ending with test_clk low. Keep it low from here to step 5. scan_en must have been high
   for at least 3 functional cycles since test-mode entry or the domain's last reset, since the OCC counts a fall of
   scan_en only after it has seen scan_en high.
#. After 4 cycles, lower scan_en.
#. The OCC takes scan_en through two synchronizer flops, closes the gate for 2 cycles, moves the mux to the
   functional clock, and after 2 more cycles opens the gate for exactly 2 cycles. The launch and capture edges are
   the eighth and ninth rising edges after scan_en falls (one edge later if the first synchronizer flop misses),
   one functional period apart.
#. Hold scan_en low for 20 cycles, then raise it. The OCC moves the mux back to test_clk and opens the gate again.
#. Keep test_clk low for 8 more cycles, then shift out.

The functional clock of the captured domain runs freely throughout, since its OCC runs on it. The other functional
clocks may run as well, since their roots are on test_clk.

hclk has no OCC, and its root mux follows scan_en directly in cap_hclk. The chip's test controller must therefore
give the two hclk pulses itself, and keep hclk and test_clk low while scan_en changes. The simulated sequence stops
hclk low, waits 4 hclk periods, lowers scan_en, waits 4 more, gives two hclk pulses at the 60 MHz period, waits 4,
raises scan_en and waits 4 before the shift. Outside that window hclk can run freely.

The OCC simulation (``make occ-sim``) runs both sequences on a netlist, with the scan_en edges of each clk_adc and
clk_dsp capture at ten phases of the captured clock. It checks that each OCC passes exactly one launch and one
capture pulse at the functional period per capture, and that only test_clk pulses reach the roots in shift.

Hand-off views
--------------

``make views`` writes the views of the hand-off database (``build/hunza_div/7_eco.odb``, after the ECO stage) into
``build/hunza_div/views/``. When the database exists, the views take it as it stands and the flow is not run again.
A build folder without it runs the flow first. Any single view can be built by naming its path as the make target.

Each release's views come from its own commit, with the same file names:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit (tag)
     - Views
   * - 1.3
     - the release commit of the README (``v1.3``)
     - ``make views`` at that commit: ``build/hunza_div/views/``
   * - 1.2
     - bec1e88 (``v1.2``)
     - ``make eco-views`` at that commit: ``build/hunza_div_branch_enable/views/``, the branch enable ECO on release
       1.1's database
   * - 1.1
     - a0d5689 (``v1.1``)
     - ``make views`` at that commit: ``build/hunza_div/views/``
   * - 1.0
     - eca5c87 (``v1.0``)
     - ``make views`` at that commit

Release 1.3 is a new layout, not an ECO of release 1.2, so its views replace release 1.2's in full: every cell
and net moves, while the outline and the pin ranges stay those of releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``hunza_div.gds``
     - layout of the hand-off database, as streamed by ``make gds``
   * - ``hunza_div.v``
     - netlist without supply pins, fill cells removed
   * - ``hunza_div_pg.v``
     - netlist with supply pins
   * - ``hunza_div_slow.spef``, ``hunza_div_typ.spef``, ``hunza_div_fast.spef``
     - sign-off extraction at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - ``hunza_div_func.sdc``, ``hunza_div_shift.sdc``, ``hunza_div_cap_adc.sdc``, ``hunza_div_cap_dsp.sdc``,
       ``hunza_div_cap_hclk.sdc``
     - standalone constraints of each mode, written by write_sdc on the hand-off netlist with propagated clocks. Port
       delays are resolved against the final clock arrivals, the mean arrival of each clock at slow_1p08V_125C, which
       the file's header lists.
   * - ``hunza_div.lef``
     - abstract with the pins on the sides and layers above, supply pins on TopMetal1, obstructions on Metal1 to
       Metal5
   * - ``hunza_div_slow.lib``, ``hunza_div_typ.lib``, ``hunza_div_fast.lib``
     - timing models from the func constraints and the corner's extraction, each written in a session with only that
       corner loaded. The clock pins have no driving cell, so that the chip's own clock driver is counted once.
       ``VDD`` and ``VSS`` are supply pins.

``make check-views`` reads the views back and compares their ports, directions and clocks with the netlist.
``make signoff`` builds every stage to GDS and all the views, then runs the full sign-off with ``--record``, the
project's own scripts (``tests/own_signoff.sh``, described in ``tests/README.md``) and the view check. Every part
runs, and any failure fails the target. ``make release`` runs the sign-off command's release bars on the same build.

.. list-table:: Results handed over with the views
   :header-rows: 1

   * - Result
     - Command
     - Input
   * - OCC pulses, zero delay
     - ``make occ-sim NETLIST=build/hunza_div/7_eco.v``
     - hand-off netlist
   * - OCC pulses, with delays
     - ``make occ-sdf``
     - hand-off netlist, SDF from the sign-off extraction at the slow and the fast corner
   * - Idle power ratio
     - ``make idle-power NETLIST=build/hunza_div/7_eco.v SPEF=build/hunza_div/7_eco_parasitics/typ_1p20V_25C.spef``
     - hand-off netlist and extraction, typical corner, activity from the testbench's workload

Open items
----------

Release 1.3 is signed off: release run 029, a clean-checkout ``make signoff`` and ``make release`` of commit 46a0262
(tag ``v1.3``), SIGNOFF PASS in both, own scripts 9 of 9 and the view check passing (README, runs 025 to 029). Its
views replace release 1.2's. ``signoff/pending`` is empty. What integration should know is still open:

- MRC_CTRL. The chip's software writes BRANCH_EN before the carriers that it must govern, at least 0.5 us ahead.
  Carriers that start within 0.5 us after a write take the old or the new value, each whole. After hresetn the
  combiner takes 0xF again within 0.5 us after the pin rises.
- Resets. Each reset pin must stay low for at least one period of its own clock, and after dsp_rst_n the FFT and the
  other combiner stream sources must restart at a common carrier.
- Metal fill and density. The GDS holds no fill, and the kit's density rules were not run on it. Fill the block's
  area with the chip and check density there; keep fill out of the SRAMs' obstructions.
- The kit's extra DRC rules ran in ``make signoff`` and in run 021 and passed; the release run leaves them out at this
  size.
- Margins of release 1.3 (run 029): functional setup +0.693 ns, fast-corner hold +0.070 ns, register skew 0.375 /
  0.398 / 0.216 ns, clock-pin slew 94.5 ps at most. Margins of release 1.2 (run 021): register skew 0.479 / 0.450 / 0.259 ns on clk_adc / clk_dsp / hclk against the
  0.6 ns limit (0.5 ns aimed at), setup +0.523 ns in func and cap_dsp (the combiner's gated lane select), fast-corner
  hold +0.068 ns, the worst clock-pin slew 102 ps at a register that the ECO added, and the ``u_gsum`` memory input
  A_DIN[1] at 0.470 ns of slew against 0.595 ns at the slow corner. Every pin lies at least 5% inside its slew and
  capacitance limits. The Liberty views carry the block's own clock latency.
- The README's Status section lists the same items with the verification ones.
