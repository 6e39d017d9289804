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

# Registers ahead of each root gate (OCC, idle enable, wake-up and reset synchronizers) are clocked
# from the port net and the root mux's net, on leaf nets of their own. Placed by their logic they
# spread up to 1,000 um apart (run 008: u_rst_adc and u_rst_buffer_write), and one leaf net spans
# the gap. They go into a box at the clock port, with the mux and the gate.
set root_box 70.0

proc root_cells {gate_name} {
  set block [ord::get_db_block]
  set mux [$block findInst [regsub {g_gate\.u_gate/u_cell$} $gate_name u_mux/u_cell]]
  set cells [list $mux [$block findInst $gate_name]]
  foreach net [list [[$mux findITerm A1] getNet] [[$mux findITerm X] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# The box lies against the core edge that the clock port is on, centred on the port
proc root_box {port} {
  set core [[ord::get_db_block] getCoreArea]
  set size [ord::microns_to_dbu $::root_box]
  set pin [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $size / 2, [$core xMin]), [$core xMax] - $size)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $size / 2, [$core yMin]), [$core yMax] - $size)}]
  set die [[ord::get_db_block] getDieArea]
  if {[$pin xMin] <= [$die xMin]} {
    set x [$core xMin]
  } elseif {[$pin xMax] >= [$die xMax]} {
    set x [expr {[$core xMax] - $size}]
  } elseif {[$pin yMin] <= [$die yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - $size}]
  }
  list $x $y [expr {$x + $size}] [expr {$y + $size}]
}

proc place_root_cells {} {
  set block [ord::get_db_block]
  foreach {domain name} $::clock_roots {
    if {![string match *u_gate* $name]} continue
    lassign [root_box $domain] x1 y1 x2 y2
    set region [odb::dbRegion_create $block ${domain}_root]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region ${domain}_root]
    set cells {}
    foreach inst [root_cells $name] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      lappend cells $inst
      $group addInst $inst
      $region addInst $inst
      set master [$inst getMaster]
      $inst setLocation [expr {($x1 + $x2 - [$master getWidth]) / 2}] [expr {($y1 + $y2 - [$master getHeight]) / 2}]
    }
    puts [format "%s root: %d cells in a %.0f um box at (%.1f, %.1f)" $domain [llength $cells] $::root_box \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
}
