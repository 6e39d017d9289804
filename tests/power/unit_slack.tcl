# Worst setup slack of every endpoint, slow corner, func mode, on the extraction

source [file dirname [file normalize [info script]]]/../../flow/hunza_div/setup.tcl
set_thread_count $::env(THREADS)

foreach name {BREAKDOWN_DB BREAKDOWN_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "BREAKDOWN FAIL: $name is unset or missing"
    exit 1
  }
}

foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $::env(BREAKDOWN_DB)
# The constraints propagate the clocks only once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(BREAKDOWN_SPEF)

# Every driver with a load must carry parasitics, or the slack is not the extracted one.
# Drivers of a net with no load (unused memory outputs and ports, idle clock buffers) have none.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated} $annotation]} {
  puts "BREAKDOWN FAIL: no parasitic annotation report"
  exit 1
}
set loaded {}
set idle 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "BREAKDOWN FAIL: unannotated driver $name not found"
    exit 1
  }
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr idle
  }
}
puts "unannotated drivers without a load: $idle"
if {[llength $loaded]} {
  puts "BREAKDOWN FAIL: [llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 9]"
  exit 1
}

# One line per endpoint, its worst path only
set output [open $::env(BREAKDOWN_SLACK) w]
puts $output "endpoint\tlaunch\tcapture\tslack_ns"
set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  set pin [get_property $end endpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set launch_name [expr {$launch in {{} NULL} ? "none" : [get_name $launch]}]
  set capture_name [expr {$capture in {{} NULL} ? "none" : [get_name $capture]}]
  puts $output [join [list [string map {\\ {}} [get_full_name $pin]] $launch_name $capture_name [get_property $end slack]] \t]
}
close $output
puts "endpoints [llength $ends]"
puts "worst setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
