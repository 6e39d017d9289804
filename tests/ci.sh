#!/usr/bin/env bash
# CI steps; each one counts as a test and the last line gives the totals. The function checks and the
# placement run go side by side.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass $name $((SECONDS - start))" > "build/ci/$name.result"
  else
    echo "FAIL $name $((SECONDS - start))" > "build/ci/$name.result"
  fi
}

# signoff's verdict line must be PARTIAL or OPEN for a partial run
verdict() {
  local config="$1"
  local out="$2"
  shift 2
  signoff run "$config" "$@" --out "$out" | tee "$out.txt"
  tail -n 1 "$out.txt" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

release=signoff/hunza_div.toml
share=$(( (threads + 1) / 2 ))

step function verdict $release build/ci/function -j $share --only lock,design,bench,coverage,mutants &
(
  step flow make place_spares THREADS=$share
  step early verdict $release build/ci/early -j $share --early build/hunza_div/3_1_place_spares.odb
  step floorplan make check THREADS=$share
) &
wait

passed=0
failed=0
failures=""
for name in function flow early floorplan; do
  result="build/ci/$name.result"
  if [ -f "$result" ] && read -r verdict _ seconds < "$result" && [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL, last lines of build/ci/$name.log:"
    tail -n 40 "build/ci/$name.log" 2>/dev/null | sed 's/^/   | /'
  fi
done
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
