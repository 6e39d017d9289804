# Holds a placed database and the flow's settings to the floorplan targets:
# openroad -exit flow/check_floorplan.tcl, with DESIGN, BUILD_DIR, THREADS and CHECK_DB set

source [file dirname [info script]]/common.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set faults {}

proc fault {message} {
  lappend ::faults $message
  puts "FAIL $message"
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "die %.2f x %.2f um, aspect %.3f; core aspect %.3f" [um [$die dx]] [um [$die dy]] $die_aspect $core_aspect]
foreach {name aspect} [list die $die_aspect core $core_aspect] {
  if {abs($aspect / $aspect_target - 1.0) > 0.01} {
    fault [format "%s aspect %.3f is not within 1%% of %.2f" $name $aspect $aspect_target]
  }
}

# Utilization: cells and memories over the core
set cell_area 0.0
set macro_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend memories $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, memories %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $utilization_target) > 4.0} {
  fault [format "utilization %.1f%% is more than 4 points from %.0f%%" $utilization $utilization_target]
}

# Memories: region and orientation of each, from the specification's floorplan
set core_x [$core xMin]
set core_y [$core yMin]
set regions {}
foreach name {u_eb0/u_ram/u_macro u_eb1/u_ram/u_macro u_eb2/u_ram/u_macro u_eb3/u_ram/u_macro} orient {R0 MX R0 MX} {
  lappend regions $name $orient $front_east $band_north $column_east $column_north
}
foreach name {u_corr/u_gdl1/u_macro u_corr/u_gdl0/u_macro u_corr/u_gsum/u_macro} orient {MX R0 MX} {
  lappend regions $name $orient $core_east 0.0 $core_width $stack_north
}
if {[llength $memories] != [llength $regions] / 6} {
  fault "[llength $memories] memories in the database, the specification has [expr {[llength $regions] / 6}]"
}
set halo [ord::microns_to_dbu $macro_halo]
foreach {name orient x1 y1 x2 y2} $regions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "memory $name is missing"
    continue
  }
  if {[$inst getOrient] ne $orient} {
    fault "$name is [$inst getOrient], the specification has $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "$name is not fixed"
  }
  set box [$inst getBBox]
  set left [expr {[um [expr {[$box xMin] - $core_x}]] - $macro_halo}]
  set bottom [expr {[um [expr {[$box yMin] - $core_y}]] - $macro_halo}]
  set right [expr {[um [expr {[$box xMax] - $core_x}]] + $macro_halo}]
  set top [expr {[um [expr {[$box yMax] - $core_y}]] + $macro_halo}]
  # A memory flush with the core edge has its halo outside the core there.
  if {[$box yMin] == $core_y} {
    set bottom 0.0
  }
  if {$right > [um [$core dx]] && [$box xMax] <= [$core xMax]} {
    set right [um [$core dx]]
  }
  if {$left < $x1 || $bottom < $y1 || $right > $x2 || $top > $y2} {
    fault [format "%s with its halo spans x %.1f to %.1f, y %.1f to %.1f um, outside its region x %.1f to %.1f, y %.1f to %.1f" \
      $name $left $right $bottom $top $x1 $x2 $y1 $y2]
  }
}

# Keep-outs: no row and no cell within a memory's halo, no memory within another's halo
set keepouts {}
foreach inst $memories {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box x1 y1 x2 y2} {
  lassign $box name bx1 by1 bx2 by2
  expr {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fault "row [$row getName] runs into the halo of [lindex $keepout 0]"
    }
  }
}
# Cells are held to the halos once legalized. A global placement may leave some there, which
# the blockages make the legalizer move out.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {([lindex [$inst getLocation] 1] - $core_y) % $row_height} {
    set legal 0
    break
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr intruders
      if {$legal && $intruders <= 10} {
        fault "[$inst getName] lies within the halo of [lindex $keepout 0]"
      }
    }
  }
}
if {$legal && $intruders > 10} {
  fault "[expr {$intruders - 10}] more cells lie within memory halos"
}
if {!$legal} {
  puts "global placement: $intruders cells within memory halos, left to the legalizer"
}

# Each halo covered by a placement blockage
foreach keepout $keepouts {
  lassign $keepout name x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= max($x1, [$core xMin]) && [$box yMin] <= max($y1, [$core yMin]) &&
        [$box xMax] >= min($x2, [$core xMax]) && [$box yMax] >= min($y2, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "the halo of $name has no placement blockage"
  }
}

for {set i 0} {$i < [llength $keepouts]} {incr i} {
  lassign [lindex $keepouts $i] name x1 y1 x2 y2
  for {set j [expr {$i + 1}]} {$j < [llength $keepouts]} {incr j} {
    set other [lindex $keepouts $j]
    # Halos may touch but not overlap: shrink one by a halo before comparing
    if {[overlaps $other [expr {$x1 + $halo}] [expr {$y1 + $halo}] [expr {$x2 - $halo}] [expr {$y2 - $halo}]]} {
      fault "$name lies within the halo of [lindex $other 0]"
    }
  }
}

# Pins by interface and side
set sides {
  west  {tun* clk_adc adc_rst_n}
  north {fft_* mrc_in* clk_dsp dsp_rst_n}
  east  {mrc_out_*}
  south {h* irq test_clk test_mode scan_en test_cap_* scan_in* scan_out*}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} {
        set expected $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fault "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  if {$side ne $expected} {
    incr misplaced
    if {$misplaced <= 10} {
      fault "pin $name is on the $side side, its interface is on the $expected side"
    }
  }
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    fault "pin $name is on $layer, above the signal layers"
  }
}
if {$misplaced > 10} {
  fault "[expr {$misplaced - 10}] more pins on the wrong side"
}

# Supply pins on TopMetal1
foreach net {VDD VSS} {
  set bterms [[$block findNet $net] getBTerms]
  if {[llength $bterms] == 0} {
    fault "$net has no block pin"
  }
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fault "$net has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# Routing layers: signals on Metal1 to Metal5 only, in the database and in the flow's settings
set tech [ord::get_db_tech]
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
puts "signal routing $bottom_signal to $top_signal"
if {$top_signal ne "Metal5"} {
  fault "signals route up to $top_signal, the specification stops at Metal5"
}
if {[lindex $signal_layers end] ne "Metal5"} {
  fault "the flow's signal layers end on [lindex $signal_layers end], the specification ends on Metal5"
}

# Overlaps among legalized cells
if {$legal} {
  check_placement -verbose
}

if {[llength $faults]} {
  utl::error FLW 20 "floorplan check: [llength $faults] faults"
}
puts "floorplan check passed"
