# Netlists and abstract of the hand-off database

source [file dirname [info script]]/common.tcl

set views $build/views

read_db $build/$::env(FINAL).odb
source $block_dir/route.tcl

write_verilog -remove_cells $fill_cells $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/${design}_pg.v

# Every routing layer that the block uses is blocked over the whole outline. TopMetal1 carries only
# the supply straps, which are the block's supply pins, so its obstruction is taken out again and the
# straps stay reachable from above.
set abstract $views/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract
set input [open $abstract]
set text [read $input]
close $input
if {[regsub {\n    LAYER TopMetal1 ;\n     RECT [^\n]*;} $text {} text] != 1} {
  utl::error FLW 72 "$abstract: no TopMetal1 obstruction where one was expected"
}
regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions
set layers [regexp -all -inline {Metal\d|TopMetal\d} $obstructions]
if {$layers ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  utl::error FLW 73 "$abstract: obstructions on $layers, expected Metal1 to Metal5"
}
set output [open $abstract w]
puts -nonewline $output $text
close $output
