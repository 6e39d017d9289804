#!/bin/bash
# ECO rounds on the routed database: repair on the sign-off extraction, reroute, extract again and
# check, until a round is clean. The first clean round becomes the ECO's database (7_eco for the
# release's own flow). With ECO_CHECK_INPUT set, the input is extracted and checked first, and it
# is taken as it stands if it is clean.
#
# A round is clean only if the sign-off command's parasitics group passed on it as well. Run 027's
# last round was taken on its timing check alone while that group had failed on net27190 in all three
# rounds (a net whose route the extraction did not join up), and the full sign-off then failed. The
# nets that the group names are rerouted by the next round (ECO_REROUTE_NETS).
set -o pipefail

rounds=4
build=$BUILD_DIR
openroad="openroad -no_splash -exit"
input=${ECO_INPUT:-6_final}
parasitics=${ECO_INPUT_PARASITICS:-$build/6_2_parasitics/parasitics}
result=${ECO_RESULT:-7_eco}
config=${SIGNOFF_CONFIG:-signoff/$DESIGN.toml}

extract() {
  rm -rf "$build/$1_parasitics"
  signoff run "$config" --only parasitics -D build=$build -D final=$1 -j $THREADS \
    --out "$build/$1_parasitics" > "$build/$1_parasitics.log" 2>&1
  test -s "$build/$1_parasitics/parasitics/slow_1p08V_125C.spef" &&
    test -s "$build/$1_parasitics/parasitics/fast_1p32V_m40C.spef"
}

# The parasitics group's verdict on a round's extraction: prints the nets that it names and fails
# unless the group passed. A missing report or group fails too.
open_nets() {
  python3 - "$1/report.json" <<'PY'
import json, re, sys
try:
    group = json.load(open(sys.argv[1]))["checks"]["parasitics"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"eco: no parasitics verdict in {sys.argv[1]}: {error}", file=sys.stderr)
    sys.exit(2)
nets = set()
for item in group.get("items", []):
    text = item.get("text", "")
    if item.get("status") != "pass" and ": " in text:
        nets.update(name for name in re.split(r"[,\s]+", text.split(": ", 1)[1]) if name)
print(" ".join(sorted(nets)))
sys.exit(0 if group.get("status") == "pass" else 1)
PY
}

accept() {
  for suffix in odb def v; do
    cp "$build/$1.$suffix" "$build/$result.$suffix"
  done
  rm -rf "$build/${result}_parasitics"
  cp -r "$build/$1_parasitics/parasitics" "$build/${result}_parasitics"
}

if [ -n "${ECO_CHECK_INPUT:-}" ]; then
  if ! extract $input; then
    echo "eco: extraction of $input failed, see $build/${input}_parasitics.log"
    exit 1
  fi
  parasitics=$build/${input}_parasitics/parasitics
  reroute=$(open_nets "$build/${input}_parasitics")
  complete=$?
  if ECO_OUTPUT=$input ECO_PARASITICS=$parasitics $openroad flow/eco_check.tcl 2>&1 |
      tee "$build/${input}_check.log" && [ $complete -eq 0 ]; then
    accept $input
    echo "eco: $input is clean as it stands"
    exit 0
  fi
fi

# Nets that the extraction of the first round's input left partial (6_final's extraction is not
# judged by the flow, so its report may name some)
if [ -z "${reroute+set}" ]; then
  reroute=$(open_nets "$(dirname "$parasitics")") || true
fi
[ -n "$reroute" ] && echo "eco: nets without complete parasitics in the input, to reroute: $reroute"

for round in $(seq 1 $rounds); do
  output=${result}_$round
  echo "eco round $round: $input to $output"
  ECO_INPUT=$input ECO_OUTPUT=$output ECO_PARASITICS=$parasitics ECO_REROUTE_NETS="$reroute" \
    $openroad flow/eco.tcl 2>&1 | tee "$build/$output.log" || exit 1
  if ! extract $output; then
    echo "eco round $round: extraction of $output failed, see $build/${output}_parasitics.log"
    exit 1
  fi
  parasitics=$build/${output}_parasitics/parasitics
  reroute=$(open_nets "$build/${output}_parasitics")
  complete=$?
  if [ $complete -ne 0 ]; then
    echo "eco round $round: the parasitics group failed on $output, nets to reroute: ${reroute:-none named}"
  fi
  if ECO_OUTPUT=$output ECO_PARASITICS=$parasitics $openroad flow/eco_check.tcl 2>&1 |
      tee "$build/${output}_check.log" && [ $complete -eq 0 ]; then
    accept $output
    echo "eco: round $round is clean"
    exit 0
  fi
  input=$output
done
echo "eco: misses left after $rounds rounds, see $build/${output}_check.log"
exit 1
