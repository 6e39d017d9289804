# Detailed routing

source [file dirname [info script]]/common.tcl

read_db $build/5_1_grt.odb
read_libraries
source $block_dir/route.tcl

set route_args [list -save_guide_updates -output_drc $build/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Diodes where the detailed wires break an antenna rule, and the router mends the nets around them.
# One round left 14 of 139 nets in run 005, since rerouted nets can break the rule again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $build/5_2_route_antenna.rpt
connect_supplies
save_stage 5_2_route

# The stage fails on any violation left, once its database is kept for inspection.
set violations 0
if {[file exists $build/5_2_route_drc.rpt]} {
  set report [open $build/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "detailed routing: $violations violations"
if {$violations} {
  utl::error FLW 40 "$violations routing violations, see $build/5_2_route_drc.rpt"
}
