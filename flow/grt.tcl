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

# The correlator channel is left with some overflow, which the detailed router resolves. Without
# -allow_congestion the global router rerouted for more than twelve rounds of 20 to 50 s each.
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $build/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack
report_hold

# Repair on the routed wires' parasitics, then the moved cells' nets routed again. The resizer
# leaves fence members as they are, and their weak drivers broke the memories' 0.6 ns input slew
# limit. With every cell placed, the fences are taken out first. The legalizer keeps the rows of
# an empty fence for its members, so the fences go entirely.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
source $block_dir/clock.tcl
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_grt_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt
report_hold

# Memory read paths and the paths into the memories, which bound the core clock
set memories [get_cells {u_eb*/u_ram/u_macro u_corr/u_g*/u_macro}]
report_checks -path_delay max -from $memories -group_path_count 8 -format end
report_checks -path_delay max -to $memories -group_path_count 8 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Antennas are checked here and repaired on the detailed routes. Repaired here, each round of
# diodes rerouted the congested correlator channel for more than ten minutes.
check_antennas -report_file $build/5_1_grt_antenna.rpt
connect_supplies
save_stage 5_1_grt
