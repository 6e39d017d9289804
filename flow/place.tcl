# Global placement, with the scan chains stitched by location on a first placement

source [file dirname [info script]]/common.tcl

load_stage 2_3_pdn.odb

# Clock cells of the wrappers stay as instantiated
set wrapper_cells [get_cells -quiet {*/u_mux/u_cell */g_gate.u_gate/u_cell}]
if {[llength $wrapper_cells] == 0} {
  utl::error FLW 11 "no clock mux or gate cell found"
}
set_dont_touch $wrapper_cells
set_dont_use $dont_use

# Scan chains on a placement by wire length alone
global_placement -density $place_density
source $flow_dir/stitch.tcl

# A buffer at each port
buffer_ports

global_placement -density $place_density -timing_driven -routability_driven
source $block_dir/fences.tcl
place_fences
place_root_cells
connect_supplies
estimate_parasitics -placement

check_macros
check_constraints
check_supplies
report_stage 3_1_place_gp
save_stage 3_1_place_gp
