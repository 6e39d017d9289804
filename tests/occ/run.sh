#!/usr/bin/env bash
# OCC pulse simulation of a hunza_div netlist in Icarus
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-build/hunza_div/1_synth.v}"
outdir="${2:-build/tests/occ}"
time_limit="${OCC_TIMEOUT:-1200}"

fail() {
  echo "OCC FAIL: $* ($netlist)"
  exit 1
}

source tests/netlist_models.sh
prepare_models "$netlist" "$outdir" || fail "models"

# Probe cells are found by cell and path, so that flat and hierarchical netlists both serve
adc_gate=$(python3 tests/netlist_path.py "$netlist" hunza_div 'sg13g2_lgcp_\d+' 'u_clk_adc' dut) || fail "clk_adc root gate"
dsp_gate=$(python3 tests/netlist_path.py "$netlist" hunza_div 'sg13g2_lgcp_\d+' 'u_clk_dsp' dut) || fail "clk_dsp root gate"
hclk_mux=$(python3 tests/netlist_path.py "$netlist" hunza_div 'sg13g2_mux2_\d+' 'u_clk_hclk\W+u_mux' dut) || fail "hclk root mux"
{
  echo "\`define OCC_ADC_GATE $adc_gate.GCLK"
  echo "\`define OCC_DSP_GATE $dsp_gate.GCLK"
  echo "\`define OCC_HCLK_ROOT $hclk_mux.X"
} >"$outdir/occ_probes.svh"
sed 's/^/probe: /' "$outdir/occ_probes.svh"

compile_bench "$outdir/compile.log" "$outdir/occ.vvp" -I "$outdir" tests/occ/occ_tb.sv "$netlist" || fail "compile"

timeout "$time_limit" vvp -n "$outdir/occ.vvp" >"$outdir/sim.log" 2>&1
status=$?
grep '^occ:\|^OCC' "$outdir/sim.log"
if [ "$status" -eq 124 ]; then
  fail "time-out after $time_limit s"
fi
if [ "$status" -ne 0 ]; then
  fail "vvp exit $status, see $outdir/sim.log"
fi
grep -q '^OCC RESULT PASS$' "$outdir/sim.log" || fail "see $outdir/sim.log"
echo "OCC PASS ($netlist)"
