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
source $flow_dir/report.tcl
report_register_skew "$round, sign-off extraction"

# Memory clock pins against the latest register of their domain. The router's antenna diodes on the
# clock nets are no sinks and are left out.
set_case_analysis 0 [get_ports test_mode]
sta::worst_slack_cmd max
foreach {domain name} $::clock_roots {
  set root [[[[ord::get_db_block] findInst $name] findITerm [expr {[string match *u_mux* $name] ? "X" : "GCLK"}]] getNet]
  lassign [clock_sinks $root] registers memories
  set arrivals {}
  foreach pin $registers {
    if {![string match sg13g2_antenna* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
      lappend arrivals [clock_arrival $pin]
    }
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts [format "clock %-8s %d registers %.3f to %.3f ns" $domain [llength $arrivals] $earliest $latest]
  foreach pin $memories {
    puts [format "clock %-8s %s at %.3f ns, %.3f ns ahead of the latest register" $domain $pin [clock_arrival $pin] \
      [expr {$latest - [clock_arrival $pin]}]]
  }
}
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -slack_max 0 -group_path_count 5 -format end
report_checks -path_delay min -slack_max 0 -group_path_count 5 -format end

# Pins inside the electrical margin
#
# Every checked pin is listed, since the report orders pins by slack and not by their share of the
# limit, which differs from cell to cell.
source $block_dir/clock.tcl
set keep [expr {1.0 - $electrical_margin / 100.0}]
proc pins_inside_margin {check} {
  utl::redirectStringBegin
  report_check_types $check -max_count 10000000 -digits 4 -no_line_splits
  set report [utl::redirectStringEnd]
  set inside {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value]} continue
    if {$limit > 0 && $value > $::keep * $limit} {
      dict set inside $pin [format "%s %.4f of %.4f" $pin $value $limit]
    }
  }
  return $inside
}
set slew [pins_inside_margin -max_slew]
set capacitance [pins_inside_margin -max_capacitance]

# Fanout without antenna diodes, as the sign-off command counts it
source $block_dir/route.tcl
utl::redirectStringBegin
report_check_types -max_fanout -violators -max_count 10000 -no_line_splits
set report [utl::redirectStringEnd]
set fanout 0
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s} $line -> name limit count]} continue
  if {[get_pins -quiet $name] eq ""} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
      utl::error FLW 54 "fanout report names $name, which is neither a pin nor a port"
    }
    set net [$port getNet]
  } else {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$loads > $limit} {
    puts "fanout over the limit: $name $loads loads without diodes, limit $limit"
    incr fanout
  }
}
foreach {name pins} [list slew $slew capacitance $capacitance] {
  foreach line [lrange [dict values $pins] 0 19] {
    puts "inside the $electrical_margin% $name margin: $line"
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set misses {}
if {$setup < 0} {
  lappend misses [format "setup %.3f ns" $setup]
}
if {$hold < 0} {
  lappend misses [format "hold %.3f ns" $hold]
}
if {[dict size $slew]} {
  lappend misses "[dict size $slew] slew"
}
if {[dict size $capacitance]} {
  lappend misses "[dict size $capacitance] capacitance"
}
if {$fanout} {
  lappend misses "$fanout fanout"
}
puts [format "eco check %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance pins inside a %g%% margin, %d fanout violations" \
  $round $setup $hold [dict size $slew] [dict size $capacitance] $electrical_margin $fanout]
if {[llength $misses]} {
  puts "ECO ROUND MISSES: [join $misses {, }]"
  exit 1
}
puts "ECO ROUND CLEAN"
