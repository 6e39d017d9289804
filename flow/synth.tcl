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

# Generic synthesis, every module kept so that names read as the RTL hierarchy
synth -top $rtl_top -booth -run :fine
synth -top $rtl_top -booth -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Registers are named after the RTL signals they drive before mapping.
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*DLATCH*

# Flops, then logic for the core period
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

# ABC maps with a delay-driven script (dch, then map with buffering and sizing), since the default
# speed script gives slow logic on this kit. Its buffers are taken out again at the floorplan.
setundef -zero
abc -script [file dirname [info script]]/abc.script -liberty $cell_slow {*}$dont_use_args \
  -constr $constraints -D $synth_period_ps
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
