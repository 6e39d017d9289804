# Hunza-DIV

Hunza-DIV is the pre-FFT alignment and maximum-ratio combining block of a four-tuner ISDB-T/DVB-T diversity
demodulator, in IHP SG13G2. A time-shared front on the 65 MHz ADC clock derotates and resamples the four tuner
streams, four SRAM elastic buffers carry them into the 122 MHz core clock, guard-interval correlators and a loop
controller steer every branch onto one common FFT window, and after the FFT a maximum-ratio combiner merges the four
branches carrier by carrier. Registers sit on a 32-bit AHB-Lite port. The block is one flat level, `hunza_div`, with
seven SRAM macros.

![Routed layout of run 011 after the ECO: the elastic-buffer memories on the west, the correlator memories in the south-east corner](runs/011_final.png)

**Release 1.0** (tag `v1.0`) is signed off: run 011, built by one `make signoff` from a clean checkout of commit
eca5c87, read `SIGNOFF PASS hunza_div: 28 passed`, and `make release` on the same build read
`SIGNOFF PASS hunza_div: 30 passed` with the locked limits compared. The commit tagged `v1.0` holds the same design,
flow, constraint and sign-off files as eca5c87, with the run's record and this README.

## Targets and results

Every target is the specification's. The figures come from run 011, recorded in `runs/011_clean_signoff.rst`:
`make signoff THREADS=14` in a fresh clone of commit eca5c87 with an empty build folder, which built every stage
from synthesis to GDS, ran the ECO rounds, built the views, ran the full sign-off with `--record` (figures in
`runs/signoff.csv`), the project's own scripts and the view check. The bench figures come from the sign-off bench
check. `runs/runs.csv` lists every run with its commit.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, every mode, slow corner (1.08 V, 125 C), 5% OCV, extracted | slack >= 0 | +0.511 ns, all five modes pass | run 011 sign-off | met |
| Hold, every mode and corner | slack >= 0 | +0.066 ns, all five modes pass | run 011 sign-off | met |
| Insertion delay per domain, slow | <= 2.7 ns | 2.625 (clk_adc), 2.546 (clk_dsp), 2.321 ns (hclk) | run 011, `make clock-tree` | met |
| Skew per domain, slow | <= 0.6 ns | 0.382, 0.373, 0.042 ns | run 011, `make clock-tree` | met |
| Clock-pin slew, typical | <= 150 ps | 61.5 ps worst, no pin over | run 011 sign-off (clocks, 40 of 40 items) | met |
| Utilization, aspect | 53%, 1.3:1 | 53.67%, 1.294:1 | run 011, `make utilization` | met |
| Die area (goal at RTL freeze) | <= 3,990,000 um2 | 3.94649e6 um2 | run 011 sign-off | met |
| Routing | no violation, open or short | 0 | run 011 sign-off | met |
| DRC (kit deck, main and extra rules) | no marker | 0 (862 rules, 2,223 s) | run 011 sign-off | met |
| LVS | clean | 12 of 12 items | run 011 sign-off | met |
| Antennas | none | 0 | run 011 sign-off | met |
| Slew and capacitance | Liberty limits | none over; worst 298.6 of 300 fF, 0.534 of 0.595 ns | run 011 sign-off | met |
| Fanout | Liberty limit of 8 | none over (worst 8) | run 011 sign-off | met |
| Equivalence, crossings, structure, netlist against RTL | pass | pass | run 011 sign-off | met |
| Gate-level bench on the final netlist | every test from every start | 24 of 24 items | run 011 sign-off | met |
| Power, workload at the clk_dsp period | reported | 70.19 mW | run 011 sign-off | measured |
| Static IR drop per rail | <= 3% | 0.097% (VDD), 0.079% (VSS) | run 011 sign-off | met |
| Idle standard-cell power | <= 15% of full load | 8.09% (5.758 of 71.145 mW) | run 011 final netlist and extraction, `make idle-power` | met |
| DVB-T core cycles per sample | <= 13 | 13 | bench, test=workload | met |
| ISDB-T core cycles per sample | <= 15 | 13 | bench, test=isdbt | met |
| Combiner cycles per carrier | <= 4 | 4 | bench, test=workload | met |
| Combined carrier latency | <= 6 clk_dsp cycles | 5 (worst over the run, asserted on every carrier) | bench, test=workload | met |
| Loop update to all four branches | same sample, <= 9 clk_adc cycles | asserted on every update of every run; test=lockstep passes | bench | met |
| OCC pulses per capture | one launch, one capture, none in shift | pass, zero delay and with SDF delays at slow and fast | run 011 final netlist, `make occ-sim`, `make occ-sdf` | met |
| Scan flush, 16 chains | every chain | pass | run 011 final netlist, `make scan-flush` | met |
| X after reset | no unknown control output | pass on the synthesized and the final netlist | run 011, `make xcheck` | met |
| Coverage | 90% lines and branches | 97.52% lines, 96.67% branches | run 011 sign-off | met |
| Mutants | 85% of all, 70% in control | 28 of 30, 18 of 20 | run 011 sign-off | met |

The idle power ratio compares the standard-cell power of two windows of the gate-level bench at the typical corner,
on the final netlist with the sign-off extraction. The workload window is 80 us of the bench's workload run, and
the idle window is 40 us with the tuners quiet, the registers polled over AHB and both
root gates closed (CTRL.IDLE_EN set, and no pulse at the clk_adc and clk_dsp gate outputs). Memory power is left out of the
ratio and reported beside it.

## Status

The design is **signed off** at release 1.0. Run 011's `make signoff` (clean clone of commit eca5c87, empty build
folder, 14 threads, 2 h 19 min) read `SIGNOFF PASS hunza_div: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record`; the lock check printed N/A there because the clone had no locked limits beside it, and it
passed in the release run. The project's own scripts passed 8 of 8 and the view check printed
`VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners`. The release run (`make release`, on the
same build, from the project checkout) read `SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt,
levels, faults`, with its figures matching the record. `signoff/pending` is empty.

Closed at this release: every item of the closure work (clock structure without ECO clock buffers, the ECO
converging on the sign-off extraction in rounds, the tree's fanout limit, the wire estimates round the memories,
the constraints of all five modes under the locked limits) and the hand-off views, the OCC results at zero delay
and with SDF delays, the idle power ratio and the integration notes (`doc/integration.rst`).

Open, none of them a sign-off miss:

- DRC density was not checked: the GDS holds no metal fill and the sign-off configuration does not run the kit's
  density rules, so fill and its density check are left to chip integration (`doc/integration.rst`).
- The release run leaves out the kit's extra DRC rules for a design of this size; `make signoff` ran them and they
  passed.
- Margins that a later change could spend: clk_adc insertion 2.625 ns against 2.7 (the aim of about 2.5 ns was
  not reached; latest register `u_farrow/t2_q[2]`), the worst capacitance 298.6 fF against 300 fF
  (`u_corr/place19418`), and fast-corner hold +0.066 ns.
- Four of the 30 drawn mutants survive (5, 27, 97 and 100; 93.3% of all, 90% in control against 85% and 70%).
  None of them can change a port; the specification's Verification section gives the reason for each.
- Since release 1.0 the workload and fade runs check after every loop result that ignored results leave FREQ0-3,
  the offsets, FADED and CLAMP unchanged and that the next result moves a frequency word (commit 6126f0a). With it the sign-off bench,
  coverage and mutants checks pass on the RTL, and the gate-level bench passes 24 of 24 items on run 011's netlists. The step
  adjustments have no register and are not checked directly, and no case moves an offset without a slip, so that
  hold is checked only together with a slip. The reference model holds two results when a raw offset reaches two
  samples even at the clamp, where the specification and the RTL hold only when the offset changes; no case reaches
  the clamp.
- The tree stage leaves three clock buffers (`clkbuf_1_0__f_adc_root`, `clkbuf_1_0__f_clk_adc`,
  `clkbuf_1_0__f_clk_dsp`, buf_16 each) driving nothing after it moves the root mux and gate pins onto the root
  nets; they load the root nets and draw clock power. Read on run 011's `7_eco.odb`: each drives a net with its own
  pin alone.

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
