# Synthesis in Yosys: yosys -c flow/synth.tcl

yosys -import
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build

set slow_libs [dict get $corner_libs slow]
set cell_slow [lindex $slow_libs 0]

# Kit cells and SRAMs as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

# RTL
read_slang -D SYNTHESIS --keep-hierarchy --top $rtl_top {*}$::env(RTL_FILES)
hierarchy -check -top $rtl_top

# Registers are kept apart. Merged equal registers (the top bits of a binary and a Gray count, or
# copies of one flag) leave RTL registers with no partner in the netlist, and the comparison with
# the RTL then fails on every register that reads them (run 005: 49 registers and 10 macro inputs).
yosys proc
setattr -set keep 1 t:\$*dff*

# Module names carry the instance path, so a unit is selected with its submodules.
proc unit_modules {units} {
  set patterns {}
  foreach unit $units {
    lappend patterns "*$::rtl_top.$unit*"
  }
  return $patterns
}

# Generic synthesis, every module kept so that names read as the RTL hierarchy. The coarse steps
# are spelled out so that Booth multipliers go only to the units that gain from them.
synth -top $rtl_top -run :coarse
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
booth {*}[unit_modules $synth_booth_units]
alumacc
share
opt
memory -nomap
opt_clean

# The combiner's adders get a Han-Carlson carry tree. With the stock ripple carry unit they mapped
# to chains of about 40 gates, the slowest clk_dsp paths of the rolled-in design.
techmap -map +/techmap.v -map +/choices/han-carlson.v {*}$synth_speed_modules
synth -top $rtl_top -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Registers are named after the RTL signals they drive before mapping.
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*DLATCH*

# Flops, then logic
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_slow {*}$dont_use_args
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file

# Units and modules on the critical clk_dsp paths keep the delay-driven script (dch, then map with
# buffering and sizing). ABC's buffers are taken out again at the floorplan.
setundef -zero
abc -script [file dirname [info script]]/abc.script -liberty $cell_slow {*}$dont_use_args \
  -constr $constraints -D $synth_period_ps {*}$synth_speed_modules {*}[unit_modules $synth_speed_units]

# Every other unit for area under its own target, the unlisted ones last. ABC substitutes {D}
# only in its own scripts, so the target is written into a copy for each.
foreach {target name units} [concat $synth_units [list $synth_target_ps abc_area *]] {
  set file [open [file dirname [info script]]/$name.script]
  set script_text [read $file]
  close $file
  set script $build/${name}_$target.script
  set file [open $script w]
  puts -nonewline $file [string map [list "{D}" "-D $target"] $script_text]
  close $file
  if {$units ne "*"} {
    set units [unit_modules $units]
  }
  abc -script $script -liberty $cell_slow {*}$dont_use_args -constr $constraints {*}$units
}
splitnets
opt_clean -purge

# Constants from tie cells, and a buffer on every feed-through
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

tee -o $build/synth_check.txt check
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
tee -o $build/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
