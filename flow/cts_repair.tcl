# Timing repair on the clock tree, at both corners

source [file dirname [info script]]/common.tcl
source $flow_dir/report.tcl
source $flow_dir/legalize.tcl

# Port budgets count from the registers' mean clock arrival, so the constraints are read once the
# tree and its parasitics are there.
read_db $build/4_1_cts.odb
read_libraries
set_wire_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $dont_use
source $block_dir/clock.tcl

repair_design -slew_margin $repair_electrical_margin -cap_margin $repair_electrical_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
legalize
check_placement -verbose
connect_supplies
estimate_parasitics -placement

report_clock_tree
report_register_skew 4_2_cts_repair
report_clock_slew $clock_slew_limit
report_stage 4_2_cts_repair
report_hold
save_stage 4_2_cts_repair
