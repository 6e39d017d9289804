# Hunza-DIV floorplan: memories, channels and soft blockages
# Coordinates are in um from the core's south-west corner, as in the Floorplan section of the
# Hunza-DIV specification.

set block [ord::get_db_block]

proc core_x {x} {
  expr {$::die_margin_x + $x}
}

proc core_y {y} {
  expr {$::die_margin_y + $y}
}

# Places a memory by its lower-left corner, on the manufacturing grid.
proc place_memory {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 10 "memory $name is not in the netlist"
  }
  place_macro -macro_name $name -location [list [core_x $x] [core_y $y]] -orientation $orient
}

proc memory_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Buffer column, from the north: u_eb0 (R0, pins down), channel A, u_eb1 (MX, pins up), u_eb2 (R0),
# channel B, u_eb3 (MX). u_eb1 and u_eb2 meet back to back, with only their halos between them.
set channel 107.0
lassign [memory_size u_eb0/u_ram/u_macro] buffer_width buffer_height
set buffer_x [expr {$front_east + $macro_halo}]
set eb0_y [expr {$column_north - $macro_halo - $buffer_height}]
set eb1_y [expr {$eb0_y - $channel - $buffer_height}]
set eb2_y [expr {$eb1_y - 2 * $macro_halo - $buffer_height}]
set eb3_y [expr {$eb2_y - $channel - $buffer_height}]
place_memory u_eb0/u_ram/u_macro $buffer_x $eb0_y R0
place_memory u_eb1/u_ram/u_macro $buffer_x $eb1_y MX
place_memory u_eb2/u_ram/u_macro $buffer_x $eb2_y R0
place_memory u_eb3/u_ram/u_macro $buffer_x $eb3_y MX

# Correlator memories in the south-east corner, flush with the south edge. u_gdl1 (MX) and u_gdl0 (R0)
# face each other across one channel; u_gsum (MX) sits above them, pins up toward the correlator.
# The delay lines are read, merged with the new codes and written back every slot, so their read
# registers, merge logic and write registers (about 800 cells for the pair) belong in their channel.
# Run 004 fenced only the registers there and pushed the merge logic out through the mouths: 2,728
# overflows. The channel is 140 um wide, room for the whole loop, and the placer arranges it freely.
# The stack stands 60 um off the east edge, so that the channel between the delay lines opens at both
# ends. Closed at its east end, it sent every route from its east half out through the west mouth.
lassign [memory_size u_corr/u_gdl1/u_macro] line_width line_height
lassign [memory_size u_corr/u_gsum/u_macro] sum_width sum_height
set corridor 60.0
set corner_x [expr {$core_width - $corridor - $line_width}]
set delay_channel 140.0
set gdl0_y [expr {$line_height + $delay_channel}]
set gsum_y [expr {$gdl0_y + $line_height + 2 * $macro_halo}]
place_memory u_corr/u_gdl1/u_macro $corner_x 0.0 MX
place_memory u_corr/u_gdl0/u_macro $corner_x $gdl0_y R0
place_memory u_corr/u_gsum/u_macro $corner_x $gsum_y MX

# Rows are cut under every memory and its halo, and a placement blockage covers each halo for
# the global placer, which does not look at rows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Soft blockages keep the placer out of the channel mouths, where the memories' pin wiring leaves
# the channels. Each covers 30 um of the channel from its open end.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu [core_x $x1]] [ord::microns_to_dbu [core_y $y1]] \
    [ord::microns_to_dbu [core_x $x2]] [ord::microns_to_dbu [core_y $y2]]]
  $blockage setSoft
}

set mouth 30.0
set buffer_east [expr {$buffer_x + $buffer_width}]
foreach {bottom top} [list [expr {$eb1_y + $buffer_height}] $eb0_y [expr {$eb3_y + $buffer_height}] $eb2_y] {
  soft_blockage [expr {$buffer_x - $macro_halo}] [expr {$bottom + $macro_halo}] \
    [expr {$buffer_x - $macro_halo + $mouth}] [expr {$top - $macro_halo}]
  soft_blockage [expr {$buffer_east + $macro_halo - $mouth}] [expr {$bottom + $macro_halo}] \
    [expr {$buffer_east + $macro_halo}] [expr {$top - $macro_halo}]
}
set line_east [expr {$corner_x + $line_width}]
soft_blockage [expr {$corner_x - $macro_halo}] [expr {$line_height + $macro_halo}] \
  [expr {$corner_x - $macro_halo + $mouth}] [expr {$gdl0_y - $macro_halo}]
soft_blockage [expr {$line_east + $macro_halo - $mouth}] [expr {$line_height + $macro_halo}] \
  [expr {$line_east + $macro_halo}] [expr {$gdl0_y - $macro_halo}]

# The strip between the correlator stack's halo and the east edge carries the channel's east routes
# north and takes no cells.
odb::dbBlockage_create $block \
  [ord::microns_to_dbu [core_x [expr {$line_east + $macro_halo}]]] [$core yMin] [$core xMax] \
  [ord::microns_to_dbu [core_y [expr {$gsum_y + $sum_height + $macro_halo}]]]
