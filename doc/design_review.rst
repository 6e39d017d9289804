Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding
below was worked through as a concrete case, and the plan was fixed before the RTL was written. A second set of
cases (S1 to S6) was raised later from the plan and the requirements alone, and was handled the same way. Each row
names the testbench run, assertion or flow run that covers it. Testbench runs are named by their plusargs.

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
       beat, and an RTL assertion bounds every load at 9 clk_adc cycles in every run
   * - S6
     - Status fetched by request wakes the gated domains at every poll, so idle power is lost in exactly the state
       that the gates were meant to stop.
     - serious
     - Each domain pushes its status to hclk when it changes, and a final copy before its gate closes. Polls are
       answered from the hclk copy and never wake a domain.
     - ``test=idle`` (gates stay closed under polling), and the idle power ratio
