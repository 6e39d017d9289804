Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding
below was worked through as a concrete case, and the plan was fixed before the RTL was written. A second set of
cases (S1 to S6) was raised later from the plan and the requirements alone, and was handled the same way. Each row
names the testbench run, assertion or flow run that covers it. Testbench runs are named by their plusargs. The
floorplan of release 1.1 (cases P1 to P10) was reviewed the same way, from the requirements and the revised
Floorplan, Clock tree and Power grid sections alone, before its layout was run. The branch enable of release 1.2 (cases E1
to E10) was reviewed from the requirements, the change request and the specification's branch-enable, crossing,
reset and ECO sections alone. Its findings arrived after the RTL patch had been written, and their fixes went into the
specification and the ECO script. Case E11 came from the testbench of the change. Release 1.3's reset-safe crossings
and spare cells (cases F1 to F11) were reviewed from the requirements, the specification and the change alone, after
the RTL and the spare stage were written, and cases E2, E7 and E11 now point at their fix. Release 1.4's metal-only
change (cases G1 to G11) was reviewed from the requirements, the specification and the change alone, after the first
version of the change script had run and before its nets were routed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 15-cycle ISDB-T slot reads 8.127000 MS/s against 8.126984 MS/s written, so a clk_dsp that is 10 to 20 ppm
       slow overflows the buffers within seconds and a backlog never drains.
     - serious
     - The core slot is 13 cycles in both standards (15% spare in ISDB-T), and a slot starts only when all four
       buffers hold a sample.
     - ``test=isdbt`` with clk_dsp 0.5% slow, and the figure ``isdbt_cycles_per_sample``
   * - R2
     - Holding every branch at its mark until all four arrive lets a faded branch stall the FFT port while the other
       buffers overflow. Per-branch tags could also differ by one symbol.
     - serious
     - One common window timing from the peak of the summed metric. Per-branch read offsets are clamped to
       plus or minus 192 samples, and a faded or clamped branch is flagged and stays in lockstep. The tag is the
       common symbol count.
     - ``test=fade``: one branch replaced by noise mid-stream
   * - R3
     - With one lane and a two-entry skid buffer, carrier k+1 leaves 9 cycles after its last branch, against the
       limit of 6.
     - serious
     - A branch's registered ready is high only while none of its beats waits for the lane. Back to back the
       latency is 5 cycles at one carrier per 4 cycles.
     - Latency assertion on every carrier in every run, and the figure ``mrc_latency_cycles`` of ``test=workload``
   * - R4
     - M(n) subtracts products that were never written, so in simulation M goes to X and in silicon its power-up
       contents leave a permanent offset, after reset and after every mode or guard change.
     - serious
     - A fill counter per branch, restarted by reset and by every mode or guard change, adds products only from
       n = N and subtracts them only from n = N + Ng.
     - Gate-level runs from random and all-ones starts, and ``test=mode_change``
   * - R5
     - With Ng = 2048 and a clean guard, Re M reaches 4096 and wraps in 13 bits, so the CORDIC reads pi and the
       loop moves the NCO by half a carrier spacing.
     - serious
     - The moving sums accumulate p/2 in unit steps, range plus or minus 2048, in 13 bits.
     - ``test=clean_8k``: 8K mode, guard 1/4, clean signal, zero offset
   * - R6
     - The buffer column was 690 um wide, but a 685.49 um SRAM with 20 um halos needs 725.5 um.
     - serious
     - The column runs from x 0.26 to 0.99 mm, and channel widths include the halos.
     - Floorplan check in CI on the placed database
   * - R7
     - The correlator memory stack needs about 701 to 721 um of height with its pin channels, but only 440 um lay
       between the south band and the combiner.
     - serious
     - The stack sits on the south edge, y below 0.74 mm, x from 1.28 mm, and the south band ends at x 1.28 mm.
     - Floorplan check in CI on the placed database
   * - R8
     - The clk_dsp pin was on the north edge but its root in the south band, adding about 1.3 mm of trunk
       (0.4 to 0.6 ns) against the 2.7 ns insertion limit.
     - minor
     - The clk_dsp mux, gate and OCC sit beside the pin in the north band.
     - Insertion delay and skew script at the first clock tree, per domain, at the slow corner
   * - R9
     - A registered ready stays high when its domain's gate closes, so a beat is taken but never stored. A poll
       against a gated hclk completes on a frozen hreadyout, and a status read waits for a snapshot that a stopped
       domain never takes.
     - serious
     - Readys fall a cycle before a gate closes and rise only once the clock runs. hclk has no gate. Tuner strobes,
       buffer fill, combiner valids and configuration transfers wake the gated domains through flops on the
       ungated roots.
     - ``test=idle``: both gates close, then a carrier and a tuner burst arrive with polls throughout
   * - R10
     - dsp_rst_n alone clears the read pointer while the front writes, so the front sees several Gray bits change at
       once and a 512-word buffer appears to hold 900 words.
     - serious
     - A reset of either clk_adc or clk_dsp resets both ends of every buffer, each end released through its own
       synchronizer, and writing restarts at the next window mark.
     - ``test=resets``: each reset alone in mid-traffic, and an access in the first cycle after each reset ends
   * - R11
     - When scan_en changes, the gate's test enable and the mux select move in no fixed order, so a runt pulse can
       pass around the launch and capture pair, or the chains shift at 65 MHz.
     - serious
     - In the capture modes only the OCC drives the gate and keeps it closed while the mux changes over, at both
       edges of scan_en. The idle enable is held at zero in test mode, and the flops on the ungated roots stay out
       of the chains.
     - OCC netlist simulation with scan_en edges at several phases of the functional clock
   * - R12
     - In both capture modes test_clk is quiet on the hclk root, and in shift scan_en is high, so no hclk flop ever
       captures.
     - minor
     - A fifth mode, cap_hclk, in which the hclk root takes hclk for its capture pair.
     - cap_hclk timed at both corners by the full sign-off run, and a capture pattern in the scan simulation
   * - S1
     - An offset change makes the Gray read pointer jump by several bits, so the write side can decode a false full
       and drop samples.
     - serious
     - Only the common read position crosses, and it steps by one. The branch offset is added at the SRAM address
       and in the empty test, and the full test reserves 192 words.
     - ``test=fade`` and ``test=workload`` (offsets move while the front writes), where the overflow flags must stay
       clear
   * - S2
     - A glitch-free mux needs edges from both clocks to change over, but in capture test_clk is held quiet and hclk
       gives only two pulses, so the handover eats the capture pair.
     - serious
     - Plain clock muxes, switched only while the gate is closed and test_clk is low. The OCC runs on the
       functional clock ahead of the mux, and the tester keeps a dead time around both scan_en edges.
     - OCC netlist simulation, and the scan simulation's capture pattern
   * - S3
     - After a one-domain reset the branches can restart writing on different symbols, so one buffer fills while
       another waits for its mark and the branches stay a buffer apart.
     - serious
     - After a buffer restart one start tag is chosen for all four branches. Each branch starts writing at its own
       mark with that tag, and reading starts only when all four buffers hold a sample.
     - ``test=resets``
   * - S4
     - Configuration crosses on a toggle without an acknowledge, so two writes one hclk apart cancel while the
       target domain's gate is still opening.
     - serious
     - Configuration transfers return an acknowledge. Writes made while a transfer is outstanding are sent
       together with one new toggle once the acknowledge arrives.
     - ``test=idle``: two writes one hclk apart while the front is stopped
   * - S5
     - Loading every loop register on one clk_adc edge splits the branches at the resampler, because that edge is a
       round boundary only for the stage at the head of the pipeline.
     - serious
     - Each stage loads its own registers when it takes branch 0, so all four branches change on the same tuner
       sample in every stage, within 7 clk_adc cycles of the write.
     - ``test=lockstep``: four equal branches with the frequency loop on must give four equal samples in every
       beat, and an RTL assertion bounds every load at 9 clk_adc cycles in every run (a resampler load on the
       NCO's first sample after a restart by the NCO's count)
   * - S6
     - Status fetched by request wakes the gated domains at every poll, so idle power is lost in exactly the state
       that the gates were meant to stop.
     - serious
     - Each domain pushes its status to hclk when it changes, and a final copy before its gate closes. Polls are
       answered from the hclk copy and never wake a domain.
     - ``test=idle`` (gates stay closed under polling), and the idle power ratio
   * - P1
     - The write and read data pins of a two-port buffer memory alternate bit by bit along its whole 685 um edge, so
       a channel split into a west write side and an east read side would put read registers up to 340 um from
       their pins, on a read path with about 0.5 ns of slack.
     - minor
     - The plan's text was wrong, not the flow: every interface cell is placed at the mean of its own pins inside
       the channel fence. The specification now says so, and budgets about 190 data nets across a channel against
       254 Metal3 tracks.
     - Global route overflow and the clk_dsp read paths of run 018
   * - P2
     - The farthest clk_dsp register is the read register at the east end of u_gdl1, 2.34 mm from the root, not the
       memories at 2.1 mm, and the stated fallback of moving the stack west has only 4 um of room.
     - minor
     - Branch length corrected to 2.34 mm (0.72 to 1.08 ns of wire). The fallback was dropped; release 1.0 met the
       limit on a longer path (2.546 ns).
     - ``make clock-tree`` on run 018
   * - P3
     - test_clk runs about 1.7 mm from the south pins to the clk_dsp and clk_adc roots, about 4 mm to the farthest
       clk_dsp register in shift, and the plan did not say whether the insertion limit applies to it.
     - minor
     - The insertion and skew limits apply to the functional clocks. Chains stay within one domain and the trees'
       means are aligned at the tree stage, so shift-mode timing covers the skew between domains.
     - Shift-mode setup and hold at both corners in run 018's sign-off, and ``make scan-flush``
   * - P4
     - A 107 um channel less two halos gives 67 um, but only whole rows count: 17 rows in channel A and 16 in
       channel B at the stated positions.
     - minor
     - Text corrected to 16 to 17 rows. The channels keep release 1.0's width, whose fences held their cells.
     - Fence lines of the placement log (cells and area per fence) and global route overflow in run 018
   * - P5
     - u_gdl1 stands on the core's south edge, so its south halo lies outside the core and partly outside the die.
     - note
     - Intended: no cell can sit there anyway. The specification says so, and the floorplan check clips the halo at
       the core edge.
     - ``make check-floorplan`` (CI) and ``make utilization``
   * - P6
     - The 70 um clk_dsp root box reaches 1 um into the combiner region and over 23 um of the FFT pins; the clk_adc
       box covers 24 um of the tuner 2 and 3 pins.
     - note
     - Left as it is: the boxes hold 22 and 27 registers and leave the pins' wiring free. The specification says
       so.
     - Placement log (root box lines) and the port budgets of run 018's sign-off
   * - P7
     - The south test pin range ended 1.5 um inside u_gdl1's halo and 6 um past the register band.
     - note
     - The range now ends at 0.600 of the south edge (1326.5 um), 6 um short of the band's east edge.
     - ``make check-floorplan`` (CI, pin sides) on run 018
   * - P8
     - The outline leaves 0.0015 mm2 of headroom at 53%, and the clock-tree allowance was not derived; with release
       1.0's tree the same outline gives 54.0%.
     - note
     - The allowance is now the area of the power tree built on release 1.0's placement (0.020 mm2), and the
       scan-stage area that of the final netlist (0.877 mm2), which gives 2190.72 x 1685.88 um. The floorplan
       check holds the utilization within 4 points of 53%.
     - ``make utilization`` on run 018
   * - P9
     - Arithmetic slips: 1.3:1 of 3.72 mm2 is 2199.84 x 1692.18 um, not 2199.9 x 1692.3, and the region east of
       x = 1331 um is 868.84 um.
     - note
     - Corrected, and the outline derived again from the final netlist as in P8.
     - None needed
   * - P10
     - The plan gave no strap widths or pitches, so the IR-drop budget could not be checked, and a Metal5 pitch over
       73.3 um could miss u_gsum's VDDARRAY! band.
     - note
     - The Power grid section now gives 4.0 um TopMetal1 straps at 75.44 um and 2.2 um Metal5 straps at 30.24 um per
       net, and names VDDARRAY!.
     - Static IR drop and the grid checks of run 018's sign-off
   * - E1
     - The ECO builds the 16 new registers, which reset to 1, on ``sdfrbpq_1``, whose only reset clears Q. As written,
       MRC_CTRL would read 0 after reset and every carrier would leave as 0.
     - serious
     - The registers store their bit inverted, as the patched synthesis maps a register that resets to 1, with an
       inverter where the true value is read. The specification now says so.
     - Equivalence of the ECO netlist with the patched synthesis and RTL, and ``test=ahb`` (reset value 0xF) in the
       gate-level runs of the final netlist
   * - E2
     - A receiver's first load after dsp_rst_n is not qualified by a toggle. A short reset pulse clears the
       acknowledge, the sender takes it as the end of an outstanding transfer and can send the next bank just as the
       receiver loads it.
     - serious
     - Release 1.2 stated a minimum pulse of four hclk cycles. Release 1.3 fixes the cause: the acknowledge is link
       state, which a receiver's reset alone does not clear, and a receiver loads only a bank that a toggle announced,
       with a reload request after its own reset (specification, Crossings). The minimum pulse is one period of the
       reset's own clock.
     - ``test=resets``: each reset alone with a send outstanding, at one period of its own clock and at a long pulse
   * - E3
     - dsp_rst_n in the middle of a carrier drops the beats already taken, so branches resume one carrier apart and
       every later output mixes two carriers. The change request asks for this case and the plan gave no outcome.
     - serious
     - The outcome is stated: the combiner does not realign branches, and the four sources must restart at a common
       carrier after the reset, as the FFT does when it resets with the core.
     - ``test=resets`` with a mask set, sources restarted together after the reset
   * - E4
     - The plan said that the combiner starts after dsp_rst_n with the current BRANCH_EN, and that a write after the
       reset is loaded at the latest with the receiver's first load. Both are wrong when a write waits behind an
       outstanding transfer or comes just after the release.
     - minor
     - Text corrected: the first load takes the last snapshot sent, and a later write comes with its own transfer.
     - ``test=resets``
   * - E5
     - A copy that loads on the edge ending a carrier's last issue cycle gave the next carrier the old value by one
       rule and the new value by another.
     - minor
     - One rule is kept everywhere: a carrier takes the value that the copy holds in the cycle before its first
       issue. At the ports, carriers that start within 0.5 us after a write may take either value, each whole.
     - ``test=combiner``: every carrier must match the model under the old or the new mask, and never the old one
       after the new one
   * - E6
     - After a write that wakes clk_dsp, beats that arrive with the wake-up can issue before the copy loads, so the
       next carrier takes the old value, against the plan's wording.
     - minor
     - Text corrected. Such a carrier takes the old value, and every carrier that starts after the load the new one.
     - ``test=idle`` with a write while clk_dsp is stopped
   * - E7
     - hresetn clears the held bank asynchronously. If it falls while a receiver loads the bank after a toggle, the copy
       can hold a mix of old and reset bits for up to three clk_dsp cycles.
     - minor
     - Release 1.3 fixes the cause: the held bank and the request toggle are link state, which hresetn alone does not
       clear, and a send copies the bank one edge ahead of its toggle, so a bank that a reset edge caught half written
       is never announced.
     - ``test=resets``: hresetn alone with a send outstanding, every carrier checked against the model
   * - E8
     - The clock rule "nearest leaf of its own clock" could take the nets ahead of the root gate, and sink counts read
       once could let four new registers fill one leaf to 11.
     - minor
     - The script takes only leaves of the tree that clocks the unit's registers behind the gate, and counts the sinks
       again after each join.
     - The ECO log (leaf per register) and the fanout check of the ECO's sign-off
   * - E9
     - Two groups can join one chain, and the new chain lengths were not given.
     - note
     - The script writes the chain file again, and the run record gives the chain and position of each group.
     - ``make scan-flush`` through all 16 chains of the ECO netlist
   * - E10
     - No slack was given for the gated lane select, the one timing path that the change lengthens.
     - note
     - The run record gives release 1.1's slack on the path and the slack after the ECO.
     - The ECO's sign-off timing at both corners
   * - E11
     - Found by the testbench, not the review: the plan said that after hresetn the combiner keeps the old mask until
       the reset snapshot sent after the release. In ``test=resets`` the mask went to 0xF 12 clk_dsp cycles after
       hresetn fell, because the sender's reset clears a request toggle that stood at 1, and the receiver loads the
       cleared bank as a new request.
     - minor
     - Release 1.2 gave both outcomes in the specification. Release 1.3 fixes the cause with the link state above:
       hresetn alone leaves the toggle as it was, and the copy loads 0xF with the reset snapshot after the release in
       every case.
     - ``test=resets``: hresetn after an odd and after an even number of transfers, one outcome required
   * - F1
     - A sender's own reset could raise its bank's write enable at the edge where the toggle for its earlier contents
       leaves. A send at H(n) writes the bank and sets ``captured``; hresetn falling just before H(n+1) clears
       ``captured`` and, with ``pending`` reset to 1, raises ``send``. A late-clocked bank flop can then load the
       registers' reset values while the request toggles, and the receiver loads a mix.
     - serious
     - A reset may only lower a write enable: the senders set ``blocked`` on reset and after each send, clear
       ``pending`` and ``running``, and the status sender compares its status with the bank through a register. The
       reset snapshot goes out once ``running`` has risen.
     - The race lies within one edge and no zero-delay simulation shows it, and the sign-off command does not judge
       reset-domain crossings. ``test=resets`` resets each sender 0 to 9 cycles after a write and requires every copy
       to equal a written snapshot.
   * - F2
     - The metal-only rule wired a used register's reset to the nearest reset net of its domain. A field added to a
       held bank would then take hclk_rst_n and be cleared by hresetn alone while a receiver loads it (E7 again), and
       the rule gave no way to build a register that resets to 1.
     - serious
     - The rule names the reset by function: link state takes its crossing's link reset, other registers the reset of
       the registers they extend, and a register that resets to 1 stores its bit inverted with spare inverters.
     - The specification's Spare cells section. A change made by the rule is checked by its own crossing run.
   * - F3
     - After hresetn a status push that was outstanding loads on the fourth hclk edge with its events, while the
       tables said that the copies read 0 until the reload answer.
     - minor
     - The reset table and the interface specification give the first load after the release, an outstanding push
       first, and its events.
     - ``test=resets``: 0 required with no push in flight, a written snapshot otherwise
   * - F4
     - The MRC_CTRL case for dsp_rst_n named the reload answer as the first carrier's mask, while the copy loads a
       transfer that was outstanding at the reset first.
     - minor
     - Text corrected to the value of the first load.
     - ``test=resets``: dsp_rst_n with MRC_CTRL written 0 to 9 cycles before
   * - F5
     - The die goal (3,812,240 um2) was below the die it was derived from (3,812,257.6 um2).
     - minor
     - The goal was set to 3,812,300 um2. Run 024 then read 52.42% on that outline, and the outline was derived again
       from its final database: release 1.1's 2210.88 x 1708.56 um die (3,777,421.1 um2), with a goal of 3,777,500 um2.
     - The goals check of the sign-off run
   * - F6
     - The tie table did not add up, kept one tie per load for the memory delay inputs without a reason, and did not
       account for release 1.2's 4,509 ties.
     - minor
     - Recounted, with the reason for the one row kept at one tie per load (``hresp``). Release 1.2's ties could not
       be counted by class, since its database is not rebuilt; the table gives what its method implies.
     - ``make spares`` (ties at most 8 loads, farthest load)
   * - F7
     - Only the spare registers were placed within 150 um of every register; a register's multiplexer could lie in a
       cluster 150 to 300 um away.
     - minor
     - Each cluster first gets a register set (register, mux2_1, gate), and clusters are sited within 125 um.
     - ``make spares``: register and multiplexer of one cluster within 150 um of every register
   * - F8
     - A metal-only change could not repair its own timing miss: no delay cell and no spare buffer beyond the change's
       own, and the rule sent a miss to ECO rounds that insert new cells. A used register chained after a register
       on another leaf could miss shift hold.
     - minor
     - Two more buf_4 and a dlygate4sd3_1 per region; repair from spares only; a used register joins the chain after
       a register on its own leaf, within 80 um of it, and the change is checked for hold, clock-pin slew and skew.
     - The specification's Spare cells section and ``make spares`` (mix per region)
   * - F9
     - The utilization estimate counted the 0.004 mm2 reserve as cells.
     - note
     - Stated as 52.85%. Run 024 then read 52.42% on the final database, under the floor, because the design grew
       5.2% after detailed placement and not 7.05%. The outline is now derived from run 024's final database
       (specification, Floorplan), with 53.0% expected.
     - ``make utilization`` on the final database
   * - F10
     - The rule for overlapping resets counted one period of the slower clock, a count in another domain's clock.
     - note
     - Overlaps are at least 1 ns or none, stated in both specifications.
     - ``test=resets``: hresetn with dsp_rst_n in both release orders
   * - F11
     - The clock tree text placed the clk_dsp root box inconsistently.
     - note
     - Restated from the release 1.3 database.
     - None needed
   * - G1
     - Two of the changed nets of the first script, ``faded[0]`` (77.2 um) and the receiver's keep select
       ``u_cfg_rx_dsp/net21107`` (1.9 um), have Metal5 and Via4 wiring in release 1.3. The routing stage routes a
       changed net whole on Metal1 to Metal4, so it would take those shapes off and change two held masks.
     - serious
     - The script reads the start DEF and gives a new pin only to nets without wiring on Metal5 or Via4. The keep
       select moves to another net of its buffer tree, and FADED[0]'s repeater takes the flag inverted from an
       inverter load, with a spare inv_1 beside its gate. The script lists any changed net with such wiring.
     - ``8_1_change`` log (no changed net listed), frozen layers Metal5 to TopMetal2 in the sign-off of the change
       (run 030)
   * - G2
     - The spares are chosen without a test of pin access under the held wiring. A held Metal2 wire crosses the
       output pin box of 13 of the 18 used spares, and ``spare_core_9_1/X`` is crossed by ``rs_tag[6]``.
     - serious
     - The router may use Metal1, which reached two of the three blocked outputs of the first route. The third,
       ``spare_core_9_1``, is listed in ``eco/drop_faded/unreachable.txt`` and skipped. A pin-access test inside the
       script is not written, so a new blocked pin is found only by the route.
     - Development routes of run 030: 5, then 4, then 0 violations
   * - G3
     - ``8_1_change`` keeps release 1.3's wiring on the existing changed nets, including branches to pins that left
       them, while the script's comment says the nets lose their wiring.
     - minor
     - The comment now says that the routing stage replaces the wiring, which it does in its scratch session.
     - DRC, LVS and routing opens of ``8_eco`` (run 030)
   * - G4
     - The receiver's bit 164 takes ``dsp_rst_sync_n``, as the patched RTL does, while the rule for changes after
       tape-out and two release 1.4 sentences gave it a link reset.
     - minor
     - The rule now gives a bit of a receiver's copy the reset of that copy, and the release 1.4 text says so.
     - ``test=resets`` of the patched bench with DROP_FADED set, equivalence of ``8_eco``
   * - G5
     - The DROP_FADED hold-select a21o was taken before its register and stood 154.6 um from it.
     - minor
     - The register is taken first and its gates nearest to it: ``spare_registers_2_2``, 124.7 um.
     - ``8_1_change`` log
   * - G6
     - The FADED repeaters hang up to 552 um of new wire on the loop controller's sdfrbpq_1 outputs. On placement
       estimates the flags' slew rises to 0.72 to 0.77 ns and the status sender's paths lose 0.68 ns.
     - note
     - None in the script. The slew and setup checks on the extraction of ``8_eco`` decide it.
     - Electrical and setup groups of the sign-off of the change (run 030)
   * - G7
     - Every timing figure of the review rests on placement estimates.
     - note
     - None before routing.
     - Setup, hold, slew and skew on the extraction of ``8_eco`` (run 030)
   * - G8
     - Two figures of the text differed from the log: the sender's bit comes from the fourth-nearest cluster, and the
       inverters' wires run 322 to 384 um.
     - note
     - Restated.
     - None needed
   * - G9
     - The rule asked the change's crossing check to name each used reset pin, which the sign-off configuration does
       not do.
     - minor
     - The rule now asks the change script's log to name the reset net of each used register, which it does.
     - ``8_1_change`` log
   * - G10
     - The specification and the goal counted 59 changed nets while the rebuilt change had 60.
     - minor
     - Restated from the final script run (61 nets) in the specification and the ``nets_rerouted`` goal.
     - Goals of the sign-off of the change
   * - G11
     - ``dsp_cfg[160]`` to ``dsp_cfg[163]`` keep their names but carry BRANCH_EN and not (DROP_FADED and FADED).
     - note
     - Stated in the specification, since a rename would only move the confusion to the next script.
     - Equivalence of ``8_eco`` with the patched synthesis
