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

set flops {}
foreach {domain count} $scan_chains {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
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

    # A chain must not end on a synchronizer's first stage, whose output would then leave the block.
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [string match */stage1* [[lindex $members $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 31 "scan chain $chain holds only synchronizer first stages"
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
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set scan_data [[$inst findITerm SCD] getNet]
  if {$scan_data eq [[$inst findITerm Q] getNet]} {
    incr unstitched
  }
}
if {$chain != [llength [get_ports scan_in*]] || $unstitched} {
  utl::error FLW 32 "$chain chains stitched, $unstitched scan registers left out"
}
