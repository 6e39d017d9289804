# Global routing and antenna repair

source [file dirname [info script]]/common.tcl

read_db $build/4_2_cts_repair.odb
read_libraries
set_wire_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $dont_use
source $block_dir/route.tcl

global_route -congestion_iterations 100 -congestion_report_file $build/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack
report_hold

# Repair on the routed wires' parasitics, then the moved cells' nets routed again
source $block_dir/clock.tcl
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt
report_hold

# Diodes where a net breaks the antenna ratio, then a check of every net
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
check_antennas -report_file $build/5_1_grt_antenna.rpt
connect_supplies
save_stage 5_1_grt
