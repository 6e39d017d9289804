# Own sign-off scripts

These scripts cover what the sign-off command does not measure: the four-state check after reset, the OCC pulses,
the scan flush, the clock trees, the floorplan utilization and the idle power ratio. `tests/own_signoff.sh` runs all
of them on a build folder and fails if any one fails. Each script prints a PASS or FAIL verdict line, and on a
failure the script exits with 1, so make returns 2.

Every script was run once on a broken copy of a run 005 output, to see it fail. The broken copies differ from the
original in one line or by one group of added cells, and are kept outside the checkout like every other netlist and
database.

| Script | Checks | Command | Broken input | Line printed on it |
|---|---|---|---|---|
| xcheck | No control output, `scan_out` bit or (after the first read) `hrdata` bit is unknown from 600 to 3000 ns after reset, in Icarus | `make xcheck NETLIST=...` | `1_synth.v` with the D input of `u_regs` `irq$_DFF_PN0_` tied to `1'bx` | `xcheck: irq is x at 600.000 ns (after reset)` |
| occ-sim | Each OCC passes exactly one launch and one capture pulse at the functional period per capture, and only test_clk pulses in shift | `make occ-sim NETLIST=...` | `6_final.v` with the GATE pin of `u_clk_adc/g_gate.u_gate/u_cell` tied to `1'b1` | `occ: FAIL cap_adc phase 0/10 fall, 5/10 rise: clk_adc gate passed 19 pulses, expected a launch and a capture pulse` |
| scan-flush | The chain file matches the netlist's stitching, and every chain shifts a pattern through before and after a capture | `make scan-flush SCAN_NETLIST=... SCAN_CHAINS=...` | `6_final.v` with RESET_B of `u_upd_tx/bank[70]$_DFFE_PN0P_` (chain 5, position 200) tied to `1'b0` | `scan: FAIL flush chain 5 (clk_dsp): 229 of 457 bits differ, first at cycle 409 (0, expected 1)` |
| clock-tree | Insertion delay at most 2.7 ns and register skew at most 0.6 ns per domain, slow corner with OCV | `make clock-tree DB=... SPEF=...` | none needed, since run 005's own database and extraction fail | `clk_adc  insertion 2.818 ns (limit 2.7), register skew 0.394 ns (limit 0.6) FAIL: insertion 2.818 ns over 2.7 ns` |
| utilization | Utilization within 2 points of 53% and die aspect within 1% of 1.3:1 | `make utilization DB=...` | `6_final.odb` with 2,432 unconnected `sg13g2_sdfrbpq_1` placed in the core (154,442 um2, 4 points of the core) | `utilization 57.14% (target 53% +/- 2 points) FAIL` |
| idle-power | Idle standard-cell power at most 15% of the workload's, both root gates stopped in idle and running under load, activity annotated and not capped | `make idle-power NETLIST=... SPEF=...` | `1_synth.v` with the GATE pin of the clk_dsp root gate tied to `1'b1` | `FAIL: idle: gated clock u_clk_dsp/g_gate.u_gate/u_cell/GCLK toggles in the idle window` |

With the clk_dsp gate held open the idle power ratio rose from 15.32% to 30.79%, and the check also printed
`FAIL: idle power is 30.79% of full load, above 15%`.

## Results on run 005

| Script | Input | Verdict |
|---|---|---|
| xcheck | `1_synth.v` | `XCHECK PASS` |
| xcheck | `6_final.v` | `XCHECK FAIL`, with `scan_out is 00xx000000000000 at 600.000 ns` |
| occ-sim | `6_final.v` | `OCC PASS` |
| scan-flush | `6_final.v`, `scan_chains.txt` | `SCAN FLUSH PASS`, 16 chains and 0 errors |
| clock-tree | `6_final.odb`, `6_final.spef` | `CLOCK TREE FAIL: 2 of 3 domains` (clk_adc 2.818 ns, clk_dsp 2.821 ns, hclk 2.405 ns) |
| utilization | `6_final.odb` | `UTILIZATION PASS`, 53.14% and 1.294:1 |
| idle-power | `6_final.v`, `6_final.spef` | `FAIL: verilator failed (139)`, an internal fault of Verilator 5.046 while it builds the simulator |
| idle-power | `1_synth.v` | `FAIL`, ratio 15.32%, and 5,783 workload clock pins capped below the simulation's activity |

The final netlist fails xcheck on `scan_out[13:12]`. These are driven by `u_corr/delay_read0[4]` and
`u_corr/delay_read1[62]`, the last registers of chains 12 and 13, which load the correlator memories' read data on
every clk_dsp cycle. The memories are never written in this check, so the data stays unknown.

The idle power check cannot run on a routed netlist until the Verilator fault is avoided. It has not passed on any
input yet.

The idle power script keeps its simulator in `build/power/sim`. It used to rebuild it only when a source was newer
than the binary, so a run on an older netlist reused the previous netlist's simulator without saying so (on run
005's `1_synth.v` it reported the broken copy's 30.79%). It now keeps a hash of every source beside the binary and
rebuilds whenever one differs.
