# Power grid

source [file dirname [info script]]/common.tcl

load_stage 2_2_scan.odb
source $block_dir/pdn.tcl
check_supplies
save_stage 2_3_pdn
