# Hunza-DIV

Hunza-DIV is the pre-FFT alignment and maximum-ratio combining block of a four-tuner ISDB-T/DVB-T diversity
demodulator, in IHP SG13G2. A time-shared front on the 65 MHz ADC clock derotates and resamples the four tuner
streams, four SRAM elastic buffers carry them into the 122 MHz core clock, guard-interval correlators and a loop
controller steer every branch onto one common FFT window, and after the FFT a maximum-ratio combiner merges the four
branches carrier by carrier. Registers sit on a 32-bit AHB-Lite port. The block is one flat level, `hunza_div`, with
seven SRAM macros.

![Routed layout of release 1.3's first release run 025, with the spare cells and their ties circled in blue, the elastic-buffer memories on the west and the correlator memories in the south-east corner](runs/025_final.png)

**Release 1.3** is the block's next tape-out database, rebuilt from synthesis. It carries release 1.2's per-branch
combining enable (`MRC_CTRL` at 0x034, `BRANCH_EN`, reset 0xF) in the committed RTL, configuration, status and loop
update crossings whose handshake survives a reset of one domain alone (specification, Crossings and Resets), and spare
cells in every floorplan region for a later metal-only change (specification, Spare cells). Release 1.2 was the branch
enable as a functional ECO on release 1.1's routed database.

## Releases

| Release | Commit (tag) | Sign-off run | Rebuild |
|---|---|---|---|
| 1.3 | not yet released | runs 025 to 027 (not signed off) | `make signoff` on a clean checkout of its commit |
| 1.2 | bec1e88 (`v1.2`), run at 48a1d2a | run 022 | `make signoff` at that commit: release 1.1's flow, then the ECO (`make eco-eco`) |
| 1.1 | a0d5689 (`v1.1`) | run 020 | `make signoff` at that commit |
| 1.0 | eca5c87 (`v1.0`) | run 011 | `make signoff` at that commit |

Each rebuild needs the locked limits beside the checkout, as the sign-off command compares them.

## Targets and results

Every limit is the specification's; the aims are the project's own. Release 1.3's figures come from run 025
(`runs/025_first_release_run.rst`), a clean-checkout `make signoff` of commit 3604ef9 whose sign-off passed and whose
own spare check failed. The spare stage and the ECO stage changed after it (runs 025 to 027 say why), so release
1.3's own figures will come from its release run. Release 1.2's figures are run 022's.

| Target | Limit or aim | Release 1.3 (run 025, not released) | Release 1.2 (run 022) | Status |
|---|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV, extracted | slack >= 0; func at least release 1.2's +0.523 ns | +0.636 ns (func and cap_dsp, ``u_loop/branch[1]`` to ``offset_next[1]``) | +0.523 ns | met; release 1.1 read +0.803 ns |
| Hold, every mode and corner | slack >= 0 | +0.037 ns (shift, fast) | +0.068 ns | met |
| Insertion delay per domain, slow | <= 2.7 ns | 2.520 / 2.255 / 2.048 ns | 2.324 / 2.266 / 2.082 ns | met |
| Register skew per domain, slow | <= 0.6 ns, 0.5 ns aimed | 0.507 / 0.414 / 0.221 ns | 0.479 / 0.450 / 0.259 ns | met; clk_adc 7 ps over the aim |
| Register skew after the tree, after detailed routing, after the ECO's trim | reported | 0.383 / 0.333 / 0.204 (estimate); 0.624 / 0.528 / 0.222; 0.507 / 0.414 / 0.221 ns | | reported |
| Routing, DRC (862 rules), LVS, antennas | clean | 0, 0, 12 of 12, pass | the same | met |
| Power, workload | <= 58 mW | 52.21 mW | 52.34 mW | met |
| Static IR drop | <= 3% | 0.062% (0.746 mV) | 0.071%, 0.050% | met |
| Idle standard-cell power | <= 15% of full load | 6.89% | 6.49% | met |
| Throughput and latency | 13 / 15 cycles a sample, 4 cycles a carrier, 6 cycles | 13 / 13, 4, 5 | the same | met |
| Bench, gate-level runs, coverage, mutants | pass; 90% lines and branches; 85% and 70% | 18 of 18, 24 of 24, 97.60% / 96.77%, 29 of 30 and 16 of 20 | pass | met |
| Equivalence, crossings, structure | pass | pass, 15 of 15, pass | pass | met |
| Utilization | 53.0 +- 0.5% | 53.08% on the 2190.72 x 1685.88 um core | 53.21% | met |
| Spare cells, count, mix and reach | derived in the specification | 598 cells, 1.59% of the cell area; one register 150.5 um from a free spare register | none | missed in run 025; the fix of 95d28ed read 146.2 um at detailed placement |

Run 025's sign-off read `SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`, with the lock compared, and its own scripts passed 8 of 9 (spares failed).

## Status

Release 1.3 is **not signed off**. Release 1.2 is signed off (run 022, tag `v1.2`), and release 1.1 (run 020) and
1.0 (run 011) before it.

Done for release 1.3: the roll-in of the branch enable; the reset-safe crossings, which close review cases E2, E7 and
E11 at their cause; their bench (bench 18 of 18; coverage 97.60% lines and 96.77% branches; the release mutant draw
29 of 30 and 16 of 20 in control, the `--seed 2` draw 26 of 30 and 16 of 20, its mutant 104 now caught by the lockstep
run); the spare stage and its check; shared ties; register skew after each stage; the review of the change (cases F1
to F11 of `doc/design_review.rst`) and its fixes. The functional setup target is met (+0.636 ns in run 025).

Three clean-checkout release runs were made in this round, and none is the release:

- Run 025 (3604ef9) signed off, and the own spare check failed on one root-box synchronizer (fixed in 95d28ed).
- Run 026 (95d28ed) stopped in the ECO stage after three rounds on a diode-fed fanout miss and a nor3_2 slew (fixed in
  9a2fe25, and one round on its database was clean).
- Run 027 (9a2fe25) stopped in its first ECO round with RSZ-0211, since the widened diode split took a register's net
  (fixed in 58e732b). The rest of that build was carried on with 58e732b's ECO as a development check, whose third
  and last ECO round was clean at setup 0.368 ns and hold 0.029 ns on the round check. Its sign-off run then failed
  the parasitics group on one net without parasitics (`net27190`, not yet traced), while its own scripts passed 9 of
  9 (`runs/027_release_run_eco_error.rst`).

Open:

- The clean-checkout `make signoff` and `make release` of the release commit, and tag `v1.3`.
- The ECO's diode split: one long correlator net took new diodes after each reroute, so the development check was
  clean only in its last round. The split should leave room for the diodes or move the far loads off the net.
- The bench check takes about 210 to 240 s against the 40 s that the sign-off command asks for; about 60 s of it is
  Verilator's build and 26 to 38 s the twelve runs.
- CI's 20-minute aim: the CI run of commit 3604ef9 at the last stop passed in 1,095 s, as the tracker reports it. It
  was not timed here on an idle machine.
- As in release 1.2: no metal fill and no density check, and the release run leaves out the kit's extra DRC rules
  (make signoff runs them).

The project's own scripts are listed in `tests/README.md` with the broken input on which each was seen to fail, and
the hand-off views and their use are described in `doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `hunza_div.sv` |
| `tb/` | self-checking top-level testbench (`hunza_div_tb`) |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, CI steps and the project's own sign-off scripts |
| `constraints/` | SDC of the five modes, by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the block's own setup, floorplan, pin and grid files |
| `signoff/` | the sign-off configuration, its modes, crossings and structure settings, and the locked limits |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The build needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP
SG13G2 kit in `$PDK_ROOT`, the IHP platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its correlated wire RC is read at run time) and the `signoff` command, which is the project's sign-off. None of them is part of the
repository.

## Commands

| command | what it does |
|---|---|
| `bash tests/ci.sh` | the test command, which CI runs: function checks with coverage and mutants, the flow through global placement and the spare stage, early constraint checks on that placement and the floorplan check |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan swap, power grid and global placement |
| `make place_spares` | the spare clusters and shared ties on the global placement (`3_1_place_spares`) |
| `make final` | every stage to the routed database with fill (`6_final.*`) |
| `make gds` | the ECO rounds on `6_final`, each repaired on the sign-off command's extraction, routed again, extracted and checked, then the hand-off database, netlist and GDS (`7_eco.*`) |
| `make views` | the hand-off views in `build/hunza_div/views/`: GDS, netlists with and without supply pins, SPEF at three corners, SDC of the five modes, abstract LEF and Liberty at three corners |
| `make signoff` | every stage to GDS and the views, then the sign-off run with `--record`, the project's own scripts on the hand-off netlist and the view check |
| `make release` | the sign-off command's release bars on the same build, after `make signoff` |
| `make check-views`, `make occ-sim`, `make occ-sdf`, `make idle-power`, `make clock-tree`, `make xcheck`, `make scan-flush`, `make utilization`, `make spares` | the project's own scripts one by one (`tests/README.md`) |
| `make wire-estimates`, `make wire-rc` | wire load before routing against the sign-off extraction, and the fit of the layer capacitances |
