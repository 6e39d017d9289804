# Scan flop swap, ahead of the power grid, since scan_replace fails on IHP once the grid exists

source [file dirname [info script]]/common.tcl

load_stage 2_1_floorplan.odb
set block [ord::get_db_block]

# Flops clocked ahead of a root gate (OCC, idle enable, wake-up and reset synchronizers on the
# ungated root) see the free-running clock in capture, so they stay out of the chains.
set ungated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_lgcp_1"} continue
  set root [[$inst findITerm CLK] getNet]
  lappend ungated_nets $root
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ungated_nets [$input getNet]
      }
    }
  }
}

set kept {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![dict exists $scan_flops [[$inst getMaster] getName]]} continue
  if {[$clock getNet] in $ungated_nets} {
    lappend kept $inst
    $inst setDoNotTouch 1
  }
}
puts "[llength $kept] flops on ungated roots kept out of scan"

scan_replace

foreach inst $kept {
  $inst setDoNotTouch 0
}

# Until the chains are stitched, each scan flop shifts from its own output and its enable is on
# scan_en, so that no scan pin floats.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {[lsearch -exact [dict values $scan_flops] [[$inst getMaster] getName]] < 0} continue
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  incr swapped
}
puts "$swapped scan flops"

save_stage 2_2_scan
