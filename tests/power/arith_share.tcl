# Generic gates behind each operator class, per module: yosys -c tests/power/arith_share.tcl

yosys -import
source [file dirname [file normalize [info script]]]/../../flow/hunza_div/setup.tcl
set output $::env(BREAKDOWN_DIR)

foreach lib [dict get $corner_libs slow] {
  read_liberty -lib -overwrite $lib
}

# The flow's own steps, up to its coarse synthesis
read_slang -D SYNTHESIS --keep-hierarchy --top $rtl_top {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $rtl_top
yosys proc
setattr -set keep 1 t:\$*dff*
synth -top $rtl_top -booth -run :coarse
design -save elaborated

# Operators are removed before the coarse step, because the Booth pass leaves its partial products
# as unnamed gates and alumacc renames the adders it builds. Their input wires are kept, or the
# logic that feeds only them would be counted with them.
set classes {
  all {}
  adder {t:$add t:$sub t:$neg t:$lt t:$le t:$gt t:$ge %%}
  multiplier {t:$mul t:$macc t:$macc_v2 %%}
  mux {t:$mux t:$pmux t:$bmux t:$demux t:$bwmux t:$shift t:$shiftx t:$shl t:$shr t:$sshl t:$sshr %%}
}
foreach {class selection} $classes {
  design -load elaborated
  if {$selection ne ""} {
    tee -q -o $output/removed_$class.json stat -json {*}$selection
    yosys select -set removed {*}$selection
    yosys select -set inputs @removed %ci1 w:* %i
    setattr -set keep 1 @inputs
    yosys delete @removed
  }
  synth -top $rtl_top -booth -run coarse:fine
  memory_map
  opt_clean
  techmap -map +/techmap.v -map +/choices/kogge-stone.v
  tee -q -o $output/gates_$class.json stat -json
}
