# Tie cells shared, and spare cells in clusters over every region of the floorplan

source [file dirname [info script]]/common.tcl
source $block_dir/fences.tcl

load_stage 3_1_place_gp.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Ties
#
# Loads of one kind (tie low or high, and for memory pins the memory) share ties, up to tie_fanout a
# tie within squares of tie_square, so no tie net crosses a channel to the facing memory. The tie
# nearest the loads' centre stays. A logic tie then moves to that centre, since the global placer left
# the ties of fenced registers where the registers stood before the fences drew them in, up to 1.1 mm
# away. A memory's tie stays where its fence put it, and a fence member is kept before the tie of a
# memory clock pin, which the fences leave out: the legalizer pushed such ties, with the fenced pins
# that they had taken over, out to the channel mouth, up to 370 um from their pins. A tied output port
# keeps its own tie.
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
set square [ord::microns_to_dbu $tie_square]
set loads [dict create]
set ties_before 0
set port_ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $tie_masters} continue
  incr ties_before
  set output [output_of $inst]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]]} {
    incr port_ties
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      set kind "$master [$load getName]"
      lassign [centre [$iterm getBBox]] x y
    } else {
      set kind "$master logic"
      lassign [centre [$load getBBox]] x y
    }
    dict lappend loads "$kind [expr {$x / $square}] [expr {$y / $square}]" [list $x $y $iterm $inst]
  }
}

set db [ord::get_db]
set kept {}
set shared 0
set added_ties 0
dict for {key members} $loads {
  set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
  for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
    set group [lrange $members $first [expr {$first + $tie_fanout - 1}]]
    set x 0
    set y 0
    foreach member $group {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set candidates {}
    foreach member $group {
      set tie [lindex $member 3]
      if {![dict exists $kept $tie] && [$tie getRegion] ne "NULL"} {
        lappend candidates $tie
      }
    }
    if {![llength $candidates]} {
      set candidates [lmap member $group {lindex $member 3}]
    }
    set best ""
    foreach tie $candidates {
      if {[dict exists $kept $tie]} continue
      lassign [centre [$tie getBBox]] tie_x tie_y
      set reach [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {$best eq "" || $reach < $best_reach} {
        set best $tie
        set best_reach $reach
      }
    }

    # A tie that synthesis left on two loads can already be kept for another group, and a group
    # whose ties were all taken that way gets a new tie at its centre
    if {$best eq ""} {
      set best [odb::dbInst_create $block [$db findMaster [lindex $key 0]] tie_shared_$added_ties]
      [output_of $best] connect [odb::dbNet_create $block tie_shared_${added_ties}_net]
      $best setPlacementStatus PLACED
      incr added_ties
    }
    dict set kept $best 1
    if {[lindex $key 1] eq "logic" || [string match tie_shared_* [$best getName]]} {
      set master [$best getMaster]
      $best setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
    set net [[output_of $best] getNet]
    foreach member $group {
      set iterm [lindex $member 2]
      if {[$iterm getNet] eq $net} continue
      $iterm disconnect
      $iterm connect $net
      incr shared
    }
  }
}

# Ties left without a load go, out of their fence first
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters} continue
  set net [[output_of $inst] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  if {[$inst getRegion] ne "NULL"} {
    [$inst getRegion] removeInst $inst
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "ties: $ties_before before, [expr {$ties_before + $added_ties - $removed}] after ($shared loads moved to a\
  shared tie, $added_ties new ties, $port_ties kept at output ports)"

# Regions
#
# A point is placed in the region of the floorplan that holds it. Rows of the buffer column outside
# its channels count with the band on the nearest side of the column.
proc region_of {x y} {
  set core [[ord::get_db_block] getCoreArea]
  foreach {fence memories} $::fence_memories {
    lassign [fence_box $memories] x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $fence
    }
  }
  set x [ord::dbu_to_microns [expr {$x - [$core xMin]}]]
  set y [ord::dbu_to_microns [expr {$y - [$core yMin]}]]
  if {$x >= $::core_east} {
    return [expr {$y < $::stack_north ? "correlator" : "combiner"}]
  }
  if {$y < $::band_north} {
    return registers
  }
  if {$x < $::front_east} {
    return front
  }
  if {$x >= $::column_east || $y >= $::column_north} {
    return core
  }
  set sides [list [expr {$x - $::front_east}] front [expr {$::column_east - $x}] core \
    [expr {$y - $::band_north}] registers [expr {$::column_north - $y}] core]
  return [lindex [lsort -real -stride 2 -index 0 $sides] 1]
}

# Registers, by region
set reach [ord::microns_to_dbu [expr {$spare_reach - $spare_reach_margin}]]
set registers {}
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  set points [list [centre [$inst getBBox]]]

  # The cells of a clock root's box all stand at its centre until the legalizer spreads them over the
  # box, so such a register counts at each corner of the box (run 025: one moved 25.8 um, and its
  # nearest spare register ended 150.5 um away).
  set region [$inst getRegion]
  if {$region ne "NULL" && [string match *_root [$region getName]]} {
    set points {}
    foreach box [$region getBoundaries] {
      foreach x [list [$box xMin] [expr {[$box xMax] - 1}]] {
        foreach y [list [$box yMin] [expr {[$box yMax] - 1}]] {
          lappend points [list $x $y]
        }
      }
    }
  }
  foreach point $points {
    lassign $point x y
    lappend registers [list $x $y [region_of $x $y]]
    dict lappend buckets "[expr {$x / $reach}] [expr {$y / $reach}]" [expr {[llength $registers] - 1}]
  }
}

# Sites
#
# Candidate cluster sites lie on a grid of spare_site_step, on a row and clear of every blockage and of
# the clock roots' boxes. Outside the channels, a site lies at least spare_site_step from the edge of
# its region, so that its block of cells stays in the region and out of the fences.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if {![string match *_root [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc on_free_row {x y} {
  set row_y [expr {[$::core yMin] + ($y - [$::core yMin]) / $::row_height * $::row_height}]
  if {![dict exists $::row_spans $row_y]} {
    return 0
  }
  set on_row 0
  foreach span [dict get $::row_spans $row_y] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      set on_row 1
    }
  }
  foreach box $::keep_out {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 0
    }
  }
  return $on_row
}

# Each site covers the registers of its own region within the reach
set step [ord::microns_to_dbu $spare_site_step]
set sites {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    if {![on_free_row $x $y]} continue
    set region [region_of $x $y]
    if {![string match channel_* $region]} {
      set inside 1
      foreach {dx dy} {-1 -1 -1 1 1 -1 1 1} {
        if {[region_of [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]] ne $region} {
          set inside 0
        }
      }
      if {!$inside} continue
    }
    set covered {}
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set bucket "[expr {$x / $reach + $i}] [expr {$y / $reach + $j}]"
        if {![dict exists $buckets $bucket]} continue
        foreach index [dict get $buckets $bucket] {
          lassign [lindex $registers $index] register_x register_y register_region
          if {$register_region eq $region && abs($register_x - $x) + abs($register_y - $y) <= $reach} {
            lappend covered $index
          }
        }
      }
    }
    lappend sites [list $x $y $region $covered]
  }
}

# Clusters: the site that covers the most registers not yet covered, until every register is
set count {}
set covered_by [dict create]
foreach site $sites {
  lappend count [llength [lindex $site 3]]
}
set site_index 0
foreach site $sites {
  foreach index [lindex $site 3] {
    dict lappend covered_by $index $site_index
  }
  incr site_index
}
set clusters {}
set done [dict create]
while {1} {
  set best -1
  set most 0
  for {set i 0} {$i < [llength $count]} {incr i} {
    if {[lindex $count $i] > $most} {
      set most [lindex $count $i]
      set best $i
    }
  }
  if {$best < 0} break
  lappend clusters [lindex $sites $best]
  foreach index [lindex $sites $best 3] {
    if {[dict exists $done $index]} continue
    dict set done $index 1
    foreach other [dict get $covered_by $index] {
      lset count $other [expr {[lindex $count $other] - 1}]
    }
  }
}
set uncovered [expr {[llength $registers] - [dict size $done]}]
if {$uncovered} {
  utl::warn FLW 81 "$uncovered register points have no cluster site of their region within the reach"
}

# A region without a register still gets one cluster, at its site nearest the region's centre
set regions {front channel_a channel_b core combiner correlator registers}
set by_region [dict create]
foreach cluster $clusters {
  dict lappend by_region [lindex $cluster 2] $cluster
}
foreach region $regions {
  if {[dict exists $by_region $region]} continue
  set inside [lmap site $sites {expr {[lindex $site 2] eq $region ? $site : [continue]}}]
  if {![llength $inside]} {
    utl::error FLW 82 "no free site for spare cells in region $region"
  }
  set x 0
  set y 0
  foreach site $inside {
    incr x [lindex $site 0]
    incr y [lindex $site 1]
  }
  set x [expr {$x / [llength $inside]}]
  set y [expr {$y / [llength $inside]}]
  set nearest [lindex [lsort -integer -index 0 [lmap site $inside {
    list [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}] $site
  }]] 0 1]
  dict set by_region $region [list $nearest]
}

# Spare cells
#
# Each cluster of a region first gets a register, a multiplexer and a gate, so that a register's
# enable logic stands beside it, and the rest of the region's share then goes round its clusters,
# the busiest first. A cluster's cells stand in a block around its site at half the density of the
# block, which the detailed placer spreads among the cells already there. Inputs are tied low, up to
# tie_fanout a tie, and outputs are left open. Every spare but the registers is dont_touch, so
# that no repair removes or resizes it; a dont_touch register would stop the tree builder.
set tie_master [$db findMaster [lindex $tie_low 0]]
lassign $spare_set spare_flop spare_mux spare_gates
set fences [dict create]
foreach region [$block getRegions] {
  dict set fences [$region getName] $region
}

proc place_block {insts centred x y region} {
  set area 0
  set width 0
  foreach inst $insts {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight] / $::row_height}]
    set width [expr {max($width, [$master getWidth])}]
  }
  set block_width [expr {max($width, int(2 * sqrt($area * $::row_height)))}]
  set rows [expr {(2 * $area + $block_width - 1) / $block_width}]
  set x1 [expr {$x - $block_width / 2}]
  set y1 [expr {$y - $rows * $::row_height / 2}]
  if {[string match channel_* $region]} {
    lassign [fence_box [dict get $::fence_memories $region]] fx1 fy1 fx2 fy2
    set x1 [expr {min(max($x1, $fx1), $fx2 - $block_width)}]
    set y1 [expr {min(max($y1, $fy1), $fy2 - $rows * $::row_height)}]
  }
  set core $::core
  set x1 [expr {min(max($x1, [$core xMin]), [$core xMax] - $block_width)}]
  set y1 [expr {min(max($y1, [$core yMin]), [$core yMax] - $rows * $::row_height)}]
  set y1 [expr {[$core yMin] + ($y1 - [$core yMin]) / $::row_height * $::row_height}]

  # The register set goes into the block's middle row at the site, since a block corner can lie
  # 40 um from the site
  set register_set [lrange $insts 0 [expr {$centred - 1}]]
  set others [lrange $insts $centred end]
  set set_width 0
  foreach inst $register_set {
    incr set_width [expr {2 * [[$inst getMaster] getWidth]}]
  }
  set cursor_x $x1
  set cursor_y $y1
  set middle [expr {$y1 + $rows / 2 * $::row_height}]
  set position [llength $others]
  set index 0
  foreach inst $others {
    set inst_width [[$inst getMaster] getWidth]
    if {$cursor_x + 2 * $inst_width > $x1 + $block_width} {
      set cursor_x $x1
      incr cursor_y $::row_height
    }
    if {$cursor_y > $middle || ($cursor_y == $middle && $cursor_x >= $x - $set_width / 2)} {
      set position $index
      break
    }
    incr cursor_x [expr {2 * $inst_width}]
    incr index
  }
  set insts [concat [lrange $others 0 [expr {$position - 1}]] $register_set [lrange $others $position end]]

  set cursor_x $x1
  set cursor_y $y1
  foreach inst $insts {
    set inst_width [[$inst getMaster] getWidth]
    if {$cursor_x + 2 * $inst_width > $x1 + $block_width} {
      set cursor_x $x1
      incr cursor_y $::row_height
    }
    $inst setLocation $cursor_x $cursor_y
    $inst setPlacementStatus PLACED
    incr cursor_x [expr {2 * $inst_width}]
  }
}

set spare_count 0
set spare_flops 0
set spare_area 0.0
set tie_count 0
foreach region $regions {
  set region_clusters [dict get $by_region $region]
  set size [llength $region_clusters]
  set left [dict create {*}$spare_cells]
  set members {}
  foreach cluster $region_clusters {
    set gate [lindex [lsort -integer -decreasing -stride 2 -index 1 \
      [concat {*}[lmap cell $spare_gates {list $cell [dict get $left $cell]}]]] 0]
    lappend members [list $spare_flop $spare_mux $gate]
    foreach cell [list $spare_flop $spare_mux $gate] {
      dict incr left $cell -1
    }
  }
  set turn 0
  foreach {cell number} $spare_cells {
    for {set i 0} {$i < [dict get $left $cell]} {incr i} {
      set slot [expr {$turn % $size}]
      lset members $slot [concat [lindex $members $slot] $cell]
      incr turn
    }
  }

  set number 0
  foreach cluster $region_clusters cells $members {
    lassign $cluster x y
    set name spare_${region}_$number
    set insts {}
    set inputs {}
    set index 0
    foreach cell $cells {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_$index]
      lappend insts $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr index
      incr spare_count
    }
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
      set tie_name ${name}_tie_[expr {$first / $tie_fanout}]
      set tie [odb::dbInst_create $block $tie_master $tie_name]
      set net [odb::dbNet_create $block ${tie_name}_low]
      [$tie findITerm [lindex $tie_low 1]] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend insts $tie
      incr tie_count
    }
    foreach inst $insts {
      if {[[$inst getMaster] getName] ne $spare_flop} {
        $inst setDoNotTouch 1
      }
    }
    place_block $insts [llength $spare_set] $x $y $region
    if {[dict exists $fences $region]} {
      set fence [dict get $fences $region]
      foreach inst $insts {
        [lindex [$fence getGroups] 0] addInst $inst
        $fence addInst $inst
      }
    }
    incr number
  }
  set flops [llength [lsearch -all [concat {*}$members] $spare_flop]]
  incr spare_flops $flops
  puts [format "spares %-10s %3d clusters, %3d cells, %3d registers, %3d multiplexers" $region $size \
    [llength [concat {*}$members]] $flops [llength [lsearch -all [concat {*}$members] $spare_mux]]]
}
puts [format "spares: %d cells, %.0f um2, with %d tie cells" $spare_count $spare_area $tie_count]

# The spare registers' clock pins are tied, so the constraint check lists them as unclocked. Any
# other line that it prints stops the stage.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set report {}
foreach line [split [utl::redirectStringEnd] \n] {
  if {[regexp {^\s*$|^\s*spare_\S+/CLK$} $line]} continue
  if {[regexp {There are (\d+) unclocked register/latch pins} $line -> unclocked] && $unclocked == $spare_flops} continue
  lappend report $line
}
if {[llength $report]} {
  puts [join $report \n]
  utl::error FLW 83 "the constraints leave timing unchecked beyond the spare registers, see the report above"
}

connect_supplies
estimate_parasitics -placement
check_supplies
report_stage 3_1_place_spares
save_stage 3_1_place_spares
