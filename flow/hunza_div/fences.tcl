# Hunza-DIV fences: each memory's interface cells at its pins, and no other logic in the channels
#
# The global placer diverges on fences (GPL-0304), so the channels are held by hard blockages while
# it runs. Once it is done, the blockages make way for exclusive regions, and the interface cells
# are put at their pins for the legalizer.

set mouth 30.0
# The correlator memories have no fence: their read and write registers are joined by the merge
# logic of the read-modify-write, and a fence on the registers alone sent that logic's nets out
# through the channel mouths (run 004: 2,728 global-route overflows over the memories).
set fence_memories {
  channel_a     {u_eb0/u_ram/u_macro u_eb1/u_ram/u_macro}
  channel_b     {u_eb2/u_ram/u_macro u_eb3/u_ram/u_macro}
}

# Fence of a channel between two memories, short of its mouths, or of a strip of 30 um along the
# pin edge of a single memory, in database units
proc fence_box {memories} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::macro_halo]
  set inset [ord::microns_to_dbu [expr {$::mouth - $::macro_halo}]]
  set boxes {}
  foreach name $memories {
    lappend boxes [[$block findInst $name] getBBox]
  }
  if {[llength $boxes] == 1} {
    set box [lindex $boxes 0]
    set y1 [expr {[$box yMax] + $halo}]
    return [list [$box xMin] $y1 [$box xMax] [expr {$y1 + [ord::microns_to_dbu 30.0]}]]
  }
  lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper
  list [expr {max([$lower xMin], [$upper xMin]) + $inset}] [expr {[$lower yMax] + $halo}] \
    [expr {min([$lower xMax], [$upper xMax]) - $inset}] [expr {[$upper yMin] - $halo}]
}

# Cells on a memory's signal pins: the driver of each input and the loads of each output, tie cells
# included, with the pins that each one serves. The clock pins are left to the tree.
proc interface_cells {memories} {
  set cells {}
  foreach name $memories {
    set memory [[ord::get_db_block] findInst $name]
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[string match *CLK [[$iterm getMTerm] getName]]} continue
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {($output && [$other isInputSignal]) || (!$output && [$other isOutputSignal])} {
          dict lappend cells [$inst getName] $iterm
        }
      }
    }
  }
  return $cells
}

# Floorplan: a hard blockage over each fence, for the global placer
proc block_fences {} {
  foreach {fence memories} $::fence_memories {
    odb::dbBlockage_create [ord::get_db_block] {*}[fence_box $memories]
  }
}

# Placement: the blockages out, the fences in, and each interface cell at the mean position of its
# pins, drawn into the fence. A cell on the pins of two fences (the buffers' shared write data) stays
# where the placer put it.
proc place_fences {} {
  set block [ord::get_db_block]
  set owner {}
  foreach {fence memories} $::fence_memories {
    dict for {name pins} [interface_cells $memories] {
      dict lappend owner $name $fence
    }
  }

  foreach {fence memories} $::fence_memories {
    lassign [fence_box $memories] x1 y1 x2 y2
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2} {
        odb::dbBlockage_destroy $blockage
      }
    }

    set region [odb::dbRegion_create $block $fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $fence]
    set members 0
    set area 0
    dict for {name pins} [interface_cells $memories] {
      if {[llength [lsort -unique [dict get $owner $name]]] > 1} continue
      set inst [$block findInst $name]
      $group addInst $inst
      $region addInst $inst
      set x 0
      set y 0
      foreach iterm $pins {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set master [$inst getMaster]
      set x [expr {min(max($x / [llength $pins], $x1), $x2 - [$master getWidth])}]
      set y [expr {min(max($y / [llength $pins], $y1), $y2 - [$master getHeight])}]
      $inst setLocation $x $y
      incr area [expr {[$master getWidth] * [$master getHeight] / 1000000}]
      incr members
    }
    puts [format "fence %s: %d cells, %d um2 in %.0f um2" $fence $members $area \
      [expr {[ord::dbu_to_microns [expr {$x2 - $x1}]] * [ord::dbu_to_microns [expr {$y2 - $y1}]]}]]
  }
}
