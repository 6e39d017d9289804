# Detailed placement

source [file dirname [info script]]/common.tcl

load_stage 3_2_place_repair.odb

join_fences

# The fences skip the memories' clock pins, so a tie cell on a BIST clock input is no member and lies
# in the memory's halo, up to 260 um from the nearest site outside the fence. The legalizer may move
# a cell up to 480 um.
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# With every cell on a row, the supply check now covers the standard cells too.
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_stage 3_3_place_dp
save_stage 3_3_place_dp
