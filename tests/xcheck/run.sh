#!/usr/bin/env bash
# Four-state check after reset of a hunza_div netlist in Icarus
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-build/hunza_div/1_synth.v}"
outdir="${2:-build/tests/xcheck}"
time_limit="${XCHECK_TIMEOUT:-1200}"

fail() {
  echo "XCHECK FAIL: $* ($netlist)"
  exit 1
}

source tests/netlist_models.sh
prepare_models "$netlist" "$outdir" || fail "models"
compile_bench "$outdir/compile.log" "$outdir/xcheck.vvp" tests/xcheck/xcheck_tb.sv "$netlist" || fail "compile"

timeout "$time_limit" vvp -n "$outdir/xcheck.vvp" >"$outdir/sim.log" 2>&1
status=$?
grep '^xcheck:\|^XCHECK' "$outdir/sim.log"
if [ "$status" -eq 124 ]; then
  fail "time-out after $time_limit s"
fi
if [ "$status" -ne 0 ]; then
  fail "vvp exit $status, see $outdir/sim.log"
fi
grep -q '^XCHECK RESULT PASS$' "$outdir/sim.log" || fail "see $outdir/sim.log"
echo "XCHECK PASS ($netlist)"
