# Utilization and die aspect of a database against the floorplan targets:
# openroad -exit tests/layout/utilization.tcl, with DB set

source flow/hunza_div/setup.tcl

# The final database must land within half a point of the utilization target. The outline is sized
# from the detailed placement and the growth that release 1.1 measured after it.
set utilization_tolerance 0.5
# The die is a whole number of sites and rows with a pin margin around the core, so its aspect is held
# to within 1% of the target.
set aspect_tolerance 0.01

set db $::env(DB)
if {![file isfile $db]} {
  puts "UTILIZATION FAIL: database $db is missing"
  exit 1
}
read_db $db
set block [ord::get_db_block]

proc um2 {width height} {
  expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}
}

# Cell and memory area; fill and decap cells (class CORE SPACER) are left out
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [$master getWidth] [$master getHeight]]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [um2 [$core dx] [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]

puts "database $db"
puts [format "cells %d, %.0f um2; memories %.0f um2; fill and decap %.0f um2 (not counted)" $cells $cell_area \
  $macro_area $fill_area]
puts [format "core %.2f x %.2f um, %.0f um2; die %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] \
  [ord::dbu_to_microns [$core dy]] $core_area [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

set failed 0
set utilization_ok [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
puts [format "utilization %.2f%% (target %.1f%% +/- %.1f points) %s" $utilization $utilization_target \
  $utilization_tolerance [expr {$utilization_ok ? "PASS" : "FAIL"}]]
set aspect_ok [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}]
puts [format "die aspect %.3f:1 (target %.1f:1 within %.0f%%) %s" $aspect $aspect_target \
  [expr {100 * $aspect_tolerance}] [expr {$aspect_ok ? "PASS" : "FAIL"}]]
if {$unplaced} {
  puts "$unplaced instances are not placed"
}

if {!$utilization_ok || !$aspect_ok || $unplaced || $cells == 0} {
  puts "UTILIZATION FAIL ($db)"
  exit 1
}
puts "UTILIZATION PASS ($db)"
