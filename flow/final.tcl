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

# Nominal extraction with the kit's own rules, for the hand-off and the last reports. The
# constraints are read ahead of the parasitics, since a load set after read_spef is timed wrongly
# until the parasitics are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_clock_tree
report_stage 6_final
report_hold
