#!/usr/bin/env bash
# Scan flush of a hunza_div netlist in Icarus
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-build/hunza_div/7_eco.v}"
chain_file="${2:-build/hunza_div/scan_chains.txt}"
outdir="${3:-build/tests/scan}"
time_limit="${SCAN_TIMEOUT:-1800}"

fail() {
  echo "SCAN FLUSH FAIL: $* ($netlist)"
  exit 1
}

source tests/netlist_models.sh
prepare_models "$netlist" "$outdir" || fail "models"
python3 tests/scan/chains.py "$chain_file" "$netlist" "$outdir/scan_chains.svh" || fail "chain order $chain_file"

compile_bench "$outdir/compile.log" "$outdir/scan.vvp" -I "$outdir" tests/scan/scan_tb.sv "$netlist" || fail "compile"
if grep -q 'macro .* undefined' "$outdir/compile.log"; then
  fail "compile: undefined macro, see $outdir/compile.log"
fi

timeout "$time_limit" vvp -n "$outdir/scan.vvp" >"$outdir/sim.log" 2>&1
status=$?
grep '^scan:\|^SCAN' "$outdir/sim.log"
if [ "$status" -eq 124 ]; then
  fail "time-out after $time_limit s"
fi
if [ "$status" -ne 0 ]; then
  fail "vvp exit $status, see $outdir/sim.log"
fi
grep -q '^SCAN RESULT PASS$' "$outdir/sim.log" || fail "see $outdir/sim.log"
echo "SCAN FLUSH PASS ($netlist)"
