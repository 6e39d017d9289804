#!/usr/bin/env bash
# The project's own sign-off scripts on the final build; every one runs, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

build="${1:-build/hunza_div}"
final="${2:-7_eco}"
parasitics="${3:-$build/${final}_parasitics}"
bench="${4:-tb}"
logs="build/own/$(basename "$build")"
passed=0
failed=0
failures=""
mkdir -p "$logs"

run() {
  local name="$1"
  shift
  echo "== $name: $*"
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL, last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

run xcheck_synth make xcheck NETLIST="$build/1_synth.v"
run xcheck_final make xcheck NETLIST="$build/$final.v"
run occ_final make occ-sim NETLIST="$build/$final.v"
run occ_sdf make occ-sdf NETLIST="$build/$final.v" PARASITICS="$parasitics"
run scan_flush make scan-flush SCAN_NETLIST="$build/$final.v" SCAN_CHAINS="$build/scan_chains.txt"
run clock_tree make clock-tree DB="$build/$final.odb" SPEF="$parasitics/slow_1p08V_125C.spef"
run utilization make utilization DB="$build/$final.odb"
run spares make spares DB="$build/$final.odb"
run idle_power make idle-power NETLIST="$build/$final.v" SPEF="$parasitics/typ_1p20V_25C.spef" BENCH_DIR="$bench" \
  POWER_WORK="build/power/$(basename "$build")"

echo "failed scripts:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
