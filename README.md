# Hunza-DIV

Hunza-DIV is the pre-FFT alignment and maximum-ratio combining block of a four-tuner ISDB-T/DVB-T diversity
demodulator, in IHP SG13G2. A time-shared front on the 65 MHz ADC clock derotates and resamples the four tuner
streams, four SRAM elastic buffers carry them into the 122 MHz core clock, guard-interval correlators and a loop
controller steer every branch onto one common FFT window, and after the FFT a maximum-ratio combiner merges the four
branches carrier by carrier. Registers sit on a 32-bit AHB-Lite port. The block is one flat level, `hunza_div`, with
seven SRAM macros.

![Routed layout of release 1.2 (run 021; run 022 gave the same frozen-check counts): release 1.1's layout with the 70 cells of the branch enable ECO circled, the elastic-buffer memories on the west and the correlator memories in the south-east corner](runs/021_eco.png)

**Release 1.2** adds a per-branch combining enable, `MRC_CTRL` at 0x034 (`BRANCH_EN`, reset 0xF), for the
two-tuner product: a branch whose bit is 0 keeps its handshakes, issue order, throughput and latency but adds nothing
to the combined carrier or the channel power, and every carrier is combined under one value. It comes as a
functional ECO on release 1.1's routed database. `rtl/`, `tb/`, `model/`, `tests/cases/` and the flow of release 1.1
are unchanged, so `make` still rebuilds 1.1's hand-off database, and the change lives in `eco/branch_enable/`: RTL,
model, bench and case patches that make applies to a copy, and the ECO script that builds the patched logic on 1.1's
database cell by cell (specification, Branch enable and Release 1.2 engineering change). It adds 70 cells, moves,
removes and resizes none, and needed no timing round. **Release 1.1** (tag `v1.1`, run 020) stays buildable as the
ECO's start, and **release 1.0** (tag `v1.0`, run 011) from its tag.

## Targets and results

Every limit is the specification's; the aims are release 1.1's own. The release 1.2 figures come from run 021
(`runs/021_branch_enable_eco.rst`): the ECO made by `make eco-eco` on run 020's hand-off database in run 020's
build, signed off with `signoff/hunza_div_branch_enable.toml`, the project's own scripts on `8_eco` and the view
check. The clean-checkout run 022 (`runs/022_release_1_2.rst`) read the same figures for every row below that it
prints (setup, hold, power, die area, frozen counts, skew, insertion, idle ratio, utilization). Release 1.1's come from run 020. `runs/runs.csv` lists every run with its commit.

| Target | Limit or aim | Release 1.2 (run 021) | Release 1.1 (run 020) | Status |
|---|---|---|---|---|
| Setup, every mode, slow corner (1.08 V, 125 C), 5% OCV, extracted | slack >= 0 | +0.523 ns (func, cap_dsp), +0.904 ns (shift, cap_adc, cap_hclk) | +0.803 / +0.909 ns | met |
| Hold, every mode and corner | slack >= 0 | +0.068 ns | +0.068 ns | met |
| Insertion delay per domain, slow | <= 2.7 ns | 2.324 (clk_adc), 2.266 (clk_dsp), 2.082 ns (hclk) | 2.325, 2.266, 2.049 ns | met |
| Skew per domain, slow | <= 0.6 ns, 0.5 ns aimed | 0.479, 0.450, 0.259 ns | 0.480, 0.450, 0.228 ns | met |
| Clock-pin slew, typical | <= 150 ps | 102.1 ps worst (a new register 60 um from its leaf) | 82.9 ps | met |
| No cell of release 1.1 moved or removed; ports, pins and outline kept | frozen check | 70 added, 0 removed, 0 resized, 0 moved, 234 nets rerouted | | met |
| Cells added by the ECO | <= 86 (the patched synthesis's growth) | 70 | | met |
| Die area (sign-off goal) | <= 3,780,000 um2 | 3,777,421 um2 | 3,777,421 um2 | met |
| Utilization | 53% | 53.21% | 53.17% | met |
| Routing, DRC with the kit's extra rules, LVS, antennas | clean | 0, 0 (862 rules), 12 of 12, 0 | the same | met |
| Slew and capacitance | Liberty limits, 5% kept in hand | none within 5%; worst 0.470 of 0.595 ns, 50.1 of 64 fF | the same | met |
| Fanout | Liberty limit of 8 | none over (worst 8) | none over | met |
| Equivalence (patched synthesis and RTL), crossings, structure | pass | pass | pass | met |
| Power, workload at the clk_dsp period | <= 58 mW | 52.34 mW | 52.24 mW | met |
| Static IR drop per rail | <= 3% | 0.071% (VDD), 0.050% (VSS) | the same | met |
| Idle standard-cell power | <= 15% of full load | 6.49% (3.440 of 53.026 mW) | 6.45% | met |
| Core cycles per sample, DVB-T / ISDB-T | <= 13 / <= 15 | 13 / 13 | 13 / 13 | met |
| Combiner cycles per carrier, combined carrier latency | <= 4, <= 6 clk_dsp cycles | 4, 5 | 4, 5 | met |
| OCC pulses, scan flush (16 chains), X after reset | pass | pass | pass | met |
| Coverage | 90% lines and branches | 97.54%, 96.69% (patched copy) | 97.52%, 96.67% | met |
| Mutants | 85% of all, 70% in control | 28 of 30, 18 of 20 (patched copy) | 28 of 30, 18 of 20 | met |

The idle power ratio compares the standard-cell power of two windows of the gate-level bench at the typical corner,
on the final netlist with the sign-off extraction. The workload window is 80 us of the bench's workload run, and
the idle window is 40 us with the tuners quiet, the registers polled over AHB and both root gates closed
(CTRL.IDLE_EN set, and no pulse at the clk_adc and clk_dsp gate outputs). Memory power is left out of the ratio and
reported beside it.

## Release 1.2 against 1.1

| | Release 1.1 (run 020) | Release 1.2 (run 021) |
|---|---|---|
| Function | | MRC_CTRL.BRANCH_EN; the combiner readys rise on the sixth clk_dsp edge after dsp_rst_n (third before) |
| Registers | 6,668 | 6,684 |
| Cells of the hand-off database | | 70 more: 16 scan registers, 47 gates, 6 buffer copies behind the select gates, 1 buffer |
| Workload power | 52.24 mW | 52.34 mW |
| Setup, func and cap_dsp | +0.803 ns | +0.523 ns (the gated lane select) |
| Clock-pin slew, typical | 82.9 ps | 102.1 ps |
| Views | `build/hunza_div/views/` (`make views`) | `build/hunza_div_branch_enable/views/` (`make eco-views`) |

Release 1.1's own work (power and area recovery, the power tree, the skew trim) is described in
`runs/013_synthesis_by_need.rst` to `runs/020_release_1_1.rst`, and its figures against release 1.0 in those records.

## Status

Release 1.2 is **signed off** (run 022, commit 48a1d2a, tag `v1.2`): a clean-checkout `make signoff THREADS=12`
with the locked limits beside it read `SIGNOFF PASS hunza_div: 30 passed` (record matched) and `SIGNOFF PASS
hunza_div_branch_enable: 30 passed` (written with `--record`), own scripts 8 of 8 on both hand-off netlists and
`VIEWS PASS` for both databases; `make release THREADS=14` on the same build, at commit 544f919 with the record,
read `SIGNOFF PASS hunza_div: 30 passed` and `SIGNOFF PASS hunza_div_branch_enable: 31 passed`.

Release 1.1 is **signed off** (run 020, `SIGNOFF PASS hunza_div: 29 passed` in a clean-checkout `make signoff`, and
30 passed in `make release`, tag `v1.1`).

Closed at release 1.2: the branch enable, specified with the outcome of each write and reset case (reviewed as
cases E1 to E11 of `doc/design_review.rst`), its patches and bench, the ECO script with its frozen check, and the
latent escaping of bracketed names in `flow/eco.tcl`, which now looks names up as the reports give them (release 1.1's
rounds keep the old lookup, so that its database rebuilds unchanged).

Open:

- `make release` leaves out the kit's extra DRC rules for a design of this size (the command's own note); the
  `make signoff` of run 022 ran them on both databases.
- dsp_rst_n and adc_rst_n need a minimum pulse of 67 ns, and an hresetn within three clk_dsp cycles after a
  configuration send can leave a mixed copy for three cycles (cases E2 and E7). Both windows exist for every
  configuration field since release 1.0 and are stated for integration.
- The bench now takes about 108 s at 8 threads for its twelve runs, against the 40 s that the sign-off command asks
  for; most of it is Verilator's compile of the larger bench.
- A mutant draw with another seed (`--seed 2`), on the bench before its last hresetn change, scored 23 of 30, with all
  twelve survivors in release 1.1 logic.
  The release's own draw scores 28 of 30.
- As in release 1.1: register skew is met only after the ECO's trim, no metal fill and no density check, the release
  run leaves out the kit's extra DRC rules (make signoff runs them), four mutant survivors (5, 27, 97, 100) that
  change no port, and the bench does not check the step adjustments directly.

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
| `bash tests/ci.sh` | the test command, which CI runs: function checks with coverage and mutants, the flow through global placement, early constraint checks on the placement and the floorplan check |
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
