# Floorplan: outline, memories, pins and tracks

source [file dirname [info script]]/common.tcl

read_views
read_verilog $build/1_synth.v
link_design $design
read_constraints $::env(SDC)
set_wire_parasitics

set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_width - $die_margin_x}] [expr {$die_height - $die_margin_y}]]

# Tracks on the cells' 0.48 x 0.42 um grid up to Metal5, since the kit's tracks miss it and
# routing then takes three times as long.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

source $block_dir/floorplan.tcl
check_macros

source $block_dir/pins.tcl

# One tie cell per load, so that the global placer puts each beside its load. The spare stage
# then lets nearby loads share one. ABC's buffers were sized for a guessed load, so they make way
# for the resizer's once cells are placed.
foreach {cell port} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
remove_buffers
source $block_dir/fences.tcl
block_fences

check_constraints
report_stage 2_1_floorplan
save_stage 2_1_floorplan
