# Hunza-DIV routing settings

# Signals on Metal2 to Metal5, with Metal1 for pin access only. The clock stays on Metal4 and
# Metal5, whose resistance the tree was built for.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Capacity kept back on each layer. Metal2 holds most of the pin access, and a crowded Metal2 is
# what slows detailed routing most. With the memories' interface cells fenced at their pins, 0.65
# and 0.5 on Metal2 and Metal3 left the channels overflowing after nine rounds of rerouting.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
