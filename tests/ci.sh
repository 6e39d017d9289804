#!/usr/bin/env bash
# CI steps; each one counts as a test and the last line gives the totals
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 40 "$log" | sed 's/^/   | /'
  fi
}

# signoff's verdict line must be PARTIAL or OPEN for a partial run
verdict() {
  local out="$1"
  shift
  signoff run signoff/hunza_div.toml "$@" --out "$out" | tee "$out.txt"
  tail -n 1 "$out.txt" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step function verdict build/ci/function -j "${THREADS:-8}" --only lock,design,bench,coverage,mutants
step flow make place THREADS="${THREADS:-8}"
step early verdict build/ci/early -j "${THREADS:-8}" --early build/hunza_div/3_1_place_gp.odb
step floorplan make check THREADS="${THREADS:-8}"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
