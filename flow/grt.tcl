# Global routing and antenna repair

source [file dirname [info script]]/common.tcl

read_db $build/4_2_cts_repair.odb
read_libraries
set_wire_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $dont_use
source $block_dir/route.tcl

# Overflow is allowed here and judged below, after the nets across the memories are split.
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $build/5_1_grt_congestion.rpt -verbose

# Nets routed across a memory
#
# A net whose driver lies north of the correlator stack and whose loads lie in its channel has no
# path within its bounding box, and the global router takes it straight over the memories on Metal2
# or Metal4, which they obstruct. The detailed router could then only cross on Metal5, through the
# grid's straps (run 007: two nets, 44 shorts that never cleared). Such a net gets a buffer beside
# the memory's west edge, at the height of its far loads, so that each half has a free path.
proc guides_over_memories {} {
  set block [ord::get_db_block]
  set inset [ord::microns_to_dbu 15.0]
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories $inst
    }
  }
  set crossed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {Metal2 Metal3 Metal4}} continue
      set box [$guide getBox]
      foreach memory $memories {
        set area [$memory getBBox]
        if {[$box xMin] < [$area xMax] - $inset && [$box xMax] > [$area xMin] + $inset &&
            [$box yMin] < [$area yMax] - $inset && [$box yMax] > [$area yMin] + $inset} {
          dict set crossed [$net getName] $memory
        }
      }
    }
  }
  return $crossed
}

proc split_net {net memory} {
  set area [$memory getBBox]
  set middle [expr {([$area yMin] + [$area yMax]) / 2}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set north [expr {[lindex [[$driver getInst] getLocation] 1] > $middle}]
  set far {}
  set total 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set y [lindex [[$iterm getInst] getLocation] 1]
    if {($y > $middle) != $north} {
      lappend far [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      incr total $y
    }
  }
  if {![llength $far]} {
    utl::error FLW 60 "[$net getName] crosses [$memory getName] with no load beyond it"
  }
  set x [expr {[ord::dbu_to_microns [$area xMin]] - $::macro_halo - 10.0}]
  set y [ord::dbu_to_microns [expr {$total / [llength $far]}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $far -location [list $x $y] \
    -buffer_name memory_detour -net_name memory_detour
  puts [format "%s across %s: %d loads behind a buffer at (%.1f, %.1f)" [$net getName] [$memory getName] \
    [llength $far] $x $y]
}

# The split nets are routed by a fresh global route (about a minute). Inside an incremental route,
# each inserted buffer made the router search its congestion for more than ten minutes.
proc split_crossing_nets {} {
  set crossed [guides_over_memories]
  if {![dict size $crossed]} return
  estimate_parasitics -placement
  dict for {name memory} $crossed {
    split_net [[ord::get_db_block] findNet $name] $memory
  }
  detailed_placement
  global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $::build/5_1_grt_congestion_split.rpt
}

split_crossing_nets
estimate_parasitics -global_routing
report_clock_slack
report_hold

# Repair on the routed wires' parasitics, then the moved cells' nets routed again. The resizer
# leaves fence members as they are, and their weak drivers broke the memories' 0.6 ns input slew
# limit. With every cell placed, the fences are taken out first. The legalizer keeps the rows of
# an empty fence for its members, so the fences go entirely.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
source $block_dir/clock.tcl
repair_design -slew_margin $repair_electrical_margin -cap_margin $repair_electrical_margin
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_grt_congestion_repaired.rpt
split_crossing_nets
estimate_parasitics -global_routing
report_stage 5_1_grt
report_hold

# Memory read paths and the paths into the memories, which bound the core clock
set memories [get_cells {u_eb*/u_ram/u_macro u_corr/u_g*/u_macro}]
report_checks -path_delay max -from $memories -group_path_count 8 -format end
report_checks -path_delay max -to $memories -group_path_count 8 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Antennas are checked here and repaired on the detailed routes. Repaired here, each round of
# diodes rerouted the congested correlator channel for more than ten minutes.
check_antennas -report_file $build/5_1_grt_antenna.rpt

# No net may be left across a memory, which the detailed router cannot mend.
set crossed [guides_over_memories]
if {[dict size $crossed]} {
  utl::error FLW 61 "[dict size $crossed] nets are routed across memories: [dict keys $crossed]"
}
connect_supplies
save_stage 5_1_grt
