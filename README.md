# Hunza-DIV

Hunza-DIV is the pre-FFT alignment and maximum-ratio combining block of a four-tuner ISDB-T/DVB-T diversity
demodulator, in IHP SG13G2. A time-shared front on the 65 MHz ADC clock derotates and resamples the four tuner
streams, four SRAM elastic buffers carry them into the 122 MHz core clock, guard-interval correlators and a loop
controller steer every branch onto one common FFT window, and after the FFT a maximum-ratio combiner merges the four
branches carrier by carrier. Registers sit on a 32-bit AHB-Lite port. The block is one flat level, `hunza_div`, with
seven SRAM macros.

![Routed layout of run 008 after the ECO: the elastic-buffer memories on the west, the correlator memories in the south-east corner](runs/008_final.png)

## Targets and results

Every target is the specification's. The figures come from the runs recorded in `runs/` (`runs/runs.csv` lists
them with their commits). Run 008 is the latest run. It was built with the flow of commit 5c91bdb, from global placement
on (synthesis, floorplan and grid are those of run 007, whose inputs have not changed), and its hand-off
database `7_eco` was judged by the full sign-off run with `--record` (`runs/signoff.csv`) and by
`tests/own_signoff.sh`. The bench figures come from the sign-off bench check.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, every mode, slow corner (1.08 V, 125 C), 5% OCV, extracted | slack >= 0 | +0.085 ns, all five modes pass | run 008 sign-off | met |
| Hold, every mode and corner | slack >= 0 | +0.060 ns, all five modes pass | run 008 sign-off | met |
| Insertion delay per domain, slow | <= 2.7 ns | 2.400 (clk_adc), 2.655 (clk_dsp), 2.111 ns (hclk) | run 008, `make clock-tree` | met |
| Skew per domain, slow | <= 0.6 ns | 0.420, 0.680, 0.048 ns | run 008, `make clock-tree` | open (clk_dsp; 0.507 ns before the ECO) |
| Clock-pin slew, typical | <= 150 ps | 234.5 ps on 4 of 6,668 pins (210 ps on 6 in run 007) | run 008 sign-off | open |
| Utilization, aspect | 53%, 1.3:1 | 53.53%, 1.294:1 | run 008, `make utilization` | met |
| Cells | about 31,000 | 65,406 mapped cells | run 007 sign-off (same netlist) | over the plan, within the 1.5 x 62,000 ceiling |
| Routing | no violation, open or short | 0 | run 008 sign-off | met |
| DRC (kit deck, main and extra rules) | no marker | 0 (4,632 s) | run 008 sign-off | met |
| LVS | clean | 12 of 12 items | run 008 sign-off | met |
| Antennas | none | 0 | run 008 sign-off | met |
| Slew and capacitance | Liberty limits | no slew violation; 1 capacitance violation at slow (302.6 fF against 300 fF) | run 008 sign-off | open |
| Equivalence, crossings, structure, netlist against RTL | pass | pass | run 008 sign-off | met |
| Gate-level bench on the final netlist | every test from every start | 24 of 24 items | run 008 sign-off | met |
| Power, workload at the clk_dsp period | reported | 70.65 mW | run 008 sign-off | measured |
| Static IR drop per rail | <= 3% | pass | run 008 sign-off | met |
| Idle standard-cell power | <= 15% of full load | 8.04% (5.757 of 71.607 mW) | run 008 final netlist and SPEF, `make idle-power` | met |
| DVB-T core cycles per sample | <= 13 | 13 | bench, test=workload | met |
| ISDB-T core cycles per sample | <= 15 | 13 | bench, test=isdbt | met |
| Combiner cycles per carrier | <= 4 | 4 | bench, test=workload | met |
| Combined carrier latency | <= 6 clk_dsp cycles | 5 (worst over the run, asserted on every carrier) | bench, test=workload | met |
| Loop update to all four branches | same sample, <= 9 clk_adc cycles | asserted on every update of every run; test=lockstep passes | bench | met |
| OCC pulses per capture | one launch, one capture, none in shift | pass (ten scan_en phases per domain) | run 008 final netlist, `make occ-sim` | met |
| Scan flush, 16 chains | every chain | pass, 0 errors | run 008 final netlist, `make scan-flush` | met |
| X after reset | no unknown control output | pass on the synthesized and the final netlist | run 008, `make xcheck` | met |
| Coverage | 90% lines and branches | pass | run 008 sign-off coverage check | met |
| Mutants | 27 of 30, 18 of 20 in control | pass | run 008 sign-off mutants check | met |

## Status

The design is **not signed off**. Run 008 is the first run to pass setup and hold in every mode at both corners,
with routing, antennas, DRC, LVS and the gate-level bench clean on the hand-off database. Its sign-off line reads
`SIGNOFF FAIL (25 passed; failed: slack; open: clocks, electrical, sdc)`, where slack fails only because its
pending row had nothing left under it, and that row has since been removed. What remains is listed in
`signoff/pending` with its figure: one repair buffer in the correlator that drives 302.6 fF against 300 fF, the
clk_dsp register skew of 0.680 ns against 0.6 ns, clock-pin slew of 234.5 ps on 4 pins against 150 ps, and the clk_adc and clk_dsp uncertainties that the
locked limits leave out of the test modes.

Timing closes in an ECO stage on the routed database (`flow/eco.tcl`). Run 007 showed that the estimates before
routing put the wires that the router takes round the correlator's memory stack at less than half their extracted
load, which left setup 1.915 ns short. The ECO reads the sign-off command's own extraction of `6_final`, repairs
with margins, gives far clock sinks a buffer of their own and routes the changed nets again. Those clock buffers
cost the skew above, since they add their delay to a few registers in the correlator channel, and one of them,
placed between two groups of root registers 1,000 um apart, gave the worst clock-pin slew. Splitting the far sinks
by group, and feeding each new buffer from its leaf buffer's input net so that the far sinks keep the same number
of buffer levels, is the next change to the stage. The runs and their causes are in `runs/`.

The RTL is frozen at commit 613cfd6, the last change to `rtl/`. Coverage runs in CI with the bench and mutants.
From here an RTL change needs a reason from a report, a review or a failing test.

The clk_adc and clk_dsp uncertainties are missing from the locked limits in every mode except func and their own
capture mode, although their OCCs run in every mode, so the `sdc` items for those modes stand in `signoff/pending`.
Flat timing across a hierarchy does not apply, since the block is one level. The project's own scripts are listed
in `tests/README.md` with the broken input on which each was seen to fail.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `hunza_div.sv` |
| `tb/` | self-checking top-level testbench (`hunza_div_tb`) |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, CI steps and the project's own sign-off scripts |
| `constraints/` | SDC of the five modes, by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the block's own setup, floorplan, pin and grid files |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The build needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP
SG13G2 kit in `$PDK_ROOT`, the IHP platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its correlated wire RC is read at run time) and the `signoff` command, which is the project's sign-off. None of them is part of the
repository.

## Commands

| command | what it does |
|---|---|
| `bash tests/ci.sh` | the test command, which CI runs: function checks with coverage and mutants, the flow through global placement, early constraint checks and the floorplan check |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan swap, power grid and global placement |
| `make final` | every stage to the routed database with fill (`6_final.*`) |
| `make gds` | the ECO rounds on `6_final`, each repaired on the sign-off command's extraction, routed again, extracted and checked, then the hand-off database, netlist and GDS (`7_eco.*`) |
| `make views` | the hand-off views in `build/hunza_div/views/`: GDS, netlists with and without supply pins, SPEF at three corners, SDC of the five modes, abstract LEF and Liberty at three corners |
| `make signoff` | every stage to GDS and the views, the full sign-off run with `--record`, the project's own scripts (`tests/own_signoff.sh`) and the view check |
| `make release` | the sign-off command's release bars on the same build, after `make signoff` |
| `make check-views`, `make occ-sim`, `make occ-sdf`, `make idle-power`, `make clock-tree`, `make xcheck`, `make scan-flush`, `make utilization` | the project's own scripts one by one (`tests/README.md`) |
| `make wire-estimates`, `make wire-rc` | wire load before routing against the sign-off extraction, and the fit of the layer capacitances |
