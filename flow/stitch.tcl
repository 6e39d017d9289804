# Scan chains stitched by location on a global placement, and their order written for the scan
# flush simulation

set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_masters [dict values $scan_flops]

# Clock domain of a register: the root cell found back through the clock buffers
set root_domain {}
foreach {domain name} $clock_roots {
  dict set root_domain $name $domain
}
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[dict exists $::root_domain [$driver getName]]} {
      return [dict get $::root_domain [$driver getName]]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} break
    set net [lindex $inputs 0]
  }
  utl::error FLW 30 "[$inst getName] has no clock from a root cell"
}

# Position along a Hilbert curve over the core, 1024 steps a side, so that a run of registers in
# curve order lies close together
proc hilbert {inst} {
  set box [$inst getBBox]
  set core $::core
  set size 1024
  set x [expr {min($size - 1, int($size * (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / double([$core dx])))}]
  set y [expr {min($size - 1, int($size * (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / double([$core dy])))}]
  set d 0
  for {set s [expr {$size / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# A register whose value is known after reset: it has a reset, and the cone ahead of its data pin
# starts only at ports and at registers that have one. Registers that load memory data or that have
# no reset stay unknown in a four-state simulation, and so would scan_out in functional mode.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc settles_after_reset {inst} {
  if {![has_reset $inst]} {
    return 0
  }
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict size $seen] > 2000} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} {
        return 0
      }
      if {[$driver findITerm RESET_B] ne "NULL"} {
        if {![has_reset $driver]} {
          return 0
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return 1
}

set flops {}
foreach {domain count} $scan_chains {
  dict set flops $domain {}
}
# Spare flops stay off the chains until a change uses them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} continue
  dict lappend flops [clock_domain $inst] [list [hilbert $inst] $inst]
}

set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position instance domain (position 0 is fed by scan_in, the last drives scan_out)"
set chain 0
foreach {domain count} $scan_chains {
  set ordered {}
  foreach entry [lsort -integer -index 0 [dict get $flops $domain]] {
    lappend ordered [lindex $entry 1]
  }
  set total [llength $ordered]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # A chain must not end on a synchronizer's first stage, whose output would then leave the block,
    # and ends on the nearest register that settles after reset.
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && ([string match */stage1* [[lindex $members $last] getName]] ||
                          ![settles_after_reset [lindex $members $last]])} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 31 "scan chain $chain has no register to end on"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $previous
      }
      puts $chain_file "$chain $position [$inst getName] $domain"
      incr position
    }

    # scan_out leaves its tie cell for the chain's last register
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    $port connect $previous
    odb::dbNet_destroy $old
    puts "scan chain $chain: $domain, [llength $members] registers"
    incr chain
  }
}
close $chain_file

set unstitched 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} continue
  set scan_data [[$inst findITerm SCD] getNet]
  if {$scan_data eq [[$inst findITerm Q] getNet]} {
    incr unstitched
  }
}
if {$chain != [llength [get_ports scan_in*]] || $unstitched} {
  utl::error FLW 32 "$chain chains stitched, $unstitched scan registers left out"
}
