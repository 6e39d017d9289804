# Hunza-DIV

Hunza-DIV is the pre-FFT alignment and maximum-ratio combining block of a four-tuner ISDB-T/DVB-T diversity
demodulator, in IHP SG13G2. A time-shared front on the 65 MHz ADC clock derotates and resamples the four tuner
streams, four SRAM elastic buffers carry them into the 122 MHz core clock, guard-interval correlators and a loop
controller steer every branch onto one common FFT window, and after the FFT a maximum-ratio combiner merges the four
branches carrier by carrier. Registers sit on a 32-bit AHB-Lite port. The block is one flat level, `hunza_div`, with
seven SRAM macros.

![Routed layout of release 1.5, release run 031, with the spare cells and their ties circled in blue, the elastic-buffer memories on the west and the correlator memories in the south-east corner](runs/031_final.png)

**Release 1.5** is the block's next tape-out database, rebuilt from synthesis. It adds `MRC_CTRL.DROP_FADED` (bit 4),
with which the combiner leaves a branch out while its FADED flag is set (specification, Faded branches left out), and
mends seven defects of release 1.3's RTL:

- a buffer whose branch reads at a negative offset no longer takes itself for full when its writer is a few words
  behind the common read position, so the aligner no longer stalls (specification, Full and empty tests),
- with CTRL.IDLE_EN, a strobe that wakes the stopped front restarts its 64-cycle count, so a tuner that resumes at a
  slower rate after a pause loses only its first strobe, and the gate never closes on the edge that registers a
  strobe, so every strobe is taken or lost on all four branches alike (specification, Idle gating and wake-up),
- TIMING's two fields load together from one result and a core restart clears both (interface, Status registers),
- of equal metric maxima the peak search keeps the one nearest the end of the symbol, so a correctly timed window no
  longer slips early and back (specification, Metric and peak search),
- each OCC counts a fall of scan_en only after it has seen scan_en high, so no functional pulse passes while scan_en
  is high at test-mode entry (specification, OCC).

Release 1.4, the same `DROP_FADED` as a metal-only change on release 1.3's spare cells, was built and checked in
development (run 030) but not released. Its patches and scripts stay in `eco/drop_faded/`, outside the build and CI,
and run at commit 543c165 (`eco/drop_faded/README.md`).

Release 1.3 (tag `v1.3`, run 029) carries the per-branch combining enable, the reset-safe crossings and the spare
cells in every floorplan region, and stays the signed-off database until release 1.5 is signed off.

## Releases

| Release | Commit (tag) | Sign-off run | Rebuild | Record in the tagged commit |
|---|---|---|---|---|
| 1.5 | not tagged (run at 6837bb8) | run 031, not signed off | `make signoff` | run 031's row, written with `--record` |
| 1.4 | not released | run 030, a development check | `make eco-*` at 543c165 (`eco/drop_faded/README.md`) | |
| 1.3 | 46a0262 (`v1.3`) | run 029 | `make signoff`, then `make release`, on a clean checkout of that commit | release 1.1's `hunza_div` row of run 020 and release 1.2's of run 022; run 029's renewed rows landed in 9cd5a69 after the tag. `make signoff` at the tag writes its own rows with `--record`, and `make release` compares with those |
| 1.2 | bec1e88 (`v1.2`), run at 48a1d2a | run 022 | `make signoff` at that commit: release 1.1's flow, then the ECO (`make eco-eco`) | run 020's `hunza_div` row and run 022's `hunza_div_branch_enable` row (544f919) |
| 1.1 | a0d5689 (`v1.1`) | run 020 | `make signoff` at that commit | run 018's row; run 020's landed in 0fe9f16 after the tag |
| 1.0 | eca5c87 (`v1.0`) | run 011 | `make signoff` at that commit | run 009's row; run 011's landed in 36a6bde after the tag |

Each rebuild needs the locked limits beside the checkout, as the sign-off command compares them.

## Targets and results

Every limit is the specification's; the aims are the project's own. Release 1.5's figures come from run 031
(`runs/031_release_1_5.rst`), a clean-checkout `make signoff` whose ECO stage was restarted after a fix and whose
fourth ECO round was not clean, so the third round was taken by hand. Release 1.3's figures come from its release run
029.

| Target | Limit or aim | Release 1.5 (run 031) | Release 1.3 (run 029) | Status of release 1.5 |
|---|---|---|---|---|
| Insertion delay per domain, slow | <= 2.7 ns | 2.297 / 2.218 / 2.054 ns | 2.326 / 2.248 / 2.055 ns | met |
| Skew over every clock sink per domain, memories and registers ahead of the root gates included, slow | <= 0.6 ns | 1.149 / 1.145 / 0.102 ns | not measured | **missed** on clk_adc and clk_dsp: the memory clock pins lead by 0.5 to 0.7 ns, since their read budget and input hold need the early clock |
| Skew of the registers behind the root gates, slow | 0.5 ns aimed | 0.477 / 0.470 / 0.102 ns | 0.375 / 0.398 / 0.216 ns | within the aim |
| Utilization | 53.0 +- 0.5% | 52.92%, die aspect 1.294:1 | 53.06% | met |
| Spare cells, count, mix and reach | derived in the specification | 1.61% of the cell area; farthest register 137.9 um from a cluster with a free spare register and multiplexer | 592 cells in 115 clusters, 1.57%; 146.2 um | met |
| Size | about 31,000 cells and seven SRAMs | 50,202 standard cells, 47,424 logic cells (buffers and ties left out), seven SRAMs | not recorded | **above the plan**, about 1.5 times |

Insertion and skew are the own clock-tree script's on the sign-off extraction of `7_eco` (clk_adc / clk_dsp / hclk).
Run 031's sign-off read `SIGNOFF PASS hunza_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`,
with the lock compared and the record renewed: setup +0.712 ns, hold +0.048 ns, workload power 52.05 mW, 50,202
synthesized cells, bench 18 of 18, gate-level runs 24 of 24, LVS 12 of 12, crossings 15 of 15, DRC, IR drop, coverage
and mutants passed (release 1.3: +0.693 ns, +0.070 ns, 52.15 mW). The own idle power script read 6.76% (limit 15%).

## Status

Release 1.5 is **not signed off**. Its sign-off run 031 gave SIGNOFF PASS, but the own clock-tree script missed the
skew over every clock sink on clk_adc and clk_dsp (above, and `signoff/pending`), and the ECO stage ended its four
rounds with a fanout miss of its own stricter count, in which diodes count as loads (below); the sign-off command counts
diodes as capacitance and passed the electrical group.
Release 1.3 stays the signed-off database (run 029, tag `v1.3`), with release 1.2 (run 022), 1.1 (run 020) and 1.0
(run 011) before it. Release 1.4 was not released.

Open:

- Skew over every clock sink: 1.149 ns on clk_adc and 1.145 ns on clk_dsp against 0.6 ns. Meeting it needs the
  memory clock pins about 0.5 ns later, which the memories' read paths and input hold do not allow in the present
  floorplan and tree. No attempt to meet it has been made.
- The ECO stage splits nets that antenna diodes take over the fanout limit of 8, and each round's antenna repair then
  puts a new diode on some of them. In run 031 `net22761` was split in rounds 1, 3 and 4, and no round was clean. The
  stage needs a rule that ends the loop (for example a diode-aware split after the round's antenna repair).
- The flow's setup repair can string dozens of `sg13g2_buf_1` rebuffers in series on the loop update path into
  `u_farrow/distance`. Run 031's `6_final` holds a 35-buffer chain there that did not miss, and a development build
  of the RTL before the mends missed the path delay group by 0.439 ns with a 46-buffer chain, 3.9 ns after an ECO
  round lengthened it to 70. Removing the chains read +0.59 to +0.62 ns on that build. The flow has no chain removal.
- `make release` was not run on run 031's build, and release 1.5 has no tag.
- The bench check takes about 10 minutes against the 40 s that the sign-off command asks for, and its twelve runs
  67 s; CI with the function checks and the placement run side by side was not timed on an idle machine.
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
| `make wire-estimates`, `make wire-rc` | wire load before routing against the sign-off extraction, and the fit of the layer capacitances |
