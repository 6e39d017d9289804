# Session set-up shared by the OpenROAD stages

set flow_dir [file dirname [file normalize [info script]]]
set block_dir $flow_dir/$::env(DESIGN)
source $block_dir/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_libraries
}

# Wire parasitics per layer. The ORFS platform's correlation gives Metal5 0.086 fF/um, and the
# sign-off extraction finds about 0.22, so the nets that run round the memories on Metal5 came out at
# half their extracted load before routing. The capacitances of Metal2 to Metal5 and the mean for
# signal nets are fitted to the extraction of runs 007 and 008 (flow/wire_rc.py, runs/009). Clock
# nets run on Metal4 and Metal5 and keep the mean of the platform's values for those two layers,
# which kept the tree's estimated insertion within about 0.1 ns of its extraction in run 008.
proc set_wire_parasitics {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_layer_rc -layer Metal2 -resistance 2.53519e-3 -capacitance 1.92611e-4
  set_layer_rc -layer Metal3 -resistance 1.54329e-3 -capacitance 1.87945e-4
  set_layer_rc -layer Metal4 -resistance 6.31424e-4 -capacitance 1.53082e-4
  set_layer_rc -layer Metal5 -resistance 6.84051e-4 -capacitance 2.25217e-4
  set_wire_rc -signal -resistance 2.07259e-3 -capacitance 1.836e-4
  set_wire_rc -clock -resistance 6.58e-4 -capacitance 1.26e-4
}

# Constraints are read with the logger captured, so that a name that matches nothing
# (an STA warning) stops the flow instead of scrolling past.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $output]
  if {$warnings} {
    utl::error FLW 2 "$sdc: $warnings constraint warnings, see above"
  }
}

# Every endpoint constrained, every register clocked, no combinational loop
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [string trim [utl::redirectStringEnd]]

  # An input without a delay or a bound has only unconstrained paths, which check_setup passes.
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    if {[llength [find_timing_paths -from $port -group_path_count 1]]} continue
    if {[llength [find_timing_paths -from $port -unconstrained -group_path_count 1]]} {
      append report "\nunconstrained input [get_name $port]"
    }
  }

  if {$report ne ""} {
    puts $report
    utl::error FLW 3 "the constraints leave timing unchecked, see the report above"
  }
}

# The wrappers' clock cells are marked do-not-touch, which global_connect would skip.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

# Every supply pin of every instance on a supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 4 "$open supply pins are not on a supply net"
  }
  # Until the cells are legalized on the rails, only the grid and the memories are held to it.
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
}

# Memories placed and fixed, inside the core, on the manufacturing grid, and apart by two halos
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set halo [ord::microns_to_dbu $::macro_halo]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x1 % $grid || $y1 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
      if {$x1 - $halo < $ox2 + $halo && $ox1 - $halo < $x2 + $halo &&
          $y1 - $halo < $oy2 + $halo && $oy1 - $halo < $y2 + $halo} {
        lappend faults "$name and $other overlap within their halos"
      }
    }
    lappend boxes $name $x1 $y1 $x2 $y2
  }
  if {[llength $boxes] == 0} {
    lappend faults "no memory in the design"
  }
  foreach fault $faults {
    puts "illegal memory: $fault"
  }
  if {[llength $faults]} {
    utl::error FLW 5 "[llength $faults] memory placement faults"
  }
}

proc load_stage {db} {
  read_db $::build/$db
  read_libraries
  read_constraints $::env(SDC)
  set_wire_parasitics
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# Worst and total negative setup slack at the slow corner of each path group: one per capturing
# clock, then the bounded crossings and the asynchronous (recovery) and clock-gating checks
proc report_clock_slack {} {
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach group [concat $groups {"path delay" asynchronous "gated clock"}] {
    if {![sta::is_path_group_name $group]} continue
    set worst [find_timing_paths -corner slow -path_delay max -path_group [list $group] -group_path_count 1]
    if {[llength $worst] == 0} continue
    # Path objects live only until the next search, so the slack is read first.
    set worst_slack [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -corner slow -path_delay max -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "setup %-12s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
      $group $worst_slack $total [llength $failing]]
  }
}

proc report_stage {name} {
  report_design_area
  report_clock_slack
  utl::redirectFileBegin $::build/$name.rpt
  report_design_area
  report_clock_slack
  report_tns
  report_wns
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 1
  utl::redirectFileEnd
}

# Worst and total negative hold slack at each corner, by capturing clock
proc report_hold {} {
  foreach corner $::corners {
    foreach clock [all_clocks] {
      set group [get_name $clock]
      set worst [find_timing_paths -corner $corner -path_delay min -path_group [list $group] -group_path_count 1]
      if {[llength $worst] == 0} continue
      set worst_slack [get_property [lindex $worst 0] slack]
      set failing [find_timing_paths -corner $corner -path_delay min -path_group [list $group] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      puts [format "hold %-4s %-9s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
        $corner $group $worst_slack $total [llength $failing]]
    }
  }
}

# Cells that the tree, the repairs and the antenna diodes add join no fence, and the legalizer
# would move them out of a channel. One that was put down inside a fence joins it, except in the
# clock roots' boxes.
proc join_fences {} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match *_root [$region getName]]} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $boxes {
      lassign $fence region x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        [lindex [$region getGroups] 0] addInst $inst
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "$joined added cells joined a fence"
}
