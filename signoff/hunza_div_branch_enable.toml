include = ["signoff/hunza_div.limits.toml", "signoff/hunza_div.common.toml"]
design = "build/hunza_div_branch_enable/design.json"
patience = 4

[vars]
build = "build/hunza_div_branch_enable"
final = "8_eco"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

# The ECO edits release 1.1's hand-off database in place: the ports, their pins and order and the
# outline stay, and no cell of release 1.1 moves or goes.
[frozen]
start = "build/hunza_div/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO adds the branch enable's cells in free sites of the routed release 1.1 layout and changes no port, pin or outline"

# Release 1.2 targets: release 1.1's outline and power goals
[[goal]]
figure = "die_area_um2"
max = 3780000

[[goal]]
figure = "power_mw"
max = 58

# The change's own size (specification, Release 1.2 engineering change): at most the 86 cells by
# which the patched synthesis grows the four changed units and the top, no cell of release 1.1
# removed, and none moved
[[goal]]
figure = "cells_added"
max = 86

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
