# Hunza-DIV

Hunza-DIV is the pre-FFT alignment and maximum-ratio combining block of a four-tuner ISDB-T/DVB-T diversity
demodulator, in IHP SG13G2. A time-shared front on the 65 MHz ADC clock derotates and resamples the four tuner
streams, four SRAM elastic buffers carry them into the 122 MHz core clock, guard-interval correlators and a loop
controller steer every branch onto one common FFT window, and after the FFT a maximum-ratio combiner merges the four
branches carrier by carrier. Registers sit on a 32-bit AHB-Lite port. The block is one flat level, `hunza_div`, with
seven SRAM macros.

![Routed layout of run 003: the buffer column on the west with its two channels, the correlator memories in the south-east corner](runs/003_final.png)

## Targets and results

Every target is the specification's. The figures come from the runs recorded in `runs/` (`runs/runs.csv` lists
them with their commits). Run 003 is the first routed run (commit 6376b37); the bench figures come from the sign-off
bench check at commit f6e0619.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, func, slow corner (1.08 V, 125 C), 5% OCV, extracted | slack >= 0 | -6.262 ns (clk_dsp, correlator write path; 163 endpoints) | run 003 sign-off | open |
| Setup, func, typical corner | slack >= 0 | +0.146 ns | run 003 sign-off | met |
| Hold, func, fast corner | slack >= 0 | +0.004 ns | run 003 sign-off | met |
| Hold, test modes | slack >= 0 | -0.667 ns (shift), -0.21 to -0.67 ns (captures) | run 003 sign-off | open |
| Scan shift 25 MHz, setup | slack >= 0 | -0.776 ns (scan_en into the clk_dsp OCC synchronizer) | run 003 sign-off | open |
| Insertion delay per domain | <= 2.7 ns | 2.48 (clk_adc), 2.51 (clk_dsp), 2.31 ns (hclk); run 003 had 3.18, 3.08, 0.95 | run 004 after the tree (estimated parasitics), `make clock-tree` | met before routing, open until extracted |
| Skew per domain | <= 0.6 ns | 0.31, 0.25, 0.02 ns | run 004 after the tree, `make clock-tree` | met before routing |
| Utilization, aspect | 53%, 1.3:1 | 52.9%, 1.299:1 | run 003 sign-off | met |
| Cells | about 31,000 | 61,011 logic cells (65,126 with buffers and ties) | run 001 | over the plan, within the 1.5 x 62,000 ceiling |
| DRC (kit deck, main and extra rules) | no marker | 0 | run 003 sign-off | met |
| LVS | clean | 12 of 12 items | run 003 sign-off | met |
| Antennas | none | 13 nets | run 003 sign-off | open |
| Slew and capacitance | Liberty limits | 224 slew and 51 capacitance violations at slow | run 003 sign-off | open |
| Static IR drop per rail | <= 3% | not run | | open |
| Idle standard-cell power | <= 15% of full load | 15.3% on the synthesized netlist, not valid (clock activity capped without a tree) | `make idle-power` on 1_synth.v | open |
| DVB-T core cycles per sample | <= 13 | 13 | bench, test=workload | met |
| ISDB-T core cycles per sample | <= 15 | 13 | bench, test=isdbt | met |
| Combiner cycles per carrier | <= 4 | 4 | bench, test=workload | met |
| Combined carrier latency | <= 6 clk_dsp cycles | 5 (worst over the run, asserted on every carrier) | bench, test=workload | met |
| Loop update to all four branches | same sample, <= 9 clk_adc cycles | asserted on every update of every run; test=lockstep passes | bench | met |
| OCC pulses per capture | one launch, one capture, none in shift | pass (ten scan_en phases per domain) | `make occ-sim` on the synthesized netlist | met on the synthesized netlist |
| Scan flush, 16 chains | every chain | pass, 0 errors (the run 003 netlist failed 9 chains through an RTL fault, since fixed) | run 004 tree netlist, `make scan-flush` | met before routing |
| X after reset | no unknown control output | pass | `make xcheck` on the synthesized netlist | met on the synthesized netlist |
| Coverage | 90% lines and branches | pass | sign-off coverage check | met |
| Mutants | 27 of 30, 18 of 20 in control | pass | sign-off mutants check | met |


## Status

The design is **not signed off**. The RTL, testbench, model and documents are complete, the bench passes on the
RTL and on the synthesized netlist (gate-level runs from random and all-ones starts), and coverage, mutants,
equivalence, crossings, LVS and DRC pass. The first routed run misses setup at the slow corner by 6.26 ns on the
correlator's memory write path and its channel detours, misses hold in the test modes, and its clock trees exceed
the 2.7 ns insertion limit in clk_adc and clk_dsp. The RTL now registers the correlator's write words, and the
flow confines the memory interface registers to their channels and keeps the ungated-root flops out of the tree
balancing. Run 004 shows the trees within 2.7 ns and all 16 scan chains flushing, but its channel fences leave
2,728 global-route overflows over the correlator memories, and its detailed route was stopped at 3,768 violations. Every open item is listed in `signoff/pending` with
its figure.

The RTL is not yet frozen. The clk_adc and clk_dsp uncertainties are missing from the locked limits in every mode
except func and their own capture mode, although their OCCs run in every mode, so the `sdc` items for those modes
stand in `signoff/pending`. Flat timing across a hierarchy does not apply, since the block is one level.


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
SG13G2 kit in `$PDK_ROOT` and the `signoff` command, which is the project's sign-off. None of them is part of the
repository.

## Commands

| command | what it does |
|---|---|
| `bash tests/ci.sh` | the test command, which CI runs: function checks with coverage and mutants, the flow through global placement, early constraint checks and the floorplan check |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, scan swap, power grid and global placement |
| `make gds` | every stage to the final database, netlist, SPEF and GDS |
| `make signoff` | every stage to GDS, the full sign-off run and the project's own scripts (`tests/own_signoff.sh`) |
