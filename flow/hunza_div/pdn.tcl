# Hunza-DIV power grid: Metal1 rails, horizontal Metal5 and vertical TopMetal1 straps, supply
# pins on TopMetal1, and Metal5 straps across every memory's Metal4 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# Rails and TopMetal1 straps. The rails and the Metal5 straps run alike, so the rails reach the
# grid through stacked vias under the TopMetal1 straps.
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.44 -offset 37.72
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps, in a grid of their own. In the rails' grid, pdngen leaves the rails near each
# Metal5 strap unconnected (PDN-0179). Their 30.24 um pitch puts a strap of each net on the
# memories' shortest supply pin (VDD!, 47 um).
define_pdn_grid -name straps -voltage_domains Core
add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 30.24 -offset 13.47
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Memories: the Metal5 straps run across them and land on their Metal4 supply pins
define_pdn_grid -name memories -voltage_domains Core -macro -cells $macros -halo 0 -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}

pdngen
