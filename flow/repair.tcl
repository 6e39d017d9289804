# Timing repair on the global placement

source [file dirname [info script]]/common.tcl

load_stage 3_1_place_spares.odb
set_dont_use $dont_use
estimate_parasitics -placement
source $block_dir/clock.tcl

# Slew, capacitance and fanout first, then setup, with 50 ps kept in hand for the clock tree and
# the extracted wires. Hold waits for the clock tree.
repair_design -slew_margin $repair_electrical_margin -cap_margin $repair_electrical_margin -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
connect_supplies

report_stage 3_2_place_repair
save_stage 3_2_place_repair
