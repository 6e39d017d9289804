# Hunza-DIV

Hunza-DIV is the pre-FFT alignment and maximum-ratio combining block of a four-tuner ISDB-T/DVB-T diversity
demodulator, in IHP SG13G2. A time-shared front on the 65 MHz ADC clock derotates and resamples the four tuner
streams, four SRAM elastic buffers carry them into the 122 MHz core clock, guard-interval correlators and a loop
controller steer every branch onto one common FFT window, and after the FFT a maximum-ratio combiner merges the four
branches carrier by carrier. Registers sit on a 32-bit AHB-Lite port. The block is one flat level, `hunza_div`, with
seven SRAM macros.

![Routed layout of run 009 after the ECO: the elastic-buffer memories on the west, the correlator memories in the south-east corner](runs/009_final.png)

## Targets and results

Every target is the specification's. The figures come from run 009, the latest run, recorded in
`runs/009_clock_roots_and_wire_rc.rst`. It was built by `make gds images` from an empty build folder with the flow
of commit 4725ee1, and judged by `make signoff` at commit 72fce44 (the full sign-off with `--record`, whose
figures are in `runs/signoff.csv`, the project's own scripts and the view check). The bench figures come from the
sign-off bench check. `runs/runs.csv` lists every run with its commit.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, every mode, slow corner (1.08 V, 125 C), 5% OCV, extracted | slack >= 0 | +0.372 ns, all five modes pass | run 009 sign-off | met |
| Hold, every mode and corner | slack >= 0 | +0.020 ns, all five modes pass | run 009 sign-off | met |
| Insertion delay per domain, slow | <= 2.7 ns | 2.708 (clk_adc), 2.568 (clk_dsp), 2.328 ns (hclk) | run 009, `make clock-tree` | open (clk_adc, 8 ps over) |
| Skew per domain, slow | <= 0.6 ns | 0.475, 0.393, 0.046 ns | run 009, `make clock-tree` | met |
| Clock-pin slew, typical | <= 150 ps | no pin over | run 009 sign-off (clocks, 40 of 40 items) | met |
| Utilization, aspect | 53%, 1.3:1 | 53.72%, 1.294:1 | run 009, `make utilization` | met |
| Die area (goal at RTL freeze) | <= 3,990,000 um2 | 3,946,494 um2 | run 009 sign-off | met |
| Routing | no violation, open or short | 0 | run 009 sign-off | met |
| DRC (kit deck, main and extra rules) | no marker | 0 (3,840 s) | run 009 sign-off | met |
| LVS | clean | 12 of 12 items | run 009 sign-off | met |
| Antennas | none | 0 | run 009 sign-off | met |
| Slew and capacitance | Liberty limits | no slew or capacitance violation | run 009 sign-off | met |
| Fanout | Liberty limit of 8 | 6 clock leaf buffers at 9 | run 009 sign-off | open |
| Equivalence, crossings, structure, netlist against RTL | pass | pass | run 009 sign-off | met |
| Gate-level bench on the final netlist | every test from every start | 24 of 24 items | run 009 sign-off | met |
| Power, workload at the clk_dsp period | reported | 70.26 mW | run 009 sign-off | measured |
| Static IR drop per rail | <= 3% | pass | run 009 sign-off | met |
| Idle standard-cell power | <= 15% of full load | 8.09% (5.760 of 71.202 mW) | run 009 final netlist and extraction, `make idle-power` | met |
| DVB-T core cycles per sample | <= 13 | 13 | bench, test=workload | met |
| ISDB-T core cycles per sample | <= 15 | 13 | bench, test=isdbt | met |
| Combiner cycles per carrier | <= 4 | 4 | bench, test=workload | met |
| Combined carrier latency | <= 6 clk_dsp cycles | 5 (worst over the run, asserted on every carrier) | bench, test=workload | met |
| Loop update to all four branches | same sample, <= 9 clk_adc cycles | asserted on every update of every run; test=lockstep passes | bench | met |
| OCC pulses per capture | one launch, one capture, none in shift | pass, zero delay and with SDF delays at slow and fast | run 009 final netlist, `make occ-sim`, `make occ-sdf` | met |
| Scan flush, 16 chains | every chain | pass | run 009 final netlist, `make scan-flush` | met |
| X after reset | no unknown control output | pass on the synthesized and the final netlist | run 009, `make xcheck` | met |
| Coverage | 90% lines and branches | pass | run 009 sign-off | met |
| Mutants | 85% of all, 70% in control | 28 of 30, 18 of 20 | run 009 sign-off | met |

The idle power ratio compares the standard-cell power of two windows of the gate-level bench at the typical corner,
on the final netlist with the sign-off extraction. The workload window is 80 us of the bench's workload run, and
the idle window is 40 us with the tuners quiet, the registers polled over AHB and both
root gates closed (CTRL.IDLE_EN set, and no pulse at the clk_adc and clk_dsp gate outputs). Memory power is left out of the
ratio and reported beside it.

## Status

The design is **not signed off**. Run 009's sign-off reads `SIGNOFF FAIL (27 passed; failed: electrical)`. Setup, hold, clocks, slew, capacitance, sdc, DRC, LVS, routing, IR drop and the gate-level bench pass in all five modes. The electrical check fails only on fanout, since 6 clock leaf buffers drive 9 registers against Liberty's limit of 8.
The project's own scripts pass except the clock-tree check, which reads a clk_adc insertion delay of 2.708 ns
against 2.7 ns. Both misses stand in `signoff/pending` with their cause, and the release run (`make release`) has
not been run on this build.

Run 009 is the first run in which the ECO adds no clock buffer. The registers ahead of each
root gate sit in a box at the clock port, the leaf buffers sit at their registers, and the ECO adds no clock buffer,
so clock-pin slew and clk_dsp skew now pass. The flow's Metal5 capacitance was fitted to the sign-off extraction,
which made the global router's estimates of the wires round the memories match their extracted load. The ECO runs
in rounds on the sign-off command's extraction until a round is clean, and took two. Both open items come from the
tree stage. The step that moves far registers to leaf nets allowed 9 loads, and the tree builder fed two clk_adc
leaf buffers west of the buffer memories from a parent east of them. The stage now allows 8 loads and gives such a
leaf a parent of the same level on its own side. On run 009's placement that took clk_adc to 2.085 to 2.386 ns at
the tree's own estimate, against 2.085 to 2.627 ns, but no routed run has used it yet.

The RTL is frozen at commit 613cfd6, the last change to `rtl/`. From here an RTL change needs a reason from a report,
a review or a failing test. The project's own scripts are listed in `tests/README.md` with the broken input on which
each was seen to fail, and the hand-off views and their use are described in `doc/integration.rst`.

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
