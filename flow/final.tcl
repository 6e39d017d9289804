# Fill, the final database and the hand-off views

source [file dirname [info script]]/common.tcl
source $flow_dir/report.tcl

read_db $build/5_2_route.odb
read_libraries
source $block_dir/route.tcl

filler_placement $fill_cells
connect_supplies
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# Nominal extraction with the rules of the kit's reference flow, for the hand-off and the last reports
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

set ::clock_tree_built 1
read_constraints $::env(SDC)
report_clock_tree
report_stage 6_final
report_hold
