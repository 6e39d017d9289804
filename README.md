# Hunza-DIV

Hunza-DIV is the pre-FFT alignment and maximum-ratio combining block of a four-tuner ISDB-T/DVB-T diversity
demodulator, in IHP SG13G2. A time-shared front on the 65 MHz ADC clock derotates and resamples the four tuner
streams, four SRAM elastic buffers carry them into the 122 MHz core clock, guard-interval correlators and a loop
controller steer every branch onto one common FFT window, and after the FFT a maximum-ratio combiner merges the four
branches carrier by carrier. Registers sit on a 32-bit AHB-Lite port. The block is one flat level, `hunza_div`, with
seven SRAM macros.

![Routed layout of release 1.7, release run 035, with the spare cells and their ties circled in blue, the elastic-buffer memories on the west and the correlator memories in the south-east corner](runs/035_final.png)

**Release 1.7** was rebuilt from synthesis in run 035 (commit c07e17e, RTL of 25a3c1d). The sign-off command passed
it (29 passed), and eight of the project's nine own scripts; the utilization reads 53.75% against 53.0 +- 0.5%. It is
therefore **not signed off**, and release 1.5 (run 033, tag `v1.5`) stays the signed-off database. Release 1.6 (run
034) was not signed off either and is superseded.

Release 1.7 mends one defect of release 1.6's RTL. Release 1.6 handed on L - 1 while its metric lay within a margin of
the kept peak at any distance, so a window three or four samples off could read e_t = 0, and a neighbour that beat the
true peak by more than the margin took the window a slot past it. The correlator now counts slots: a kept peak on
L - 1 or next to it is handed on as L - 1, one two slots after L - 1 as L - 1 while the metric there lies within the
margin, and any other one slot nearer L - 1, for every branch and for the sum (specification, Metric and peak
search). With the kept peak within a slot of the true peak, no correction passes the true peak and a window three or
more slots off reads a correction. The price is a dead band of one or two slots on each side: a window a sample off
stays there with LOCKED set, and a correction from further off ends a slot or two short, so in run 035's model sweep
more runs ended a sample off than with release 1.6 (`runs/035_release_1_7.rst`).

Release 1.5 (run 033, tag `v1.5`) added `MRC_CTRL.DROP_FADED` (bit 4), with which the combiner leaves a branch out
while its FADED flag is set (specification, Faded branches left out), and mended seven defects of release 1.3's RTL:

- a buffer whose branch reads at a negative offset no longer takes itself for full when its writer is a few words
  behind the common read position, so the aligner no longer stalls (specification, Full and empty tests),
- with CTRL.IDLE_EN, a strobe that wakes the stopped front restarts its 64-cycle count, so a tuner that resumes at a
  slower rate after a pause loses only its first strobe, and the gate never closes on the edge that registers a
  strobe, so every strobe is taken or lost on all four branches alike (specification, Idle gating and wake-up),
- TIMING's two fields load together from one result and a core restart clears both (interface, Status registers),
- of equal metric maxima the peak search keeps the one nearest the end of the symbol, so an exact tie no longer slips
  a correctly timed window (a near tie still did, until release 1.6),
- each OCC counts a fall of scan_en only after it has seen scan_en high, so no functional pulse passes while scan_en
  is high at test-mode entry (specification, OCC).

Its ECO delays the memory clock pins to meet the skew limit over every clock sink (specification, Clock tree), as
release 1.6's does. The RTL's simulation assertion on the loop update latency judges a resampler load after a restart
of the front by the NCO's count (specification, Update to the front).

Release 1.4, the same `DROP_FADED` as a metal-only change on release 1.3's spare cells, was built and checked in
development (run 030) but not released. Its patches and scripts stay in `eco/drop_faded/`, outside the build and CI,
and run at commit 543c165 (`eco/drop_faded/README.md`).

## Releases

| Release | Commit (tag) | Sign-off run | Rebuild | Record in the tagged commit |
|---|---|---|---|---|
| 1.7, not signed off | run at c07e17e (RTL of 25a3c1d) | run 035 | `make signoff` on a clean checkout of that commit | run 035's renewed `hunza_div` row, landed with its record |
| 1.6, not signed off | run at 9867379 (RTL of 2648d4f) | run 034 | `make signoff` on a clean checkout of that commit | run 034's renewed `hunza_div` row, landed with its record |
| 1.5 | the commit tagged `v1.5`, run at 48b4e63 | run 033 | `make signoff`, then `make release`, on a clean checkout of that commit | run 031's `hunza_div` row; run 033's renewed row landed with the tag. `make signoff` at the tag writes its own row with `--record`, and `make release` compares with it |
| 1.4 | not released | run 030, a development check | `make eco-*` at 543c165 (`eco/drop_faded/README.md`) | |
| 1.3 | 46a0262 (`v1.3`) | run 029 | `make signoff`, then `make release`, on a clean checkout of that commit | release 1.1's `hunza_div` row of run 020 and release 1.2's of run 022; run 029's renewed rows landed in 9cd5a69 after the tag. `make signoff` at the tag writes its own rows with `--record`, and `make release` compares with those |
| 1.2 | bec1e88 (`v1.2`), run at 48a1d2a | run 022 | `make signoff` at that commit: release 1.1's flow, then the ECO (`make eco-eco`) | run 020's `hunza_div` row and run 022's `hunza_div_branch_enable` row (544f919) |
| 1.1 | a0d5689 (`v1.1`) | run 020 | `make signoff` at that commit | run 018's row; run 020's landed in 0fe9f16 after the tag |
| 1.0 | eca5c87 (`v1.0`) | run 011 | `make signoff` at that commit | run 009's row; run 011's landed in 36a6bde after the tag |

Each rebuild needs the locked limits beside the checkout, as the sign-off command compares them.

## Targets and results

Every limit is the specification's; the aims are the project's own. Release 1.7's figures come from run 035
(`runs/035_release_1_7.rst`), a clean-checkout `make signoff` from synthesis, and release 1.5's from run 033. Clock
figures are given per domain as clk_adc / clk_dsp / hclk.

| Target | Limit or aim | Release 1.7 (run 035) | Release 1.5 (run 033) | Status of release 1.7 |
|---|---|---|---|---|
| Setup, every mode (functional, shift, capture of each domain), slow corner, 5% OCV, extracted, at 65.016 / 121.905 / 60 MHz and 25 MHz shift | slack >= 0 | +0.112 ns (the sign-off command's worst setup slack) | +0.270 ns | met |
| Hold, every mode, slow and fast corners | slack >= 0 | +0.064 ns | +0.042 ns (fast) | met |
| Insertion delay per domain, slow | <= 2.7 ns | 2.236 / 2.219 / 2.053 ns | 2.305 / 2.228 / 2.054 ns | met |
| Skew over every clock sink per domain, memories and registers ahead of the root gates included, slow | <= 0.6 ns | 0.482 / 0.437 / 0.228 ns | 0.569 / 0.482 / 0.102 ns | met |
| Skew of the registers behind the root gates, slow | 0.5 ns aimed | 0.429 / 0.430 / 0.228 ns | 0.476 / 0.463 / 0.102 ns | within the aim |
| Clock-pin slew | <= 150 ps | clocks 40 of 40 passed; the figure was not read from run 035 | 131.0 ps | met |
| Routing, DRC, LVS, antennas | clean | routing 6 of 6, DRC 3 of 3, LVS 12 of 12, antennas pass | the same | met |
| Static IR drop per rail | <= 3% | ir 2 of 2 passed; the figure was not read from run 035 | 0.065% (0.784 mV) on VSS | met |
| Workload power | reported; 58 mW aimed (release 1.1's) | 52.56 mW | 52.11 mW | within the aim |
| Idle standard-cell power, tuners quiet and registers polled | <= 15% of full load | 6.85% | 6.76% | met |
| Throughput, one sample per branch | every 13 core cycles in DVB-T, 15 in ISDB-T | 13 and 13 cycles | 13 and 13 | met |
| Combiner, one lane | a carrier every 4 core cycles; leaves within 6 core cycles of its last branch | 4 cycles; 5 cycles | 4; 5 | met |
| Loop update to all four branches, same sample | within 9 clk_adc cycles of the write | 7 cycles by design (specification, Update to the front); the RTL's assertion held on every update of the 12 bench runs, and no latency figure is recorded | the same | met in simulation, not measured as a figure |
| OCC pulses on the netlist | one launch and one capture at the functional period per capture, none in shift | pass, with and without SDF delays | pass | met |
| Bench, gate-level runs, coverage, mutants | pass; 90% lines and branches; 85% of all mutants and 70% of control mutants | 18 of 18, 24 of 24, coverage 3 of 3, mutants 2 of 2 (survivors 27, 94, 95, 100, 101) | 18 of 18, 24 of 24, 99.42% / 99.38%, 29 of 30 and 16 of 20 | met |
| Equivalence, crossings, structure | pass | pass, 15 of 15, pass | the same | met |
| Utilization and outline | 53.0 +- 0.5%, 1.3:1 rectangle | **53.75%**, aspect 1.294:1, die 3.777 mm2 | 53.03% | **missed** by 0.25 point |
| Pin sides, signal layers, grid | tuners west, FFT and combiner input north, combiner output east, AHB and test south; signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | placement 3 of 3, routing 6 of 6 and grid 7 of 7 passed | the same | met |
| Spare cells, count, mix and reach | derived in the specification | 1.70% of the cell area; 129.8 um | 1.61%; 137.9 um | met |
| Size | about 31,000 cells and seven SRAMs | 51,785 synthesized standard cells, seven SRAMs | 50,202 | **above the plan**, about 1.7 times |
| Hand-off views | GDS, netlist, SDC of every mode, abstract and timing views | 15 views, 572 signal ports, clocks of 5 modes, 3 corners (view check) | the same | met |

Insertion and skew are the own clock-tree script's on the sign-off extraction of `7_eco`. Run 035's sign-off read
`SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with the locked limits
beside the clone and the record renewed. The own scripts passed 8 of 9: utilization failed. The view check passed.
`make release` was not run on release 1.7. The bench figures (throughput, combiner interval and latency) are the
sign-off command's, from the `workload` and `isdbt` runs.

## Status

Release 1.7 (run 035) is **not signed off**: the sign-off command passed, and one of the project's own scripts failed,
as listed in `signoff/pending`. Release 1.6 (run 034) was not signed off either. Release 1.5 (run 033, tag `v1.5`) is the last signed-off release. It superseded
release 1.3 (run 029, tag `v1.3`), with release 1.2 (run 022), 1.1 (run 020) and 1.0 (run 011) before it. Release
1.4 was not released.

Open:

- Release 1.7's utilization is 53.75%, 0.25 point over the band, on release 1.3's outline. The outline derived again
  from run 035 by the specification's rule (2206.08 x 1697.22 um, die 3,828,910 um2, within the 3.99 mm2 limit but
  over the project's die goal of 3,777,500 um2 in `signoff/hunza_div.toml`, which would follow it) passed `make
  place_spares`, the early sign-off and `make check` on a clone, once u_eb0's corner was rounded down to the
  manufacturing grid in `flow/hunza_div/floorplan.tcl`. Neither change is in the tree, and no layout was made with
  them; run 035, of commit c07e17e, is the last finished layout.
- The peak hand-off leaves a dead band of one or two slots: a window a sample off stays there with LOCKED set, and a
  correction from further off ends a slot or two short. In run 035's model sweep (240 runs starting up to 300 samples
  off), the last window with an exact peak lay late in 27 runs and early in 148 (release 1.6: 7 and 31). Where the
  kept peak lies two or more slots from the true peak, a correction can still pass it or a window three slots off
  read zero; the slip bookkeeping counted 4 and 2 such events in that group, the exact-peak count none. With the
  offsets on and at 20 dB the sweep counted 2 slips at correct timing in 40 runs (release 1.6: none). The bench sees
  the DVB-T acquisition case's difference from release 1.6 at its first result only.
- Mutant 95 of the release draw (the read position that the writers see) survives. It shows only with a full buffer,
  and no bench run fills one and checks the data after it.
- The size is about 1.7 times the planned 31,000 cells (above).
- The flow's setup repair can string dozens of `sg13g2_buf_1` rebuffers in series on the loop update path into
  `u_farrow/distance`. Run 033's `6_final` (the same database as runs 031 and 032) holds a 35-buffer chain there that
  did not miss, and a development build of the RTL before the mends missed the path delay group by 0.439 ns with a
  46-buffer chain. The flow has no chain removal.
- The memory clock delay cells are chosen on placement estimates, which fell 0.18 to 0.31 ns short of the
  extraction on nine of the eleven pins in run 033. The ECO's comment puts the shortfall down to a second cell in
  series, from run 032's development ECO, but run 033 shows it behind a single cell too. `u_eb0` and `u_eb1` A_CLK,
  whose estimates held, end 0.569 ns ahead of clk_adc's latest register, 0.031 ns inside the skew limit.
- With the two acquisition cases of release 1.7, the twelve bench runs took 128 s in a local Verilator build of commit
  25a3c1d beside a layout run (`mode_change` 13 ms and `clean_8k` 14 ms simulated). Before them they took 73 s (run 034) to 90 s (a bench check at 48b4e63 beside other runs) against the 40 s
  that `design.json` allows them, and 124 s in the function check of commit 346ad13 at 8 jobs, whose `isdbt` run
  adds the ALIGN_EN switch case (8.6 ms simulated instead of 3.3 ms). This makes gate-level runs and mutants slow.
  The bench check took about 12 minutes, most of it the C++ build of the Verilator model, and that function check
  (lock, design, bench, coverage, mutants) took 46 minutes. CI on a clean clone of the commit tagged `v1.5` took
  28 minutes on an idle 15-core machine (function checks 1609 s beside the flow 340 s, early checks 118 s,
  floorplan 3 s; 4 passed, 0 failed).
- As in release 1.3: no metal fill and no density check, and the release run leaves out the kit's extra DRC rules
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
| `python3 model/near_tie_sweep.py [processes]` | the loops of the reference model with release 1.6's and the present peak hand-off on clean and noisy signals (run 035's sweep), outside CI |
| `make wire-estimates`, `make wire-rc` | wire load before routing against the sign-off extraction, and the fit of the layer capacitances |
