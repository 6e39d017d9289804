#!/bin/bash
# ECO rounds on the routed database: repair on the sign-off extraction, reroute, extract again and
# check, until a round is clean. 7_eco is the first clean round.
set -o pipefail

rounds=3
build=$BUILD_DIR
openroad="openroad -no_splash -exit"
input=6_final
parasitics=$build/6_2_parasitics/parasitics

extract() {
  rm -rf "$build/$1_parasitics"
  signoff run signoff/$DESIGN.toml --only parasitics -D build=$build -D final=$1 -j $THREADS \
    --out "$build/$1_parasitics" > "$build/$1_parasitics.log" 2>&1
  test -s "$build/$1_parasitics/parasitics/slow_1p08V_125C.spef" &&
    test -s "$build/$1_parasitics/parasitics/fast_1p32V_m40C.spef"
}

for round in $(seq 1 $rounds); do
  output=7_eco_$round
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
    for suffix in odb def v; do
      cp "$build/$output.$suffix" "$build/7_eco.$suffix"
    done
    rm -rf "$build/7_eco_parasitics"
    cp -r "$build/${output}_parasitics/parasitics" "$build/7_eco_parasitics"
    echo "eco: round $round is clean"
    exit 0
  fi
  input=$output
done
echo "eco: misses left after $rounds rounds, see $build/${output}_check.log"
exit 1
