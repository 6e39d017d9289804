# Hand-off views read back and held to the hand-off database and the modes:
# openroad -exit tests/check_views.tcl, with DB (the hand-off database) and VIEWS (the views folder) set

source flow/hunza_div/setup.tcl

set db $::env(DB)
set views $::env(VIEWS)
set corner_conditions {slow {1.08 125} typ {1.20 25} fast {1.32 -40}}
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

proc kind {io_type sig_type} {
  switch $sig_type {
    POWER {return power}
    GROUND {return ground}
  }
  string tolower $io_type
}

# Ports of a view against the expected {name kind}, at most five lines a view
proc compare_ports {view found expected} {
  set lines {}
  dict for {port kind} $expected {
    if {![dict exists $found $port]} {
      lappend lines "$view: port $port is missing"
    } elseif {[dict get $found $port] ne $kind} {
      lappend lines "$view: port $port is [dict get $found $port], the database has $kind"
    }
  }
  dict for {port kind} $found {
    if {![dict exists $expected $port]} {
      lappend lines "$view: port $port is not in the database"
    }
  }
  foreach line [lrange $lines 0 4] {
    fault $line
  }
  if {[llength $lines] > 5} {
    fault "$view: [expr {[llength $lines] - 5}] more port differences"
  }
}

proc read_text {file} {
  set input [open $file]
  set text [read $input]
  close $input
  return $text
}

# Modes as configured for sign-off
set modes {}
set config [read_text signoff/$design.common.toml]
foreach {match name files} [regexp -all -inline {\[\[mode\]\]\s*name\s*=\s*"([^"]+)"\s*sdc\s*=\s*\[([^\]]*)\]} $config] {
  dict set modes $name [regexp -all -inline {[^\s",]+} $files]
}
if {![dict exists $modes func]} {
  fault "signoff/$design.common.toml lists no func mode"
}

# Every view present
set expected_views [list $design.gds $design.v ${design}_pg.v $design.lef]
foreach corner [dict keys $corner_conditions] {
  lappend expected_views ${design}_$corner.spef ${design}_$corner.lib
}
foreach mode [dict keys $modes] {
  lappend expected_views ${design}_$mode.sdc
}
set present {}
foreach name $expected_views {
  if {[file isfile $views/$name] && [file size $views/$name] > 0} {
    lappend present $name
  } else {
    fault "$name is missing or empty"
  }
}

# Reference: the hand-off database, in a database of its own
if {![file isfile $db]} {
  puts "VIEWS FAIL: database $db is missing"
  exit 1
}
set reference [odb::dbDatabase_create]
odb::read_db $reference $db
set handoff [[$reference getChip] getBlock]
set ports {}
set signals {}
set supplies {}
foreach bterm [$handoff getBTerms] {
  set name [$bterm getName]
  set kind [kind [$bterm getIoType] [$bterm getSigType]]
  dict set ports $name [string tolower [$bterm getIoType]]
  if {$kind in {power ground}} {
    dict set supplies $name $kind
  } else {
    dict set signals $name $kind
  }
}
puts "database $db: [dict size $signals] signal ports, supplies [dict keys $supplies]"

# GDS
set stream [file rootname $db].gds
if {"$design.gds" in $present && [catch {exec cmp -s $views/$design.gds $stream}]} {
  fault "$design.gds is not a copy of $stream"
}

# Netlist, read and linked. The constraints below are read against it.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
set linked 0
if {"$design.v" in $present} {
  if {[catch {read_verilog $views/$design.v; link_design $design} message]} {
    fault "$design.v: read error: $message"
  } else {
    set linked 1
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      dict set found [$bterm getName] [kind [$bterm getIoType] [$bterm getSigType]]
    }
    compare_ports $design.v $found $signals
  }
}

# Netlist with supplies, by its port declarations
if {"${design}_pg.v" in $present} {
  set found {}
  set input [open $views/${design}_pg.v]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set found $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set found $name\[$bit\] $direction
        }
      }
    }
    if {[string match endmodule* $line]} break
  }
  close $input
  compare_ports ${design}_pg.v $found $ports
}

# Abstract: outline, pins and their shapes, obstructions
if {"$design.lef" in $present} {
  if {[catch {read_lef $views/$design.lef} message]} {
    fault "$design.lef: read error: $message"
  } elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
    fault "$design.lef: no macro $design"
  } else {
    set die [$handoff getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      fault "$design.lef: size [$master getWidth] x [$master getHeight], the die is [$die dx] x [$die dy]"
    }
    set found {}
    set moved {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      dict set found $name [kind [$mterm getIoType] [$mterm getSigType]]
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set bterm [$handoff findBTerm $name]
      if {$bterm eq "NULL"} continue
      set placed {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend placed [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
            [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
      }
      if {[lsort $shapes] ne [lsort $placed]} {
        lappend moved $name
      }
    }
    compare_ports $design.lef $found [dict merge $signals $supplies]
    if {[llength $moved]} {
      fault "$design.lef: [llength $moved] pins differ in layer or shape from the database, first [lindex $moved 0]"
    }
    set layers {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
    if {[lsort $layers] ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      fault "$design.lef: obstructions on [lsort $layers], expected Metal1 to Metal5"
    }
  }
}

# Constraints: every mode's view stands alone and reads cleanly against the netlist, and gives the
# mode's clocks. All views are read before the mode's own constraints, which load the sign-off helper.
proc clocks {} {
  set found {}
  foreach clock [all_clocks] {
    set sources [lsort [lmap source [get_property $clock sources] {get_full_name $source}]]
    dict set found [get_name $clock] [list [format %.4f [get_property $clock period]] $sources]
  }
  return $found
}

proc clear_clocks {} {
  if {[llength [all_clocks]]} {
    delete_clock [all_clocks]
  }
}

proc read_quietly {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    return "read error: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $output]
  if {$warnings} {
    return "$warnings warnings, first [lindex [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $output] 0]"
  }
  return ""
}

set view_clocks {}
if {!$linked} {
  fault "constraints not read, since the netlist did not link"
  set modes {}
}
dict for {mode files} $modes {
  set view ${design}_$mode.sdc
  if {$view ni $present} continue
  set line_number 0
  foreach line [split [read_text $views/$view] \n] {
    incr line_number
    if {[regexp {^\s*source\s|-reference_pin|mean_arrival|clock_tree_built} $line]} {
      fault "$view: line $line_number does not stand alone: $line"
      break
    }
  }
  set problem [read_quietly $views/$view]
  if {$problem ne ""} {
    fault "$view: $problem"
  }
  dict set view_clocks $mode [clocks]
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      fault "$view: clock [get_name $clock] is not propagated"
    }
  }
  clear_clocks
}
set mode_clocks {}
dict for {mode clocks} $view_clocks {
  foreach file [dict get $modes $mode] {
    set problem [read_quietly $file]
    if {$problem ne ""} {
      fault "$file: $problem"
    }
  }
  dict set mode_clocks $mode [clocks]
  clear_clocks
  if {$clocks ne [dict get $mode_clocks $mode]} {
    fault "${design}_$mode.sdc: clocks $clocks, the mode has [dict get $mode_clocks $mode]"
  }
}
set clock_ports {}
if {[dict exists $mode_clocks func]} {
  dict for {clock properties} [dict get $mode_clocks func] {
    lappend clock_ports {*}[lindex $properties 1]
  }
}

# Timing models: ports, clock pins, the corner's conditions, and clock latency falling from slow to fast
proc tree_latency {text clock} {
  set start [string first "\n    pin(\"$clock\")" $text]
  if {$start < 0} {
    return ""
  }
  set end [string length $text]
  foreach group {pin bus pg_pin} {
    set next [string first "\n    $group\(" $text [expr {$start + 1}]]
    if {$next > 0 && $next < $end} {
      set end $next
    }
  }
  if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} \
      [string range $text $start $end] -> latency]} {
    return $latency
  }
  return ""
}

set latencies {}
dict for {corner conditions} $corner_conditions {
  set view ${design}_$corner.lib
  if {$view ni $present} continue
  set text [read_text $views/$view]
  if {![regexp {library \(([^)]+)\)} $text -> library]} {
    fault "$view: no library group"
    continue
  }
  if {[catch {read_liberty $views/$view} message]} {
    fault "$view: read error: $message"
    continue
  }
  set cell [[sta::find_liberty $library] find_liberty_cell $design]
  if {$cell eq "NULL"} {
    fault "$view: no cell $design"
    continue
  }
  set found {}
  set clocked {}
  set lib_ports [$cell liberty_port_iterator]
  while {[$lib_ports has_next]} {
    set port [$lib_ports next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      dict set found [$bit name] [sta::liberty_port_direction $bit]
      if {[sta::liberty_port_property $bit is_clock]} {
        lappend clocked [$bit name]
      }
    }
  }
  $lib_ports finish
  compare_ports $view $found [dict merge $signals $supplies]
  if {[lsort $clocked] ne [lsort $clock_ports]} {
    fault "$view: clock pins [lsort $clocked], the func mode's clocks come from [lsort $clock_ports]"
  }
  lassign $conditions voltage temperature
  if {![regexp {nom_voltage\s*:\s*([-0-9.]+);} $text -> nominal_voltage] || $nominal_voltage != $voltage
      || ![regexp {nom_temperature\s*:\s*([-0-9.]+);} $text -> nominal_temperature]
      || $nominal_temperature != $temperature} {
    fault "$view: not characterized at $voltage V and $temperature C"
  }
  foreach clock $clock_ports {
    dict set latencies $clock $corner [tree_latency $text $clock]
  }
}
set compared 0
dict for {clock by_corner} $latencies {
  if {[dict size $by_corner] != 3 || "" in [dict values $by_corner]} continue
  incr compared
  lassign [dict values $by_corner] slow typ fast
  puts "$clock model clock latency: slow $slow, typ $typ, fast $fast ns"
  if {!($slow > $typ && $typ > $fast)} {
    fault "$clock: model clock latency slow $slow, typ $typ, fast $fast ns does not fall from slow to fast"
  }
}
if {[dict size $latencies] && !$compared} {
  fault "no clock has a latency in all three timing models"
}

# Parasitics: the design and its ports
foreach corner [dict keys $corner_conditions] {
  set view ${design}_$corner.spef
  if {$view ni $present} continue
  set found {}
  set spef_design ""
  set section ""
  set input [open $views/$view]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> spef_design]} continue
    if {[regexp {^\*(PORTS|D_NET|NAME_MAP)} $line -> section]} {
      if {$section eq "D_NET"} break
      continue
    }
    if {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])} $line -> name direction]} {
      dict set found $name [dict get {I input O output B inout} $direction]
    }
  }
  close $input
  if {$spef_design ne $design} {
    fault "$view: design \"$spef_design\""
  }
  compare_ports $view $found $signals
}

if {[llength $faults] == 1} {
  puts "VIEWS FAIL: [lindex $faults 0]"
  exit 1
}
if {[llength $faults]} {
  puts "VIEWS FAIL: [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts "VIEWS PASS: [llength $present] views, [dict size $signals] signal ports, clocks of [dict size $view_clocks] modes,\
  [dict size $corner_conditions] corners"
