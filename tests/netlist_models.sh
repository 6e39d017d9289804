# Kit models for Icarus netlist benches, sourced by their run scripts

# prepare_models NETLIST OUTDIR: checks the netlist and fills MODEL_FILES and MODEL_DEFINES
prepare_models() {
  local netlist="$1"
  local outdir="$2"
  local cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
  local srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

  if [ ! -s "$netlist" ]; then
    echo "netlist $netlist is missing or empty"
    return 1
  fi
  if [ ! -f "$cells/sg13g2_stdcell.v" ] || [ ! -f "$cells/sg13g2_udp.v" ]; then
    echo "kit cell models not found under $cells"
    return 1
  fi
  mkdir -p "$outdir"

  # The kit's flop models switch Q in the same time step as the clock. In Icarus a flop behind a deeper clock
  # branch then takes its neighbour's new Q and a bit is lost, so we give every flop primitive 100 ps of
  # clock-to-Q in a build copy of the cell file.
  sed -E 's/^(\s*ihp_dff_\w+)\s*\(/\1 #(0.1) (/' "$cells/sg13g2_stdcell.v" >"$outdir/sg13g2_stdcell_qdelay.v"
  if ! grep -q 'ihp_dff_r #(0.1)' "$outdir/sg13g2_stdcell_qdelay.v"; then
    echo "flop primitives not found in $cells/sg13g2_stdcell.v"
    return 1
  fi

  MODEL_FILES=("$outdir/sg13g2_stdcell_qdelay.v" "$cells/sg13g2_udp.v")
  MODEL_DEFINES=(-DFUNCTIONAL)

  # SRAM macros that the netlist instantiates, with their behavioural cores
  local macro
  for macro in $(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | sort -u); do
    if [ ! -f "$srams/$macro.v" ]; then
      echo "no model for macro $macro"
      return 1
    fi
    MODEL_FILES+=("$srams/$macro.v")
  done
  MODEL_FILES+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
}

# compile_bench LOG OUTPUT FILES...: Icarus compile; its notes on ignored specify paths are left out of the log
compile_bench() {
  local log="$1"
  local output="$2"
  shift 2
  iverilog -g2012 -o "$output" "${MODEL_DEFINES[@]}" "$@" "${MODEL_FILES[@]}" 2>&1 |
    grep -v 'sorry: ifnone with an edge-sensitive path' >"$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ] || [ ! -s "$output" ]; then
    echo "compile failed (iverilog exit $status), last lines of $log:"
    tail -n 20 "$log"
    return 1
  fi
}
