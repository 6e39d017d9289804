# Clock tree reports

# Clock sinks below a root net, through the tree's buffers, inverters and delay cells: {register pins} {macro pins}
proc clock_sinks {net} {
  set registers {}
  set macros {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend macros $pin
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] && $output ne ""} {
        lappend nets $output
      } else {
        lappend registers $pin
      }
    }
  }
  list $registers $macros
}

# Latest arrival of the clock's rising edge at a pin, at the slow corner. Callers bring the
# arrivals up to date first, which a search for the worst slack does.
proc clock_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
}

# Insertion delay and skew of each domain, from the clock port to the register clock pins below its
# root, and the memories' clock pins against the registers' mean
proc report_clock_tree {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  foreach {domain name} $::clock_roots {
    set root [[[$block findInst $name] findITerm [expr {[string match *u_mux* $name] ? "X" : "GCLK"}]] getNet]
    lassign [clock_sinks $root] registers macros
    set arrivals {}
    foreach pin $registers {
      lappend arrivals [clock_arrival $pin]
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock %-8s %5d registers  insertion %.3f to %.3f ns, mean %.3f ns  skew %.3f ns" $domain \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    foreach pin $macros {
      set arrival [clock_arrival $pin]
      puts [format "clock %-8s %s at %.3f ns, %+.3f ns from the registers' mean" $domain $pin $arrival \
        [expr {$arrival - $mean}]]
    }
  }
}

# Clock-pin slew of every register below the roots and the ports, at the slow corner. The sign-off
# target is 150 ps at the typical corner, and the slow corner reads about 1.2 times the typical.
proc report_clock_slew {limit} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set over {}
  set worst 0.0
  set count 0
  foreach {domain name} $::clock_roots {
    set nets [list [[$block findBTerm $domain] getNet]]
    if {[string match *u_gate* $name]} {
      set mux [$block findInst [regsub {g_gate\.u_gate/u_cell$} $name u_mux/u_cell]]
      lappend nets [[$mux findITerm X] getNet] [[[$block findInst $name] findITerm GCLK] getNet]
    } else {
      lappend nets [[[$block findInst $name] findITerm X] getNet]
    }
    foreach net $nets {
      foreach pin [lindex [clock_sinks $net] 0] {
        if {[string match */u_cell/* $pin]} continue
        set slew [get_property [get_pins $pin] slew_max]
        incr count
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
          lappend over [list $slew $pin]
        }
      }
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "clock slew %.3f ns at %s" {*}$item]
  }
  puts [format "clock slew: worst %.3f ns on %d register pins, %d over %.3f ns" $worst $count [llength $over] $limit]
  llength $over
}

# Register skew of each functional clock, as the clock-tree check reads it: the latest against the
# earliest rising arrival at the clock pins of the registers behind the root gate (every hclk
# register), memories and the registers ahead of the gates left out. test_mode is held low meanwhile,
# since test_clk's edge through the root muxes would otherwise be the latest arrival.
proc register_clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return port
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      return $master
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}

proc report_register_skew {stage} {
  set_case_analysis 0 [get_ports test_mode]
  sta::worst_slack_cmd max
  foreach {domain name} $::clock_roots {
    set times {}
    foreach pin [all_registers -clock $domain -clock_pins -edge_triggered] {
      if {$domain ni [lmap clock [get_property $pin clock_domains] {get_name $clock}]} continue
      if {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} continue
      if {[string match *u_gate* $name] &&
          ![string match sg13g2_*lgcp_* [register_clock_source [sta::sta_to_db_pin $pin]]]} continue
      set time [get_property $pin arrival_max_rise]
      if {[string is double -strict $time] && abs($time) < 1e6} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      puts "register skew $domain none ($stage, no clocked register)"
      continue
    }
    puts [format "register skew %s %.3f ns (%s, %d registers, %.3f to %.3f ns)" $domain \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $stage [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  unset_case_analysis [get_ports test_mode]
}
