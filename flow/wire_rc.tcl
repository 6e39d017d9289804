# Routed length per layer and extracted wire capacitance of a sample of signal nets, for the fit
# of the layer capacitances in flow/wire_rc.py

source [file dirname [info script]]/common.tcl

read_db $build/$::env(WIRE_DB).odb
read_libraries
read_spef -corner slow $::env(WIRE_SPEF)

set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set output [open $::env(WIRE_CSV) w]
puts $output "net,[join $layers ,],extracted_pf"
set index 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[incr index] % 23} continue
  set name [$net getName]
  utl::redirectStringBegin
  report_wire_length -net [list [string map {\\ {}} $name]] -detailed_route -verbose
  set failed [catch {report_net -digits 6 $name}]
  set report [utl::redirectStringEnd]
  if {$failed} continue
  if {![regexp {Wire capacitance: ([0-9.]+(?:e[+-]?[0-9]+)?)} $report -> capacitance]} continue
  set row [list $name]
  foreach layer $layers {
    set length 0
    regexp "Layer $layer: *(\[0-9.\]+)um" $report -> length
    lappend row $length
  }
  puts $output [join [concat $row $capacitance] ,]
}
close $output
