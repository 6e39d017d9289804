# ECO round check on the sign-off extraction of the round's database

source [file dirname [info script]]/common.tcl

set round $::env(ECO_OUTPUT)
read_db $build/$round.odb
read_libraries
set ::clock_tree_built 1
read_constraints $::env(SDC)

set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach corner $corners {
  set spef $::env(ECO_PARASITICS)/[dict get $corner_names $corner].spef
  if {![file exists $spef]} {
    utl::error FLW 52 "no parasitics for the $corner corner: $spef"
  }
  read_spef -corner $corner $spef
}

report_clock_slack
report_hold
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -slack_max 0 -group_path_count 5 -format end
report_checks -path_delay min -slack_max 0 -group_path_count 5 -format end

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set misses {}
if {$setup < 0} {
  lappend misses [format "setup %.3f ns" $setup]
}
if {$hold < 0} {
  lappend misses [format "hold %.3f ns" $hold]
}
if {$slew} {
  lappend misses "$slew slew"
}
if {$capacitance} {
  lappend misses "$capacitance capacitance"
}
puts [format "eco check %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
  $round $setup $hold $slew $capacitance]
if {[llength $misses]} {
  puts "ECO ROUND MISSES: [join $misses {, }]"
  exit 1
}
puts "ECO ROUND CLEAN"
