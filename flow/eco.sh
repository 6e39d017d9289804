#!/bin/bash
# ECO rounds on the routed database: repair on the sign-off extraction, reroute, extract again and
# check, until a round is clean. The first clean round becomes the ECO's database (7_eco for the
# release's own flow). With ECO_CHECK_INPUT set, the input is extracted and checked first, and it
# is taken as it stands if it is clean.
set -o pipefail

rounds=3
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
  if ECO_OUTPUT=$input ECO_PARASITICS=$parasitics $openroad flow/eco_check.tcl 2>&1 |
      tee "$build/${input}_check.log"; then
    accept $input
    echo "eco: $input is clean as it stands"
    exit 0
  fi
fi

for round in $(seq 1 $rounds); do
  output=${result}_$round
  echo "eco round $round: $input to $output"
  ECO_INPUT=$input ECO_OUTPUT=$output ECO_PARASITICS=$parasitics $openroad flow/eco.tcl 2>&1 |
    tee "$build/$output.log" || exit 1
  if ! extract $output; then
    echo "eco round $round: extraction of $output failed, see $build/${output}_parasitics.log"
    exit 1
  fi
  parasitics=$build/${output}_parasitics/parasitics
  if ECO_OUTPUT=$output ECO_PARASITICS=$parasitics $openroad flow/eco_check.tcl 2>&1 |
      tee "$build/${output}_check.log"; then
    accept $output
    echo "eco: round $round is clean"
    exit 0
  fi
  input=$output
done
echo "eco: misses left after $rounds rounds, see $build/${output}_check.log"
exit 1
