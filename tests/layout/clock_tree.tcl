# Insertion delay and skew of each functional clock at the slow corner:
# openroad -exit tests/layout/clock_tree.tcl, with DB and optionally SPEF set

set insertion_limit 2.7
set skew_limit 0.6
set domains {clk_adc clk_dsp hclk}

source flow/hunza_div/setup.tcl

set db $::env(DB)
if {![file isfile $db]} {
  puts "CLOCK TREE FAIL: database $db is missing"
  exit 1
}
read_db $db
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Parasitics: the extracted ones when given, else the flow's placement estimate
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    puts "CLOCK TREE FAIL: parasitics $spef are missing"
    exit 1
  }
  read_spef $spef
  set parasitics $spef
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "database $db, parasitics $parasitics, slow corner"

# Arrivals are the late ones of the rising edge with the constraints' 5% derate, so the insertion
# delay carries OCV. The skew compares sinks on those same arrivals.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

proc spread {pins} {
  set first ""
  set last ""
  set unclocked 0
  foreach pin $pins {
    set time [arrival $pin]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    if {$first eq "" || $time < [lindex $first 0]} {
      set first [list $time [get_full_name $pin]]
    }
    if {$last eq "" || $time > [lindex $last 0]} {
      set last [list $time [get_full_name $pin]]
    }
  }
  dict create count [llength $pins] unclocked $unclocked first $first last $last
}

# The source of a clock pin: the first cell behind it that is not a buffer or an inverter
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[info exists ::source_of($net)]} {
      return $::source_of($net)
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set ::source_of($net) port
      return port
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      set ::source_of($net) $master
      return $master
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# The skew limit holds over every sink of a domain: the registers behind the root gates, the registers
# clocked ahead of them (OCC, idle enable, wake-up and the buffer reset synchronizers) and the memory clock
# pins. The spread of the registers behind the root gates alone is printed beside it.
set failed 0
foreach domain $domains {
  set registers {}
  set root_registers {}
  set memory_pins {}
  foreach pin [all_registers -clock $domain -clock_pins -edge_triggered] {
    if {$domain ni [lmap clock [get_property $pin clock_domains] {get_name $clock}]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      lappend memory_pins $pin
    } elseif {$domain ne "hclk" && ![string match sg13g2_*lgcp_* [clock_source [sta::sta_to_db_pin $pin]]]} {
      lappend root_registers $pin
    } else {
      lappend registers $pin
    }
  }
  # Memory clock pins, in case the register search leaves them out
  foreach memory [get_cells -hierarchical -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $memory] {
      if {[get_property $pin is_register_clock] && $pin ni $memory_pins &&
          $domain in [lmap clock [get_property $pin clock_domains] {get_name $clock}]} {
        lappend memory_pins $pin
      }
    }
  }

  set flops [spread $registers]
  set memories [spread $memory_pins]
  set root [spread $root_registers]
  set faults {}
  if {[dict get $flops count] == 0 || [dict get $flops last] eq ""} {
    lappend faults "no clocked register"
    set insertion 0.0
    set skew 0.0
    set register_skew 0.0
  } else {
    set insertion [lindex [dict get $flops last] 0]
    set register_skew [expr {$insertion - [lindex [dict get $flops first] 0]}]
    set sinks [spread [concat $registers $root_registers $memory_pins]]
    set skew [expr {[lindex [dict get $sinks last] 0] - [lindex [dict get $sinks first] 0]}]
  }
  foreach group {flops memories root} {
    if {[dict get [set $group] unclocked]} {
      lappend faults "[dict get [set $group] unclocked] $group without a clock arrival"
    }
  }
  foreach group {memories root} {
    if {[dict get [set $group] last] ne ""} {
      set insertion [expr {max($insertion, [lindex [dict get [set $group] last] 0])}]
    }
  }
  if {$insertion > $insertion_limit} {
    lappend faults [format "insertion %.3f ns over %.1f ns" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend faults [format "skew %.3f ns over %.1f ns" $skew $skew_limit]
  }

  if {[dict get $flops last] ne ""} {
    puts [format "  %s registers: %d, earliest %.3f ns at %s, latest %.3f ns at %s" $domain [dict get $flops count] \
      {*}[dict get $flops first] {*}[dict get $flops last]]
  }
  if {[dict get $root last] ne ""} {
    puts [format "  %s root registers: %d, earliest %.3f ns at %s, latest %.3f ns at %s" $domain [dict get $root count] \
      {*}[dict get $root first] {*}[dict get $root last]]
  }
  if {[dict get $memories last] ne ""} {
    puts [format "  %s memories: %d clock pins, earliest %.3f ns at %s, latest %.3f ns at %s" $domain \
      [dict get $memories count] {*}[dict get $memories first] {*}[dict get $memories last]]
  }
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  puts [format "%-8s insertion %.3f ns (limit %.1f), skew over all sinks %.3f ns (limit %.1f), registers behind the root gate %.3f ns %s%s" \
    $domain $insertion $insertion_limit $skew $skew_limit $register_skew $verdict \
    [expr {[llength $faults] ? ": [join $faults {, }]" : ""}]]
  if {[llength $faults]} {
    incr failed
  }
}

if {$failed} {
  puts "CLOCK TREE FAIL: $failed of [llength $domains] domains ($db)"
  exit 1
}
puts "CLOCK TREE PASS ($db)"
