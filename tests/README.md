# Own sign-off scripts

These scripts cover what the sign-off command does not measure: the four-state check after reset, the OCC pulses,
the scan flush, the clock trees, the floorplan utilization and the idle power ratio. `tests/own_signoff.sh` runs all
of them on a build folder and fails if any one fails. Each script prints a PASS or FAIL verdict line, and on a
failure the script exits with 1, so make returns 2.

Every script was run once on a broken copy of a run 005 output, to see it fail. The broken copies differ from the
original in one line or by one group of added cells, and are kept outside the checkout like every other netlist and
database.

| Script | Checks | Command | Broken input | Line printed on it |
|---|---|---|---|---|
| xcheck | No control output, `scan_out` bit or (after the first read) `hrdata` bit is unknown from 600 to 3000 ns after reset, in Icarus | `make xcheck NETLIST=...` | `1_synth.v` with the D input of `u_regs` `irq$_DFF_PN0_` tied to `1'bx` | `xcheck: irq is x at 600.000 ns (after reset)` |
| occ-sim | Each OCC passes exactly one launch and one capture pulse at the functional period per capture, and only test_clk pulses in shift | `make occ-sim NETLIST=...` | `6_final.v` with the GATE pin of `u_clk_adc/g_gate.u_gate/u_cell` tied to `1'b1` | `occ: FAIL cap_adc phase 0/10 fall, 5/10 rise: clk_adc gate passed 19 pulses, expected a launch and a capture pulse` |
| occ-sdf | The occ-sim rule with SDF delays from the sign-off extraction at the slow and the fast corner, and every SDF entry of the probes' cone placed by Icarus | `make occ-sdf NETLIST=... PARASITICS=...` | Run 008's `7_eco` extraction with the capacitance on the output net of `u_clk_adc/g_gate.u_gate/u_cell` raised from 0.0009 to 2.0 (SPEF units of 1.12 and 0.88 pF) in both corner files, which gives the gate 9.9 ns (slow) and 3.2 ns (fast) from CLK to GCLK | `occ: FAIL cap_adc phase 0/10 fall, 5/10 rise shift: clk_adc gate pulse at 310.860 ns in shift is not a test_clk pulse`, then `OCC SDF FAIL: at slow fast (build/run008/7_eco.v)` |
| scan-flush | The chain file matches the netlist's stitching, and every chain shifts a pattern through before and after a capture | `make scan-flush SCAN_NETLIST=... SCAN_CHAINS=...` | `6_final.v` with RESET_B of `u_upd_tx/bank[70]$_DFFE_PN0P_` (chain 5, position 200) tied to `1'b0`; release 1.4's `8_eco.v`, whose used spare registers count as scan registers once clocked, with release 1.3's chain file | `scan: FAIL flush chain 5 (clk_dsp): 229 of 457 bits differ, first at cycle 409 (0, expected 1)`; `chains: 3 scan registers of the netlist are on no chain, first spare_core_9_0` |
| clock-tree | Insertion delay at most 2.7 ns and skew at most 0.6 ns per domain over every clock sink (registers behind and ahead of the root gates, memory clock pins), slow corner with OCV; the spread of the registers behind the root gates is printed beside it | `make clock-tree DB=... SPEF=...` | none needed, since run 031's own database and extraction fail | `clk_adc  insertion 2.297 ns (limit 2.7), skew over all sinks 1.149 ns (limit 0.6), registers behind the root gate 0.477 ns FAIL: skew 1.149 ns over 0.6 ns` |
| utilization | Utilization within 0.5 point of 53% and die aspect within 1% of 1.3:1 | `make utilization DB=...` | `6_final.odb` with 2,432 unconnected `sg13g2_sdfrbpq_1` placed in the core (154,442 um2, 4 points of the core) | `utilization 57.14% (target 53% +/- 2 points) FAIL` (seen with the earlier 2-point band) |
| spares | Every floorplan region holds release 1.2's change and its repair cells in free spare cells (16 `sdfrbpq_1`, 16 `mux2_1`, 14 `a21o_1`, 8 `inv_1`, 9 `buf_4`, 4 `nor2b_2`, 3 `nor4_1`, 2 `and4_1`, 1 `dlygate4sd3_1`), every register lies within 150 um of a free spare register, of a free `mux2_1`, and of one cluster that holds both, spare registers are not dont_touch and every other spare is, and no tie drives more than 8 loads. It prints the reach of every spare type, the spare area against the standard-cell area and the farthest tie load. On a database in which a change has used spares it lists them, and the count and reach shortfalls and the registers beyond reach are printed as findings after the change, not faults | `make spares DB=...` | the roll-in's `3_3_place_dp.odb` with the earlier mix and dealing (7 `buf_4`, no delay cell, the multiplexers dealt round the clusters) | `region core 79 free spares: ... buf_4 7, ... dlygate4sd3_1 0 FAIL`, `reach mux2_1 ... 39 registers beyond 150 um FAIL`, then `SPARES FAIL: 9 faults` |
| idle-power | Idle standard-cell power at most 15% of the workload's, both root gates stopped in idle and running under load, activity annotated and not capped | `make idle-power NETLIST=... SPEF=...` | `1_synth.v` with the GATE pin of the clk_dsp root gate tied to `1'b1` | `FAIL: idle: gated clock u_clk_dsp/g_gate.u_gate/u_cell/GCLK toggles in the idle window` |
| check-views | Every hand-off view is present. The netlists, abstract, timing models and parasitics have the hand-off database's ports and directions, the abstract its outline, pin shapes and obstructions on Metal1 to Metal5 alone, and each timing model its corner's voltage and temperature, with clock latency falling from slow to fast. Each mode's constraints stand alone, read without warnings against the netlist and give the mode's clocks (names, periods, source ports), propagated | `make check-views [VIEWS=...]` | run 008's `hunza_div.lef` with the pin `scan_in[3]` removed | `VIEWS FAIL: hunza_div.lef: port scan_in[3] is missing` |

With the clk_dsp gate held open the idle power ratio rose from 15.32% to 30.79%, and the check also printed
`FAIL: idle power is 30.79% of full load, above 15%`. That case was run before the script learned to read routed
netlists (see below). After that change it was run once more, on run 007's `6_final.v` cut off after line 150,000
in the middle of an instance. It stopped after 4 s with exit code 1 and printed
`FAIL: verilator failed (1)`, quoting `netlist_sim.v:150000:29: syntax error, unexpected end of file`.

## Results on run 021 (branch enable ECO)

`tests/own_signoff.sh build/hunza_div_branch_enable 8_eco build/hunza_div_branch_enable/8_eco_parasitics
build/hunza_div_branch_enable/tb` on release 1.2's hand-off database `8_eco`, the branch enable ECO on run 020's
`7_eco`, with its sign-off extraction and the patched copy's bench for the idle power. The script printed
`8 passed, 0 failed`.

| Script | Input | Verdict |
|---|---|---|
| xcheck | patched `1_synth.v`, `8_eco.v` | `XCHECK PASS` on both |
| occ-sim | `8_eco.v` | `OCC PASS` |
| occ-sdf | `8_eco.v`, slow and fast extraction | `OCC SDF PASS` |
| scan-flush | `8_eco.v`, the ECO's `scan_chains.txt` | `SCAN FLUSH PASS`, 16 chains, 0 errors, chains 9, 13, 14 and 15 four registers longer |
| clock-tree | `8_eco.odb`, slow extraction | `CLOCK TREE PASS`: clk_adc 2.324 / 0.479 ns, clk_dsp 2.266 / 0.450 ns, hclk 2.082 / 0.259 ns (insertion / register skew) |
| utilization | `8_eco.odb` | `UTILIZATION PASS`, 53.21% and 1.294:1 |
| idle-power | `8_eco.v`, typical extraction, the patched bench | `PASS`, ratio 6.49% (3.4397 of 53.0262 mW) |

`make eco-views` and `make eco-check-views` then printed `VIEWS PASS: 15 views, 572 signal ports, clocks of 5
modes, 3 corners`.

## Results on run 020

`tests/own_signoff.sh build/hunza_div` on the hand-off database `7_eco` of run 020 (release 1.1, a clean-checkout
`make signoff` of commit a0d5689), run by `make signoff` beside the sign-off command, with the ECO's last sign-off
extraction (`build/hunza_div/7_eco_parasitics`). The script printed `8 passed, 0 failed`.

| Script | Input | Verdict |
|---|---|---|
| xcheck | `1_synth.v`, `7_eco.v` | `XCHECK PASS` on both |
| occ-sim | `7_eco.v` | `OCC PASS` |
| occ-sdf | `7_eco.v`, slow and fast extraction | `OCC SDF PASS`, gate latency 0.400 ns (clk_dsp, slow) and 0.158 ns (fast) |
| scan-flush | `7_eco.v`, `scan_chains.txt` | `SCAN FLUSH PASS`, 16 chains, 0 errors |
| clock-tree | `7_eco.odb`, slow extraction | `CLOCK TREE PASS`: clk_adc 2.325 / 0.480 ns, clk_dsp 2.266 / 0.450 ns, hclk 2.049 / 0.228 ns (insertion / register skew) |
| utilization | `7_eco.odb` | `UTILIZATION PASS`, 53.17% and 1.294:1 |
| idle-power | `7_eco.v`, typical extraction | `PASS`, ratio 6.45% (3.4112 of 52.9219 mW) |

The view check after it printed `VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners`. The
clock-tree script checks the specification's 0.6 ns; the release's aim of 0.5 ns is not one of its limits, and is
read off the same lines (met in every domain here; run 018 read 0.500 / 0.577 / 0.229 ns and run 019
0.477 / 0.572 / 0.226 ns).

## Results on run 011

`tests/own_signoff.sh build/hunza_div` on the hand-off database `7_eco` of run 011, run by `make signoff` beside the
sign-off command in a clean clone of commit eca5c87, with the ECO's last sign-off extraction
(`build/hunza_div/7_eco_parasitics`). The script printed `8 passed, 0 failed`.

| Script | Input | Verdict |
|---|---|---|
| xcheck | `1_synth.v`, `7_eco.v` | `XCHECK PASS` on both |
| occ-sim | `7_eco.v` | `OCC PASS` |
| occ-sdf | `7_eco.v`, slow and fast extraction | `OCC SDF PASS`, gate latency 0.729 ns (clk_dsp, slow) and 0.278 ns (fast) |
| scan-flush | `7_eco.v`, `scan_chains.txt` | `SCAN FLUSH PASS`, 16 chains, 6,619 scan registers, 0 errors |
| clock-tree | `7_eco.odb`, slow extraction | `CLOCK TREE PASS`: clk_adc 2.625 / 0.382 ns, clk_dsp 2.546 / 0.373 ns, hclk 2.321 / 0.042 ns (insertion / register skew) |
| utilization | `7_eco.odb` | `UTILIZATION PASS`, 53.67% and 1.294:1 |
| idle-power | `7_eco.v`, typical extraction | `PASS`, ratio 8.09% (5.7582 of 71.1454 mW) |

The view check after it printed `VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners`.

## Results on run 009

`tests/own_signoff.sh build/hunza_div` on the hand-off database `7_eco`, run by `make signoff` beside the sign-off
command, with the ECO's last sign-off extraction (`build/hunza_div/7_eco_parasitics`):

| Script | Input | Verdict |
|---|---|---|
| xcheck | `1_synth.v`, `7_eco.v` | `XCHECK PASS` on both |
| occ-sim | `7_eco.v` | `OCC PASS` |
| occ-sdf | `7_eco.v`, slow and fast extraction | `OCC SDF PASS`, gate latency 0.730 ns (clk_dsp, slow) and 0.279 ns (fast) |
| scan-flush | `7_eco.v`, `scan_chains.txt` | `SCAN FLUSH PASS` |
| clock-tree | `7_eco.odb`, slow extraction | `CLOCK TREE FAIL: 1 of 3 domains`, clk_adc insertion 2.708 ns (skew 0.475 ns); clk_dsp 2.568 / 0.393 ns and hclk 2.328 / 0.046 ns pass |
| utilization | `7_eco.odb` | `UTILIZATION PASS`, 53.72% and 1.294:1 |
| idle-power | `7_eco.v`, typical extraction | `PASS`, ratio 8.09% (5.7604 of 71.2024 mW) |

## Results on run 008

`tests/own_signoff.sh build/run008` on the hand-off database `7_eco`:

| Script | Input | Verdict |
|---|---|---|
| xcheck | `1_synth.v`, `7_eco.v` | `XCHECK PASS` on both |
| occ-sim | `7_eco.v` | `OCC PASS` |
| scan-flush | `7_eco.v`, `scan_chains.txt` | `SCAN FLUSH PASS`, 16 chains and 0 errors |
| clock-tree | `7_eco.odb`, `7_eco.spef` | `CLOCK TREE FAIL: 1 of 3 domains`, clk_dsp register skew 0.680 ns (insertion 2.400, 2.655 and 2.111 ns pass) |
| utilization | `7_eco.odb` | `UTILIZATION PASS`, 53.53% and 1.294:1 |
| idle-power | `7_eco.v`, `7_eco.spef` | `PASS`, ratio 8.04% (5.7567 of 71.6065 mW) |

The same clock-tree script read 0.507 ns of clk_dsp skew on run 008's `6_final`, before the ECO added its buffers
for far clock sinks.

## Results on run 005

| Script | Input | Verdict |
|---|---|---|
| xcheck | `1_synth.v` | `XCHECK PASS` |
| xcheck | `6_final.v` | `XCHECK FAIL`, with `scan_out is 00xx000000000000 at 600.000 ns` |
| occ-sim | `6_final.v` | `OCC PASS` |
| scan-flush | `6_final.v`, `scan_chains.txt` | `SCAN FLUSH PASS`, 16 chains and 0 errors |
| clock-tree | `6_final.odb`, `6_final.spef` | `CLOCK TREE FAIL: 2 of 3 domains` (clk_adc 2.818 ns, clk_dsp 2.821 ns, hclk 2.405 ns) |
| utilization | `6_final.odb` | `UTILIZATION PASS`, 53.14% and 1.294:1 |
| idle-power | `6_final.v`, `6_final.spef` | `FAIL: verilator failed (139)`, an internal fault of Verilator 5.046 while it builds the simulator |
| idle-power | `1_synth.v` | `FAIL`, ratio 15.32%, and 5,783 workload clock pins capped below the simulation's activity |

The final netlist fails xcheck on `scan_out[13:12]`. These are driven by `u_corr/delay_read0[4]` and
`u_corr/delay_read1[62]`, the last registers of chains 12 and 13, which load the correlator memories' read data on
every clk_dsp cycle. The memories are never written in this check, so the data stays unknown.

The idle power script keeps its simulator in `build/power/sim`. It used to rebuild it only when a source was newer
than the binary, so a run on an older netlist reused the previous netlist's simulator without saying so (on run
005's `1_synth.v` it reported the broken copy's 30.79%). It now keeps a hash of every source beside the binary and
rebuilds whenever one differs.

## Idle power on a routed netlist

Verilator 5.046 segfaulted in its V3Timing step while it built the simulator from a routed netlist, and reported
`Verilator internal fault` with exit code 139. The fault needs tracing, `-fno-localize` and the V3Gate step
together. We cut run 007's `6_final.v` down by bisection to 47 cells that still raise it: 22 of OpenROAD's input
buffers on `hwdata` and the register write gates of `u_regs` behind them. The synthesized netlist has no input
buffers and always built. With `-fno-gate` the slice, a 103-cell slice and the whole netlist all build, so we now
pass it for every netlist. Verilator warns that this may cause ordering problems, which is why both bench runs
must still print `BENCH PASS` on the netlist.

Two more things kept the script from measuring a routed netlist. OpenROAD's `write_verilog` puts the first pin on
the instance line, which the old line reader did not take for an instance, so instances are now read as whole
statements. The flat instance names also contain the hierarchy divider (`u_corr/u_gdl0/u_macro`), and the SAIF
reader of OpenSTA 3.1.0 cannot parse such a name. The script therefore writes one line per cell pin, with the
toggle density and the duty of the pin's net in the window, and `report_power.tcl` applies them with
`set_power_activity`. Annotated pins now report the origin `user` instead of `saif`, and the script fails if any
line names a pin that the netlist does not have.

Results on run 007's `6_final.v` with `6_final.spef`, typical corner, 80 us of workload and 40 us of idle:

| Window | Standard cells | Sequential | Combinational | Clock | Macros |
|---|---|---|---|---|---|
| Workload | 71.2032 mW | 28.8411 mW | 11.6229 mW | 30.7392 mW | 4.1428 mW |
| Idle | 5.7350 mW | 2.3667 mW | 0.0164 mW | 3.3519 mW | 0.0023 mW |

The script printed `idle_power_ratio_pct 8.05` and `PASS` after 1401 s, 393 s of which built the simulator. Both
root gates were stopped in idle and running under load, 239,291 of 239,708 pins (99.83%) took the simulation's
activity, and no clock pin was capped below it.

On run 007's `1_synth.v` the script still fails as on run 005, with a ratio of 15.29% and 5,819 workload clock pins
capped, since that netlist has no clock tree yet. From that same simulation, the former SAIF path through
`read_saif` gives the same figures as the per-pin lines (20.3713 mW under load, 3.1138 mW idle).

## OCC pulses with delays

`tests/occ/sdf.sh` (`make occ-sdf`) runs the occ-sim bench on a routed netlist with delays. For each corner,
OpenSTA reads the netlist, the corner's Liberty views of the cells and SRAMs and the corner's SPEF from the sign-off
extraction, and writes an SDF (`tests/occ/write_sdf.tcl`). Icarus compiles the kit's cell models in place with
`-gspecify -ginterconnect`, and the SRAM models as occ-sim does. The bench loads the SDF with `$sdf_annotate`. The
slow corner takes the late delays of the SDF (`-Tmax`) and the fast corner the early ones (`-Tmin`). The pass rule is
the one of occ-sim, except that a probe edge may trail its source edge by up to 2.0 ns and a pulse may be 0.1 ns
wider or narrower than its source's high time. The bench also fails if a probe pulse arrives in the same time step as
its clock pin edge. The SDF is written under the port drivers and loads alone, and at the slow corner it is the same
file byte for byte when written under `func.sdc`.

Icarus 13.0 needed three workarounds:

- It splits an SDF instance path at every dot, escaped dots included, so it cannot find a flat name such as
  `u_clk_adc/g_gate.u_gate/u_cell`. The script writes build copies of the netlist and of the SDF in which those dots
  are colons.
- It finds each instance by a linear search of the 74,659 cells of the flat netlist, which takes about 10 ms a lookup.
  With test_mode at 1, as the bench holds it, only 190 cells and 10 input ports reach the three probes. These are the
  roots, the OCC state, gate-enable and scan_en synchronizer flops, the reset muxes, the clock branches and delay
  buffers of those flops, and the input buffers. A cell outside this cone cannot move a probe, so the script cuts the
  SDF down to it (`tests/occ/sdf_cone.py`). OpenSTA finds the cone under case analysis, crossing every input of a
  flop, latch or clock gate. Cells outside the cone run without delays. The whole slow-corner SDF (69,859 CELL and
  164,895 INTERCONNECT entries) took 100 min to load and run, and gave the same pulse times, latencies and enable
  times as the cone to the picosecond. For that run the seven SRAM entries were taken out, because Icarus stops with a
  syntax error at their bus-bit IOPATHs (`A_DOUT[0]`). Its 200 errors were all on INTERCONNECT entries, and the 198
  that named a line were at the block's own output ports and bus inputs.
- It skips COND entries with a warning and has no timing checks. Each of the 76 COND entries in the cone is also in
  the SDF without its condition. The TIMINGCHECK groups are left out, so setup and hold are covered by the sign-off
  timing only. The cell models have a precision of 10 ps, and Icarus rounds every IOPATH delay to it.

Annotation is checked in two ways. With `-sdf-verbose`, Icarus names every INTERCONNECT entry that it places and
every entry that it cannot place. The script fails unless the placed and the skipped COND entries match the SDF's
counts and no error or other warning is printed. The bench prints each probe's latency from its clock pin, which
must not be zero. At the slow corner the clk_adc gate output trails the clk_adc pin by 0.615 ns. This is the SDF's
0.0533 + 0.2950 + 0.0023 + 0.2614 = 0.6120 ns (pin wire, mux, wire, gate) with the two cell delays rounded to 0.30
and 0.26 ns. The fast corner gives 0.243 ns for the SDF's 0.2402 ns, and occ-sim gives zero.

Results on run 008's `7_eco.v` and the run 008 sign-off extraction (`make occ-sdf NETLIST=build/run008/7_eco.v
PARASITICS=...`):

| Corner | Annotated | Probe latency, clk_adc gate / clk_dsp gate / hclk root | Gate enable after the clock pin edge, clk_adc / clk_dsp | Verdict |
|---|---|---|---|---|
| slow, late delays | 190 cells with 408 IOPATH (76 COND skipped), 356 of 356 INTERCONNECT, no error | 0.615 / 0.604 / 0.177 ns | 3.396 to 3.575 / 2.654 to 2.734 ns | `OCC RESULT PASS` |
| fast, early delays | the same entries | 0.243 / 0.233 / 0.073 ns | 1.345 to 1.425 / 1.131 to 1.151 ns | `OCC RESULT PASS` |

The script printed `OCC SDF PASS (build/run008/7_eco.v: slow fast)` after 3 min 21 s. Each corner took about 30 s to
write its SDF, 15 s to compile and 45 s to simulate. Every capture gave its two pulses one functional period apart,
inside the scan_en low window, and no probe pulsed outside shift and its own capture. The gate enables switch while
the clock is high at the gate (7.69 and 4.10 ns), so the gate's latch holds them until the next low phase. In the
first capture of each domain scan_en falls on a clock pin edge. There the pulse pair came one cycle earlier than in
occ-sim (634.365 against 649.130 ns for clk_adc). At the slow corner the falling scan_en reaches the first
synchronizer flop of clk_adc 1.94 ns after its pin, and the clock reaches that flop through the root's delay buffers
after 2.01 ns, so the flop already takes the new value at that edge. OpenSTA reports 147 drivers without parasitics in
the extraction, none of them in the cone.

We also ran the slow corner's bench by hand on the cone SDF with the dots left as written. Icarus placed 238 of the
356 INTERCONNECT entries and printed 405 errors, and the bench alone passed with a clk_adc gate latency of 0.353 ns,
since only the mux had its delay. The script's rule fails such a run on both counts.

# Testbench

`tb/hunza_div_tb.sv` drives the four ports through its agents (`tuner_source`, `fft_monitor`, `mrc_agent`,
`ahb_master`) and judges only what the ports show. The sign-off command builds it with Verilator and runs it once for
each entry of the bench plusargs in `design.json`. A run passes when its last line is `BENCH PASS`. The case files in
`tests/cases/` are generated by `make model` from `model/make_cases.py` and the reference model, and are not edited by
hand. The combiner reference in `mrc_agent` uses the formulas of the model's `combine`, so every carrier is compared bit
for bit under one BRANCH_EN value that the register port has written.

| Run | Simulated | Wall | Checks |
|---|---|---|---|
| `workload` | 3.09 ms | 5.1 s | DVB-T 2K case with both loops against the model and two tuner delay steps (a slip alone, a slip with an offset move), ignored results, busy combiner and polled registers; cycles per sample with a backlog (13), combiner interval (4) and latency (at most 6); the activity for power |
| `isdbt` | 8.62 ms | 19.6 s | ISDB-T with clk_dsp 0.5% slow: cycles per sample with a backlog (at most 15), buffer fill steady, no overflow; TIMING read on every hclk edge across two results, each read PEAK_POS with its own TIMING_ERROR; TIMING, SYMBOLS.RESULTS and LOCKED 0 after RUN is cleared and after hresetn; one clean signal on all four ports, timing right, timing loop on, the summed metric tied with its peak on both sides: TIMING_ERROR 0, PEAK_POS L - 1 and LOCKED on every result; branches 0, 4, -6 and 2 samples apart with the offsets settled and the timing loop stopped, ALIGN_EN cleared and set while the tuner is held one line before each of four marks: each mark read with the next line (SYMBOLS.REF_TAG), its window on the offsets from before the write and the next window on the new ones (four branches equal or not) |
| `open_loop` | 3.85 ms | 8.4 s | every FFT beat of three windows bit for bit against the model, through a test-mode entry of clk_adc with a strobe held on the port while scan_en is high and a capture whose launch edge takes the next strobe; DVB-T with the timing loops at the largest gains, branches 2 and 3 reading 150 and 100 samples behind and writing after branches 0 and 1: no overflow and no window missing |
| `fade` | 6.39 ms | 10.8 s | one branch turned to noise and three tuner delay steps, each slipping the window and moving an offset: FADED, ignored results, IRQ_STATUS write-one-to-clear against result events; the DROP_FADED case |
| `mode_change` | 13 ms | 23.3 s | FFT size and guard changed mid-stream, restarts with tag 2, case checks after each phase; DVB-T 2K guard 1/16, one clean signal 0.47 samples after the guard, timing loop on: TIMING_ERROR 0, PEAK_POS L - 1 and LOCKED on every settled result; DVB-T 2K guard 1/32, one clean signal with the window first several hundred samples off: every used result's TIMING_ERROR and PEAK_POS as the model's (no correction past correct timing, none zero three or more samples off, by the generator's assertion), LOCKED at the end |
| `clean_8k` | 14 ms | 23.3 s | 8K guard 1/4 without offsets: the frequency words stay at FREQ_INIT; ISDB-T 2K guard 1/32, branches 0, 4, -6 and -3 samples apart with the offsets on: no slip or offset move once settled; ISDB-T 2K guard 1/32, one clean signal with the window first several hundred samples off: every used result's TIMING_ERROR and PEAK_POS as the model's, LOCKED at the end |
| `resets` | 6.15 ms | 10.6 s | each reset alone with a send outstanding, short and long, link resets, accesses in the first cycle after each (below) |
| `idle` | 2.94 ms | 4.3 s | both root gates close under polling, wake-ups by configuration writes, carriers and tuner bursts, MRC_CTRL written while clk_dsp is stopped; identical ISDB-T branches: a strobe 60 to 72 cycles after the one before taken or lost on all four alike, and after a 150-cycle pause strobes 12 and 40 cycles apart lose only the first |
| `ahb` | 0.34 ms | 0.6 s | reset values, lanes of byte and halfword writes, read-only and unmapped addresses, IRQ and overflow |
| `combiner` | 0.30 ms | 0.6 s | the model's carrier lists, random valid and ready under random MRC_CTRL writes, all branches off, staggered carriers across a write; test-mode entry with test_clk low: the readys stay high under an offered beat while scan_en is high, then the capture's two pulses take the beat and issue branch 0 on the eighth and ninth edges |
| `lockstep` | 11.69 ms | 24.7 s | identical branches with the frequency loop on: every FFT beat equal across the branches through every update, and through dsp_rst_n and adc_rst_n falling while an update is on its way; then ISDB-T 2K guard 1/16 with every loop on (the looped case `isdbt_2k_g16_loop`): an update staged just after a front restart, three times 30 ns after a 52 ns adc_rst_n pulse and twice five clk_dsp edges after a CTRL write that clears RUN, is loaded in time for the RTL's own assertion, discarded by the reload after adc_rst_n and kept after the configuration restart |
| `shift` | 2.07 ms | 0.4 s | scan flush, or without chains, traffic on all ports on test_clk; the frequency words stay at the reset FREQ_INIT; every buffer overflows, and a restart clears the sticky OVERFLOW flags although test mode masks its buffer reset |

Simulated and wall times are those of one run each in the sign-off command's bench check at 4 jobs on the
development machine, except for `mode_change` and `clean_8k`, whose figures come from one run each of a local
Verilator build of commit 25a3c1d's sources beside three other runs and a layout run (the twelve runs of that build
took 128 s together), `lockstep`, whose figures come from one run of a local Verilator build of the same
sources (two other runs beside it), and `isdbt`, whose figures come from the function check at 8 jobs that first ran
the ALIGN_EN switch case (commit 346ad13), where the twelve runs took 124 s together beside the coverage build. The other eleven runs took 38.8 ms of simulated time and 62 s together in the
sign-off check. That check took 577 s, most of it
the C++ build of the Verilator model, so its wall time is set by the build and by the longest runs (`resets`, `fade`,
`clean_8k`, `open_loop`).

## Reset runs

The configuration, status and loop update crossings are checked through what each copy does at the ports. The clk_dsp
configuration copy shows in the BRANCH_EN value of every carrier, the clk_adc copy in the frequency words that the
front restarts with (FREQ0 to FREQ3 with the loops off), and the status copies in CARRIERS and FREQ0 to FREQ3.

| Case | Pulse | Outcome checked |
|---|---|---|
| adc_rst_n, FREQ_INIT0 to FREQ_INIT3 written back to back 0 to 9 hclk cycles before | one clk_adc period, 200 ns, 1 us, and twice in a row 100 to 280 ns apart | FREQ0 to FREQ3 end as the first n writes for some n of 1 to 4, never a mix or the reset values; FREQ0 read in the first hclk cycle after returns the old copy; an MRC_CTRL write and a tuner strobe in that cycle; the combiner runs through; the next window carries tag 2 |
| dsp_rst_n, MRC_CTRL written 0 to 9 hclk cycles before, carriers back to back (a status push always outstanding) | one clk_dsp period, 100 ns, 1 us | every carrier after the reset under the new mask, none under the reset value; readys low through the third clk_dsp edge after the pin and all four up within 0.2 us; CARRIERS in the first hclk cycle after, and during a long reset, returns the copy from before; DSP_ON reads 1 in the reset |
| dsp_rst_n with MRC_CTRL written inside it and in the first cycle after | 0.6 us | readys as above, then the written value |
| hresetn, MRC_CTRL written 0 to 7 hclk cycles before | one hclk period, 300 ns, 1 us | no carrier that starts in the reset takes F, every carrier from 0.5 us after the pin takes F, MRC_CTRL reads F; a CARRIERS read in the first cycle returns 0 or a snapshot that a toggle announced, never a value outside the counts delivered |
| hresetn after an odd and after an even number of transfers to clk_dsp | 1 us | the same outcome for both; writes in the reset ignored, writes in the first cycle held by hreadyout and then taken; a second zero-wait slave on the bus sees ADC_ON and DSP_ON at 0 on the third edge and 1 on the fourth |
| hresetn with no status push outstanding | one hclk period | CARRIERS and FREQ0 read 0 in the first cycle and the domain's value 0.5 us after the pin |
| hresetn with dsp_rst_n (link reset), registers released first, and twice with clk_dsp released first | 0.5 us overlap | readys stay low while hresetn is low, every carrier after under F |
| dsp_rst_n and adc_rst_n 200 and 300 ns before a loop update shows on FREQ0 (`lockstep`) | one period | branches stay equal on every beat, FREQ0 to FREQ3 never 0 after dsp_rst_n, FREQ_INIT after adc_rst_n, and a later update still arrives |
| adc_rst_n with a loop update staged 27 to 30 ns after the pin rises, its toggle on the next clk_dsp edge (`lockstep`) | 52 ns, rising 8, 11 and 14 ns before the clk_adc edge that registers a strobe | the RTL's 9-cycle assertion on the loop update holds, and FREQ0 to FREQ3 read FREQ_INIT after the reload's restart |

The bench counts the transfers of the clk_dsp configuration sender from its own writes and resets, including the reset
snapshot after hresetn and the answer to each reload request, and knows the count again after a link reset. The odd and
even cases fail if the count does not have the parity they are built for.
