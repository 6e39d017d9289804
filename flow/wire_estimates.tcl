# Wire load before routing against the sign-off extraction, on a sample of signal nets
#
# The placement estimate and the global router's estimate are taken on the global-route database,
# the extraction on the routed one. A net counts as round the memory stack when its pins lie on
# both sides of a memory, east and west or north and south.

source [file dirname [info script]]/common.tcl
read_db $build/5_1_grt.odb
source $block_dir/route.tcl
read_libraries
set_wire_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC)

proc wire_capacitance {net} {
  utl::redirectStringBegin
  report_net -digits 5 $net
  set report [utl::redirectStringEnd]
  if {![regexp {Wire capacitance: ([0-9.]+(?:e[+-]?[0-9]+)?)} $report -> value]} {
    utl::error FLW 70 "no wire capacitance for $net"
  }
  return $value
}

set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getBBox]
  }
}

proc round_memory {net} {
  foreach box $::memories {
    set sides {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {$x < [$box xMin]} { dict set sides west 1 }
      if {$x > [$box xMax]} { dict set sides east 1 }
      if {$y < [$box yMin]} { dict set sides south 1 }
      if {$y > [$box yMax]} { dict set sides north 1 }
    }
    if {([dict exists $sides west] && [dict exists $sides east]) ||
        ([dict exists $sides north] && [dict exists $sides south])} {
      return 1
    }
  }
  return 0
}

# Every 37th signal net, and every net round a memory
set sample {}
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
  set round [round_memory $net]
  if {!$round && [incr index] % 37} continue
  dict set sample [$net getName] $round
}

estimate_parasitics -placement
set placement {}
dict for {name round} $sample {
  dict set placement $name [wire_capacitance $name]
}

global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing
set routed {}
dict for {name round} $sample {
  dict set routed $name [wire_capacitance $name]
}

read_spef -corner slow $::env(WIRE_SPEF)
set output [open $::env(WIRE_CSV) w]
puts $output "net,round_memory,placement_pf,global_route_pf,extracted_pf"
dict for {name round} $sample {
  if {[catch {wire_capacitance $name} extracted]} continue
  puts $output [join [list $name $round [dict get $placement $name] [dict get $routed $name] $extracted] ,]
}
close $output

# Totals, and the ratio that a tenth of the nets exceed
foreach round {0 1} {
  set totals {0.0 0.0 0.0}
  set ratios {{} {}}
  set input [open $::env(WIRE_CSV)]
  gets $input
  while {[gets $input line] >= 0} {
    lassign [split $line ,] name net_round placement routed extracted
    if {$net_round != $round || $placement <= 0 || $routed <= 0} continue
    lassign $totals total_placement total_routed total_extracted
    set totals [list [expr {$total_placement + $placement}] [expr {$total_routed + $routed}] \
      [expr {$total_extracted + $extracted}]]
    lset ratios 0 end+1 [expr {$extracted / $placement}]
    lset ratios 1 end+1 [expr {$extracted / $routed}]
  }
  close $input
  lassign $totals total_placement total_routed total_extracted
  set count [llength [lindex $ratios 0]]
  set decile [expr {int(0.9 * $count)}]
  puts [format "wire estimates, %s: %d nets, extracted over placement %.3f (tenth over %.2f), over global route %.3f (tenth over %.2f)" \
    [expr {$round ? "round a memory" : "sample"}] $count [expr {$total_extracted / $total_placement}] \
    [lindex [lsort -real [lindex $ratios 0]] $decile] [expr {$total_extracted / $total_routed}] \
    [lindex [lsort -real [lindex $ratios 1]] $decile]]
}
