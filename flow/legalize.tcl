# Legalization with the memory fences

# A cell that the tree or a repair puts down in a memory's halo, beside a fence, would be moved far
# out of its way. One whose loads all lie in a single fence is drawn into it instead. Only cells in a
# halo are drawn: run 016 first drew every such cell, and logic of the Farrow resampler that feeds
# the channel A write registers went 170 um east at the tree stage, which took its carry chain
# from +4.4 to -4.2 ns. The clock roots' boxes keep only the registers put there.
proc in_halo {inst halos} {
  set box [$inst getBBox]
  foreach {x1 y1 x2 y2} $halos {
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}

proc pull_into_fences {} {
  set halo [ord::microns_to_dbu $::macro_halo]
  set halos {}
  foreach memory [[ord::get_db_block] getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set box [$memory getBBox]
    lappend halos [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]
  }
  set pulled 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {![in_halo $inst $halos]} continue
    set regions {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend regions [[$load getInst] getRegion]
        }
      }
    }
    set regions [lsort -unique $regions]
    if {[llength $regions] != 1 || $regions eq "NULL" || [string match *_root [$regions getName]]} continue
    set box [lindex [$regions getBoundaries] 0]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    [lindex [$regions getGroups] 0] addInst $inst
    $regions addInst $inst
    incr pulled
  }
  puts "$pulled cells drawn into a fence"
}

# The rest of the added cells join a fence they were put down in, and a cell left in a halo with
# cells of no single fence may go up to 480 um.
proc legalize {} {
  pull_into_fences
  join_fences
  detailed_placement -max_displacement {1000 200}
}
