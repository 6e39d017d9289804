# Picture of a layout: openroad -exit flow/image.tcl, with IMAGE_DB set. Spare cells are circled in
# blue, and with IMAGE_START set, the cells that the start database lacks (an ECO's cells) in red.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set image [file rootname $::env(IMAGE_DB)].png
set width 2000

# The picture spans the die exactly, so that a point maps to a pixel
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -width $width -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $image

proc pixel_circle {inst die scale radius} {
  set box [$inst getBBox]
  set x [expr {round((([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * $scale)}]
  set y [expr {round(([$die yMax] - ([$box yMin] + [$box yMax]) / 2) * $scale)}]
  return [list -draw "circle $x,$y [expr {$x + $radius}],$y"]
}

set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares {*}[pixel_circle $inst $die $scale 6]
  }
}
if {[llength $spares]} {
  exec convert $image -fill none -stroke blue -strokewidth 2 {*}$spares $image
}
puts "image: [expr {[llength $spares] / 2}] spare cells circled"

if {[info exists ::env(IMAGE_START)]} {
  set start [odb::dbDatabase_create]
  odb::read_db $start $::env(IMAGE_START)
  set before {}
  foreach inst [[[$start getChip] getBlock] getInsts] {
    dict set before [$inst getName] 1
  }
  set circles {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lappend circles {*}[pixel_circle $inst $die $scale 9]
  }
  exec convert $image -fill none -stroke red -strokewidth 3 {*}$circles $image
  puts "image: [expr {[llength $circles] / 2}] cells circled"
}
