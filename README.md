# Hunza-DIV

Hunza-DIV is the pre-FFT alignment and maximum-ratio combining block of a four-tuner ISDB-T/DVB-T diversity
demodulator, in IHP SG13G2. A time-shared front on the 65 MHz ADC clock derotates and resamples the four tuner
streams, four SRAM elastic buffers carry them into the 122 MHz core clock, guard-interval correlators and a loop
controller steer every branch onto one common FFT window, and after the FFT a maximum-ratio combiner merges the four
branches carrier by carrier. Registers sit on a 32-bit AHB-Lite port. The block is one flat level, `hunza_div`, with
seven SRAM macros.

![Routed layout of run 020 after the ECO: the elastic-buffer memories on the west, the correlator memories in the south-east corner](runs/020_final.png)

**Release 1.1** (tag `v1.1`) takes back power and area from release 1.0 without changing the function: each unit is
mapped for the slack it has, the clock tree is sized for power, and the outline is derived again from the smaller
netlist. Run 020, one uninterrupted `make signoff` in a clean checkout, read `SIGNOFF PASS hunza_div: 29 passed`
with the locked limits compared, and `make release` on the same build read `SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt, levels, faults` (the record matched, 23 of 23 items). **Release 1.0** (tag `v1.0`, run 011) stays buildable from its tag.

## Targets and results

Every limit is the specification's; the aims are release 1.1's own. The figures come from run 020,
recorded in `runs/020_release_1_1.rst`: `make signoff THREADS=12` in a fresh clone of commit a0d5689 beside the
locked limits, run to its end without a resume, with the full sign-off and `--record` (figures in
`runs/signoff.csv`), the project's own scripts and the view check. The
bench figures come from the sign-off bench check. `runs/runs.csv` lists every run with its commit.

| Target | Limit or aim | Measured | Source | Status |
|---|---|---|---|---|
| Setup, every mode, slow corner (1.08 V, 125 C), 5% OCV, extracted | slack >= 0 | +0.803 ns (func, cap_dsp), +0.909 ns (shift, cap_adc, cap_hclk) | run 020 sign-off | met |
| Hold, every mode and corner | slack >= 0 | +0.068 ns | run 020 sign-off | met |
| Insertion delay per domain, slow | <= 2.7 ns, about 2.5 ns aimed | 2.325 (clk_adc), 2.266 (clk_dsp), 2.049 ns (hclk) | run 020, `make clock-tree` | met |
| Skew per domain, slow | <= 0.6 ns, 0.5 ns aimed | 0.480, 0.450, 0.228 ns | run 020, `make clock-tree` | met |
| Clock-pin slew, typical | <= 150 ps | 82.9 ps worst | run 020 sign-off (clocks, 40 of 40 items) | met |
| Utilization, aspect | 53%, 1.3:1 | 53.17%, 1.294:1 | run 020, `make utilization` | met |
| Die area (sign-off goal) | <= 3,780,000 um2 (locked ceiling 3,990,000) | 3,777,421 um2 | run 020 sign-off | met |
| Routing | no violation, open or short | 0 | run 020 sign-off | met |
| DRC (kit deck, main and extra rules) | no marker | 0 (862 rules, 1,748 s) | run 020 sign-off | met |
| LVS | clean | 12 of 12 items | run 020 sign-off | met |
| Antennas | none | 0 | run 020 sign-off | met |
| Slew and capacitance | Liberty limits, 5% kept in hand | none within 5%; worst 0.470 of 0.595 ns, 50.1 of 64 fF | run 020 sign-off | met |
| Fanout | Liberty limit of 8 | none over (worst 8) | run 020 sign-off | met |
| Equivalence, crossings, structure, netlist against RTL | pass | pass | run 020 sign-off | met |
| Gate-level bench on the final netlist | every test from every start | 24 of 24 items | run 020 sign-off | met |
| Power, workload at the clk_dsp period | <= 58 mW (sign-off goal) | 52.24 mW | run 020 sign-off | met |
| Clock-buffer power, workload | <= 15 mW aimed | 12.97 mW in run 017's per-instance table; clock network (buffers, delay and trim cells, root gates and muxes) 13.22 mW in run 020 | runs 017 and 020 sign-off | met |
| Static IR drop per rail | <= 3% | 0.071% (VDD), 0.050% (VSS) | run 020 sign-off | met |
| Idle standard-cell power | <= 15% of full load | 6.45% (3.411 of 52.922 mW) | run 020 final netlist and extraction, `make idle-power` | met |
| Logic cells (as run 001 counts them) | <= 48,000 aimed | 46,656 | run 020 sign-off (size) | met |
| DVB-T core cycles per sample | <= 13 | 13 | bench, test=workload | met |
| ISDB-T core cycles per sample | <= 15 | 13 | bench, test=isdbt | met |
| Combiner cycles per carrier | <= 4 | 4 | bench, test=workload | met |
| Combined carrier latency | <= 6 clk_dsp cycles | 5 (worst over the run, asserted on every carrier) | bench, test=workload | met |
| Loop update to all four branches | same sample, <= 9 clk_adc cycles | asserted on every update of every run; test=lockstep passes | bench | met |
| OCC pulses per capture | one launch, one capture, none in shift | pass, zero delay and with SDF delays at slow and fast | run 020 final netlist, `make occ-sim`, `make occ-sdf` | met |
| Scan flush, 16 chains | every chain | pass | run 020 final netlist, `make scan-flush` | met |
| X after reset | no unknown control output | pass on the synthesized and the final netlist | run 020, `make xcheck` | met |
| Coverage | 90% lines and branches | 97.52% lines, 96.67% branches | run 020 sign-off | met |
| Mutants | 85% of all, 70% in control | 28 of 30, 18 of 20 | run 020 sign-off | met |

The idle power ratio compares the standard-cell power of two windows of the gate-level bench at the typical corner,
on the final netlist with the sign-off extraction. The workload window is 80 us of the bench's workload run, and
the idle window is 40 us with the tuners quiet, the registers polled over AHB and both root gates closed
(CTRL.IDLE_EN set, and no pulse at the clk_adc and clk_dsp gate outputs). Memory power is left out of the ratio and
reported beside it.

## Release 1.1 against 1.0

| Figure | Release 1.0 (run 011) | Release 1.1 (run 020) |
|---|---|---|
| Synthesized cells, logic cells | 65,406, 61,250 | 49,423, 46,656 |
| Standard-cell area, final | 1,076,044 um2 | 967,650 um2 |
| Die area | 3.946 mm2 (2259.84 x 1746.36 um) | 3.777 mm2 (2210.88 x 1708.56 um) |
| Utilization | 53.67% | 53.17% |
| Workload power | 70.19 mW | 52.24 mW |
| Clock network, flip-flops, combinational, memories | 29.78, 26.59, 10.43, 3.39 mW | 13.22, 26.31, 9.32, 3.39 mW |
| Idle power ratio | 8.09% | 6.45% |
| Setup, func and cap_dsp / shift, cap_adc, cap_hclk | +0.511 / +1.603 ns | +0.803 / +0.909 ns |
| Hold, every mode | +0.066 ns | +0.068 ns |
| Insertion, clk_adc / clk_dsp / hclk | 2.625 / 2.546 / 2.321 ns | 2.325 / 2.266 / 2.049 ns |
| Register skew, clk_adc / clk_dsp / hclk | 0.382 / 0.373 / 0.042 ns | 0.480 / 0.450 / 0.228 ns |
| Worst clock-pin slew, typical | 61.5 ps | 82.9 ps |
| Worst slew, worst capacitance (slow) | 0.534 of 0.595 ns, 298.6 of 300 fF | 0.470 of 0.595 ns, 50.1 of 64 fF |

Each unit is now mapped by ABC for the slack that it has (area scripts under its clock's target, the delay script
only for the CORDIC loop, one receiver and the combiner's output stage, Booth only in the front), and no unit uses
Kogge-Stone adders (`runs/013_synthesis_by_need.rst`). The tree stage takes out the builder's buf_16 chains and
repeaters, sizes every buffer to its load and strengthens only late branches, and the registers ahead of the root
gates wait behind delay cells (`runs/014_power_tree.rst`, `runs/016_first_release_run.rst`). Every repair keeps
slew and capacitance inside a margin, and the ECO's round check fails on a pin within 5% of a limit or a fanout
over 8 (`runs/015_eco_margin_and_power_recovery.rst`). The ECO trims register skew on the extraction, where the
tree stage's placement estimates cannot (`runs/020_release_1_1.rst`). The outline follows from the smaller netlist by the
specification's rule, with the memory columns unchanged (specification, Floorplan, reviewed as cases P1 to P10 of
`doc/design_review.rst`). Where release 1.0's power went is in `runs/012_power_and_area.rst`.

## Status

Release 1.1 is **signed off**. Run 020's `make signoff` (12 threads) ran in a clean clone of commit a0d5689 with the
locked limits beside it and an empty home directory, from synthesis to sign-off without a resume (about 2 h 10 min).
It read `SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, the own scripts
passed 8 of 8 and the view check printed `VIEWS PASS: 15 views, 572 signal ports, clocks of 5 modes, 3 corners`.
`make release` on the same build, from the project checkout at commit 0fe9f16 (the record), read
`SIGNOFF PASS hunza_div: 30 passed; not applicable: frozen, rebuilt, levels, faults` (the record matched, 23 of 23
items). The record is `runs/020_release_1_1.rst`. Run 019, the same flow without the ECO's skew trim (commit 054aac7),
had also passed from a clean checkout, with clk_dsp skew at 0.572 ns (`runs/019_clean_run.rst`). Run 018, the first
release candidate, was resumed twice after ECO fixes and is kept as history (`runs/018_release_1_1.rst`).

The testbench is among the locked files now, and the lock check passes with it. The function is that of release
1.0: `rtl/`, `tb/`, `tests/cases/` and the model are unchanged since then.

Closed at this release: the power and area recovery (workload power 52.24 mW against 58, 46,656 logic cells
against 48,000, clock buffers about 13 mW against 15), the outline derived again and reviewed, the electrical margin
of 5%, the three unused clock buffers of release 1.0 (the tree stage now takes out the eight that its root moves
strand, and the buffer that its leaf moves strand), the hold of the functional and scan inputs in the test
modes, which release 1.0 passed only by clock skew, and the register-skew aim of 0.5 ns (0.480, 0.450 and 0.228 ns).

Open:

- Register skew is met only after the ECO: the tree stage still reads the spread on placement estimates, which miss
  each branch by up to about 0.2 ns, and the tree builder still hangs single registers on trunk buffers and leaves up
  to 1,080 um from their parents. clk_adc came out at 0.480 ns without a trim, 0.02 ns inside the aim.
- Power recovery after routing was tried on release 1.0's routed database and left out: it saved 0.056 mW (0.08%)
  and broke memory input slew limits (`runs/015_eco_margin_and_power_recovery.rst`).
- DRC density was not checked: the GDS holds no metal fill, and fill and its density check are left to chip
  integration (`doc/integration.rst`). The release run leaves out the kit's extra DRC rules for a design of this
  size; `make signoff` ran them and they passed.
- Four of the 30 drawn mutants survive (5, 27, 97 and 100; 93.3% of all, 90% in control against 85% and 70%).
  None of them can change a port; the specification's Verification section gives the reason for each.
- The bench checks ignored loop results in the workload and fade runs, but the step adjustments have no register
  and are not checked directly, no case moves an offset without a slip, and the reference model holds two results at
  the clamp where the specification and the RTL hold only on a change; no case reaches the clamp.

The RTL is frozen at commit 613cfd6, the last change to `rtl/`. The project's own scripts are listed in
`tests/README.md` with the broken input on which each was seen to fail, and the hand-off views and their use are
described in `doc/integration.rst`.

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
