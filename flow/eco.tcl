# Timing and electrical ECO on the routed database, with the sign-off extraction

source [file dirname [info script]]/common.tcl
source $flow_dir/report.tcl

read_db $build/6_final.odb
read_libraries
set_wire_parasitics
source $block_dir/route.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Parasitics of the sign-off extraction on 6_final, one file a corner
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach corner $corners {
  set spef $::env(ECO_PARASITICS)/[dict get $corner_names $corner].spef
  if {![file exists $spef]} {
    utl::error FLW 50 "no parasitics for the $corner corner: $spef"
  }
  read_spef -corner $corner $spef
}
report_clock_slack
report_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Unchanged cells are locked, so that only the new and resized cells move in legalization
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
source $block_dir/clock.tcl
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst isFixed]} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, moved or resized cell are routed afresh
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $build/7_eco_congestion.rpt

set route_args [list -output_drc $build/7_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas $antenna_diode -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $build/7_eco_antenna.rpt

filler_placement $fill_cells
connect_supplies
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells $fill_cells $build/7_eco.v

set violations 0
if {[file exists $build/7_eco_drc.rpt]} {
  set report [open $build/7_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco detailed routing: $violations violations"
if {$violations} {
  utl::error FLW 51 "$violations routing violations, see $build/7_eco_drc.rpt"
}

# Nominal extraction for the stage's own report
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
report_clock_tree
report_stage 7_eco
report_hold
