#!/usr/bin/env bash
# OCC pulse simulation with SDF delays from the extracted parasitics, at the slow and the fast corner
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-build/hunza_div/7_eco.v}"
spef_dir="${2:-build/hunza_div/7_eco_parasitics}"
outdir="${3:-build/tests/occ_sdf}"
corners="${OCC_CORNERS:-slow fast}"
time_limit="${OCC_TIMEOUT:-1200}"

fail() {
  echo "OCC SDF FAIL: $* ($netlist)"
  exit 1
}

source tests/netlist_models.sh
prepare_models "$netlist" "$outdir" || fail "models"

# The kit's cell models are used in place, since the SDF gives every flop its clock-to-Q
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
MODEL_FILES[0]="$cells/sg13g2_stdcell.v"
grep -q 'specify' "${MODEL_FILES[0]}" || fail "no specify blocks in ${MODEL_FILES[0]}"

# Icarus splits an SDF instance path at every dot, escaped ones too, so dotted flat names (u_clk_adc/g_gate.u_gate)
# get a colon in build copies of the netlist and of each SDF. The netlist must not have colons of its own.
if grep -q '\\[^ ]*:' "$netlist"; then
  fail "escaped names with a colon, which the renaming needs free"
fi
sim_netlist="$outdir/netlist_sim.v"
perl -pe 's/(\\\S+)/$1 =~ tr{.}{:}r/ge' "$netlist" >"$sim_netlist" || fail "netlist copy"

adc_gate=$(python3 tests/netlist_path.py "$sim_netlist" hunza_div 'sg13g2_lgcp_\d+' 'u_clk_adc' dut) || fail "clk_adc gate"
dsp_gate=$(python3 tests/netlist_path.py "$sim_netlist" hunza_div 'sg13g2_lgcp_\d+' 'u_clk_dsp' dut) || fail "clk_dsp gate"
hclk_mux=$(python3 tests/netlist_path.py "$sim_netlist" hunza_div 'sg13g2_mux2_\d+' 'u_clk_hclk\W+u_mux' dut) ||
  fail "hclk root mux"

# One corner: SDF, bench and checks. It prints its own failure line and returns 1, so the other corner still runs.
run_corner() {
  local corner="$1"
  local spef delay
  case "$corner" in
    slow) spef="$spef_dir/slow_1p08V_125C.spef"; delay=max ;;
    fast) spef="$spef_dir/fast_1p32V_m40C.spef"; delay=min ;;
    *) echo "OCC SDF FAIL: unknown corner $corner"; return 1 ;;
  esac
  if [ ! -s "$spef" ]; then
    echo "OCC SDF FAIL: $corner parasitics $spef missing"
    return 1
  fi
  local run="$outdir/$corner"
  mkdir -p "$run"

  # Icarus finds each SDF instance by a linear search of the flat netlist, about 10 ms a lookup, and takes over
  # an hour to load the whole SDF. A cell outside the probes' fan-in cone cannot move a probe, so the SDF is cut
  # down to that cone.
  NETLIST="$netlist" CORNER="$corner" SPEF="$spef" SDF="$run/written.sdf" CONE="$run/cone.txt" \
    timeout "$time_limit" sta -no_splash -no_init -threads 1 -exit tests/occ/write_sdf.tcl >"$run/sdf.log" 2>&1
  local status=$?
  if ! grep -q '^cone:' "$run/sdf.log"; then
    echo "OCC SDF FAIL: $corner SDF not written (sta exit $status), see $run/sdf.log"
    return 1
  fi
  grep 'unannotated\|^cone:' "$run/sdf.log" | sed "s/^/$corner: /"
  local summary
  if ! summary=$(python3 tests/occ/sdf_cone.py "$run/written.sdf" "$run/cone.txt" "$run/hunza_div.sdf"); then
    echo "OCC SDF FAIL: $corner cone SDF: $summary"
    return 1
  fi
  echo "$corner: $summary"

  {
    echo "\`define OCC_ADC_GATE $adc_gate.GCLK"
    echo "\`define OCC_DSP_GATE $dsp_gate.GCLK"
    echo "\`define OCC_HCLK_ROOT $hclk_mux.X"
    echo "\`define OCC_ADC_ENABLE $adc_gate.GATE"
    echo "\`define OCC_DSP_ENABLE $dsp_gate.GATE"
    echo "\`define OCC_SDF \"$run/hunza_div.sdf\""
  } >"$run/occ_probes.svh"

  # The slow corner takes the late delays and the fast corner the early ones
  if ! compile_bench "$run/compile.log" "$run/occ.vvp" -gspecify -ginterconnect -T"$delay" -DOCC_SDF -I "$run" \
    tests/occ/occ_tb.sv "$sim_netlist"; then
    echo "OCC SDF FAIL: $corner compile"
    return 1
  fi

  timeout "$time_limit" vvp -n "$run/occ.vvp" -sdf-verbose >"$run/sim.log" 2>&1
  status=$?
  grep '^occ:\|^OCC' "$run/sim.log" | sed "s/^/$corner: /"
  if [ "$status" -ne 0 ]; then
    echo "OCC SDF FAIL: $corner vvp exit $status (124 is the $time_limit s time-out), see $run/sim.log"
    return 1
  fi

  # Icarus names every INTERCONNECT that it places and every entry that it cannot place, but not a placed
  # IOPATH. It skips COND entries, and the SDF holds each of them again without the condition.
  local errors wires skipped others
  errors=$(grep -c 'SDF ERROR\|^Error\|VPI error' "$run/sim.log")
  wires=$(grep -c 'Created a vpiInterModPath' "$run/sim.log")
  skipped=$(grep -c 'COND not supported' "$run/sim.log")
  others=$(grep 'SDF WARNING' "$run/sim.log" | grep -vc 'COND not supported')
  echo "$corner: annotation: $wires INTERCONNECT placed, $skipped COND skipped, $errors errors, $others other warnings"
  if [ "$errors" -ne 0 ] || [ "$others" -ne 0 ] || [[ "$summary" != *" $wires INTERCONNECT" ]] ||
    [[ "$summary" != *" of which $skipped with COND"* ]]; then
    echo "OCC SDF FAIL: $corner annotation does not match the SDF, see $run/sim.log"
    return 1
  fi
  if ! grep -q '^OCC RESULT PASS$' "$run/sim.log"; then
    echo "OCC SDF FAIL: $corner, see $run/sim.log"
    return 1
  fi
}

failed=""
for corner in $corners; do
  run_corner "$corner" || failed="$failed $corner"
done
[ -z "$failed" ] || fail "at$failed"
echo "OCC SDF PASS ($netlist: $corners)"
