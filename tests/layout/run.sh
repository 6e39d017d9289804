#!/usr/bin/env bash
# Runs one layout check in OpenROAD: run.sh SCRIPT LABEL LOG, with DB (and SPEF) set
set -uo pipefail
cd "$(dirname "$0")/../.."

script="$1"
label="$2"
log="$3"
time_limit="${LAYOUT_TIMEOUT:-1800}"
mkdir -p "$(dirname "$log")"

timeout "$time_limit" openroad -no_splash -exit -threads "${LAYOUT_THREADS:-3}" "$script" 2>&1 | tee "$log" |
  grep -v '^\[INFO'
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
  echo "$label FAIL: time-out after $time_limit s (${DB:-})"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  grep -q "^$label FAIL" "$log" || echo "$label FAIL: openroad exit $status, see $log (${DB:-})"
  exit 1
fi
grep -q "^$label PASS" "$log" || { echo "$label FAIL: no verdict in $log (${DB:-})"; exit 1; }
