# Legalization with the memory fences

# A cell that the tree or a repair puts down in a memory's halo, beside a fence, would be moved far
# out of its way. One whose loads all lie in a single fence is drawn into it instead. The clock
# roots' boxes keep only the registers put there.
proc pull_into_fences {} {
  set pulled 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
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
