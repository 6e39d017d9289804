# Hunza-DIV

Hunza-DIV is the pre-FFT alignment and maximum-ratio combining block of a four-tuner ISDB-T/DVB-T diversity
demodulator, in IHP SG13G2. A time-shared front on the 65 MHz ADC clock derotates and resamples the four tuner
streams, four SRAM elastic buffers carry them into the 122 MHz core clock, guard-interval correlators and a loop
controller steer every branch onto one common FFT window, and after the FFT a maximum-ratio combiner merges the four
branches carrier by carrier. Registers sit on a 32-bit AHB-Lite port. The block is one flat level, `hunza_div`, with
seven SRAM macros.

![Placed layout of run 005: the buffer column on the west with its two channels, the correlator memories in the south-east corner](runs/005_placed.png)

## Targets and results

Every target is the specification's. The figures come from the runs recorded in `runs/` (`runs/runs.csv` lists
them with their commits). Run 005 (commit 0f7844f) is the latest run judged by the sign-off command, on its timing,
layout and logic groups and on DRC; LVS was last judged on run 003. The bench figures come from the sign-off bench
check.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, func, slow corner (1.08 V, 125 C), 5% OCV, extracted | slack >= 0 | -4.840 ns (clk_dsp, correlator address path across the memory stack; 120 endpoints) | run 005 sign-off | open |
| Setup, test modes | slack >= 0 | -0.588 ns (cap_adc, u_farrow), recovery -0.034 ns (reset bypass) | run 005 sign-off | open |
| Hold, every mode, fast corner | slack >= 0 | +0.044 ns | run 005 sign-off | met |
| Insertion delay per domain, slow | <= 2.7 ns | 2.818 (clk_adc), 2.821 (clk_dsp), 2.405 ns (hclk) extracted; run 007's tree reads 2.41, 2.61, 2.08 ns estimated | run 005, `make clock-tree`; run 007 tree stage | open |
| Skew per domain, slow | <= 0.6 ns | 0.394, 0.462, 0.184 ns | run 005, `make clock-tree` | met |
| Clock-pin slew, typical | <= 150 ps | 161 ps on 12 pins | run 005 sign-off | open |
| Utilization, aspect | 53%, 1.3:1 | 53.14%, 1.294:1 | run 005, `make utilization` | met |
| Cells | about 31,000 | 65,040 mapped cells (61,011 logic cells in run 001) | run 005 sign-off | over the plan, within the 1.5 x 62,000 ceiling |
| Routing | no violation, open or short | 0 | run 005 sign-off | met |
| DRC (kit deck, main and extra rules) | no marker | 0 | run 005 sign-off (drc alone, 5,075 s) | met |
| LVS | clean | 12 of 12 items | run 003 sign-off | met on run 003, not yet run since |
| Antennas | none | 14 nets | run 005 sign-off | open |
| Slew and capacitance | Liberty limits | 224 slew and 27 capacitance violations at slow | run 005 sign-off | open |
| Equivalence, crossings, structure | pass | pass | run 005 sign-off | met |
| Netlist against RTL | pass | 49 registers and 10 memory inputs differ (merged registers) | run 005 sign-off | open; synthesis keeps registers apart from run 007 |
| Power, workload at the clk_dsp period | reported | 70.2 mW | run 005 sign-off | measured |
| Static IR drop per rail | <= 3% | 0.14% | run 005 sign-off | met |
| Idle standard-cell power | <= 15% of full load | not measurable on the routed netlist (Verilator fault); 15.32% on the synthesized netlist, not valid | `make idle-power` | open |
| DVB-T core cycles per sample | <= 13 | 13 | bench, test=workload | met |
| ISDB-T core cycles per sample | <= 15 | 13 | bench, test=isdbt | met |
| Combiner cycles per carrier | <= 4 | 4 | bench, test=workload | met |
| Combined carrier latency | <= 6 clk_dsp cycles | 5 (worst over the run, asserted on every carrier) | bench, test=workload | met |
| Loop update to all four branches | same sample, <= 9 clk_adc cycles | asserted on every update of every run; test=lockstep passes | bench | met |
| OCC pulses per capture | one launch, one capture, none in shift | pass (ten scan_en phases per domain) | run 005 final netlist, `make occ-sim` | met |
| Scan flush, 16 chains | every chain | pass, 0 errors | run 005 final netlist, `make scan-flush` | met |
| X after reset | no unknown control output | pass on the synthesized netlist; the final netlist shows scan_out[13:12] unknown | `make xcheck` | open |
| Coverage | 90% lines and branches | pass | sign-off coverage check | met |
| Mutants | 27 of 30, 18 of 20 in control | pass | sign-off mutants check | met |

## Status

The design is **not signed off**. The RTL, testbench, model and documents are complete, and the bench, coverage,
mutants, equivalence, crossings, routing, grid, power and IR drop pass. Run 005 was the first run of the current RTL
to route clean, and its sign-off showed that the flow had estimated wires with half the capacitance that extraction
finds, so it misses setup by 4.84 ns and the clock trees miss the 2.7 ns insertion limit by 0.12 ns. Run 006 took
the platform's correlated wire values and showed the trees too slow at 2.94 ns, and its detailed route stalled at
the correlator memories. Run 007 puts the root mux and gate ahead of the root registers' buffers (2.41 and 2.61 ns
at the tree), keeps equal registers apart in synthesis for the comparison with the RTL, and splits the nets that
the global router takes across a memory. It routed clean with no antenna net, but has not been judged yet. An ECO stage (`make eco`) was exercised on run 005. Every open item is
listed in `signoff/pending` with its figure, and the runs and their causes are in `runs/`.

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
| `make gds` | every stage to the final database, netlist, SPEF and GDS |
| `make eco` | the ECO stage on the routed database, with the sign-off command's extraction (`7_eco.*`) |
| `make signoff` | every stage to GDS, the full sign-off run and the project's own scripts (`tests/own_signoff.sh`) |
