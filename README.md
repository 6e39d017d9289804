# Hunza-DIV

Hunza-DIV is the pre-FFT alignment and maximum-ratio combining block of a four-tuner ISDB-T/DVB-T diversity
demodulator, in IHP SG13G2. A time-shared front on the 65 MHz ADC clock derotates and resamples the four tuner
streams, four SRAM elastic buffers carry them into the 122 MHz core clock, guard-interval correlators and a loop
controller steer every branch onto one common FFT window, and after the FFT a maximum-ratio combiner merges the four
branches carrier by carrier. Registers sit on a 32-bit AHB-Lite port. The block is one flat level, `hunza_div`, with
seven SRAM macros.

![Routed layout of release 1.3, release run 029, with the spare cells and their ties circled in blue, the elastic-buffer memories on the west and the correlator memories in the south-east corner](runs/029_final.png)

**Release 1.3** is the block's next tape-out database, rebuilt from synthesis. It carries release 1.2's per-branch
combining enable (`MRC_CTRL` at 0x034, `BRANCH_EN`, reset 0xF) in the committed RTL, configuration, status and loop
update crossings whose handshake survives a reset of one domain alone (specification, Crossings and Resets), and spare
cells in every floorplan region for a later metal-only change (specification, Spare cells). Release 1.2 was the branch
enable as a functional ECO on release 1.1's routed database.

**Release 1.4**, in progress, adds `MRC_CTRL.DROP_FADED` (bit 4), with which the combiner leaves a branch out while
its FADED flag is set (specification, Faded branches left out). It is a metal-only change on release 1.3's masks:
the patches in `eco/drop_faded/` go onto a copy of the sources, `eco/drop_faded/eco.tcl` rewires 19 of release 1.3's
spare cells, and `eco/drop_faded/route.tcl` routes the 61 changed nets on Metal1 to Metal4 with every other wire held
(specification, Release 1.4 engineering change). Its development check, run 030, passed every sign-off group but the
record, which only a `--record` run writes. It has had no release run.

![Release 1.4 change on release 1.3's layout, development check run 030: the 19 used spare cells circled in red, the
61 changed nets in magenta, the other spares in blue](runs/030_eco.png)

## Releases

| Release | Commit (tag) | Sign-off run | Rebuild | Record in the tagged commit |
|---|---|---|---|---|
| 1.4 | none yet | none yet (run 030 is a development check) | `make signoff`, then `make release`: release 1.3 rebuilt and compared with its record, then the change with `--record` | |
| 1.3 | 46a0262 (`v1.3`) | run 029 | `make signoff`, then `make release`, on a clean checkout of that commit | release 1.1's `hunza_div` row of run 020 and release 1.2's of run 022; run 029's renewed rows landed in 9cd5a69 after the tag. `make signoff` at the tag writes its own rows with `--record`, and `make release` compares with those |
| 1.2 | bec1e88 (`v1.2`), run at 48a1d2a | run 022 | `make signoff` at that commit: release 1.1's flow, then the ECO (`make eco-eco`) | run 020's `hunza_div` row and run 022's `hunza_div_branch_enable` row (544f919) |
| 1.1 | a0d5689 (`v1.1`) | run 020 | `make signoff` at that commit | run 018's row; run 020's landed in 0fe9f16 after the tag |
| 1.0 | eca5c87 (`v1.0`) | run 011 | `make signoff` at that commit | run 009's row; run 011's landed in 36a6bde after the tag |

Each rebuild needs the locked limits beside the checkout, as the sign-off command compares them.

## Targets and results

Every limit is the specification's; the aims are the project's own. Release 1.3's figures come from its release
run 029 (`runs/029_release_1_3.rst`), a clean-checkout `make signoff` of commit 46a0262 with the locked limits
beside it, run to its end without a resume, and `make release` on the same build. Release 1.2's figures are run 022's.

| Target | Limit or aim | Release 1.3 (run 029) | Release 1.2 (run 022) | Status |
|---|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV, extracted | slack >= 0; func at least release 1.2's +0.523 ns | +0.693 ns (func and cap_dsp, ``u_corr/delay_address[8]`` to ``u_corr/delay_address[2]``) | +0.523 ns | met; release 1.1 read +0.803 ns |
| Hold, every mode and corner | slack >= 0 | +0.070 ns (func and shift, fast) | +0.068 ns | met |
| Insertion delay per domain, slow | <= 2.7 ns | 2.326 / 2.248 / 2.055 ns | 2.324 / 2.266 / 2.082 ns | met |
| Register skew per domain, slow | <= 0.6 ns, 0.5 ns aimed | 0.375 / 0.398 / 0.216 ns | 0.479 / 0.450 / 0.259 ns | met, within the aim |
| Register skew after the tree, after detailed routing, after the ECO's trim | reported | 0.383 / 0.333 / 0.204 (estimate); 0.532 / 0.548 / 0.217; 0.375 / 0.398 / 0.216 ns | | reported |
| Clock-pin slew | <= 150 ps | 94.5 ps | 102 ps (run 021) | met |
| Routing, DRC (862 rules), LVS, antennas | clean | 0, 0, 12 of 12, pass | the same | met |
| Power, workload | <= 58 mW | 52.15 mW | 52.34 mW | met |
| Static IR drop | <= 3% | 0.064% (0.766 mV) | 0.071%, 0.050% | met |
| Idle standard-cell power | <= 15% of full load | 6.90% | 6.49% | met |
| Throughput and latency | 13 / 15 cycles a sample, 4 cycles a carrier, 6 cycles | 13 / 13, 4, 5 | the same | met |
| Bench, gate-level runs, coverage, mutants | pass; 90% lines and branches; 85% and 70% | 18 of 18, 24 of 24, 97.60% / 96.89%, 29 of 30 and 16 of 20 | pass | met; the `--seed 2` draw read 26 of 30 and 16 of 20 (development check at c90fadc, not a sign-off run) |
| Equivalence, crossings, structure | pass | pass, 15 of 15, pass | pass | met |
| Utilization | 53.0 +- 0.5% | 53.06% on the 2190.72 x 1685.88 um core, die 3.777 mm2 | 53.21% | met |
| Spare cells, count, mix and reach | derived in the specification | 592 cells in 115 clusters, 1.57% of the cell area; farthest register 146.2 um from a free spare register and multiplexer | none | met |

Run 029's sign-off read `SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`, with the lock compared and the record renewed, its own scripts passed 9 of 9 and the view check passed.
`make release` on the same build then read `SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt, levels,
faults`, with the record compared.

## Status

Release 1.3 is **signed off** (run 029, tag `v1.3`), with release 1.2 (run 022), 1.1 (run 020) and 1.0 (run 011)
before it. Release 1.4 is **not signed off**: its change, bench and review are written and its development check
(run 030, `runs/030_drop_faded_development.rst`) passed 30 sign-off groups, with setup +0.693 ns, hold +0.070 ns,
52.17 mW, no cell added, removed, resized or moved, 61 nets rerouted and no change on Metal5, Via4 or above. The
change alters Metal1 to Metal4 and Via1 to Via3, seven masks. Its review cases are G1 to G11 of
`doc/design_review.rst`.

Open for release 1.4:

- The clean-checkout `make signoff` and `make release` of both releases, the `--record` row of
  `hunza_div_drop_faded`, the view check of its hand-off views, the tag `v1.4`, and the README's targets table of
  release 1.4 against 1.3 from that run.
- The idle power script stops with a Verilator internal fault (exit 139) when it builds the patched bench with the
  ECO netlist. With release 1.3's bench on the same netlist it read an idle ratio of 6.91%, so `make signoff` still
  fails that own script on the change until the script or the bench is changed.
- CI with the patched copy's lanes passed on a fresh clone in 1,205 s at 15 threads, 5 s over the 20-minute aim, on a
  machine that was not idle.
- A spare whose output pin lies under held Metal2 wiring is found only by the route and then listed in
  `eco/drop_faded/unreachable.txt` (review case G2); the script has no pin-access test of its own.
- After the change 25 registers lie more than 150 um from a cluster with a free spare register and multiplexer
  (`make spares` on `8_eco` lists them), and the core region has 5 of its 9 buf_4 and 7 of its 8 inv_1 left.
- The routing stage's result differs from run to run at a fixed thread count (its own finding on a test edit), so the
  release run may route the change differently from run 030.

Closed for release 1.3: the roll-in of the branch enable; the reset-safe crossings, which close review cases E2, E7
and E11 at their cause; their bench; the spare stage and its check; shared ties; register skew after each stage; the
review of the change (cases F1 to F11 of `doc/design_review.rst`) and its fixes; the functional setup target.

Five clean-checkout release runs were made (records 025 to 029): run 025 missed the own spare check, runs 026 and
027 stopped in the ECO stage, run 028 signed off with functional setup at +0.472 ns under the target, and run 029 is
the release. The ECO stage now takes a round as clean only where the sign-off command's parasitics group passed on
its extraction, removes buffers that drive only diodes, and repairs setup up to 0.55 ns.

Open:

- The correlator net `u_corr/net24088` takes new diodes after each reroute, so it needs a split in each ECO round
  until a reroute adds none; run 029 was clean in round 2 of 4.
- The bench check takes about 210 to 260 s against the 40 s that the sign-off command asks for; about 60 s of it is
  Verilator's build.
- As in release 1.2: no metal fill and no density check, and the release run leaves out the kit's extra DRC rules
  (make signoff runs them).

Settled in this session: the random-start failure at 9 ns ("fft_valid while dsp_rst_n is low") comes from the
simulation start, not the design. A run with the reset pins driven low 40 ns after time zero never reports it, and
the traced register keeps its random start value only because its reset never has an edge (run 030's record).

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
| `eco/` | the metal-only DROP_FADED change on release 1.3 (release 1.4, not released), outside the build; its scripts run at commit 543c165 |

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
