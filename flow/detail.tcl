# Detailed placement

source [file dirname [info script]]/common.tcl

load_stage 3_2_place_repair.odb

detailed_placement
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
