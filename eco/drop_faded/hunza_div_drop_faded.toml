include = ["signoff/hunza_div.limits.toml", "signoff/hunza_div.common.toml"]
design = "$build/design.json"
patience = 4

[vars]
build = "build/hunza_div_drop_faded"
final = "8_eco"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

# A metal-only change on release 1.3's hand-off database: the cells, their places, the clock tree, the
# pins and the masks from Metal5 up stay as they are. Only the spare registers that the change uses join
# the clock tree.
[frozen]
start = "build/hunza_div/7_eco.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# spare_registers_13_0 is MRC_CTRL.DROP_FADED on clknet_leaf_70_hclk_root, spare_registers_16_0 bit 164 of the
# clk_dsp sender's bank on clknet_leaf_81_hclk_root, and spare_core_9_0 bit 164 of the receiver's copy on
# clknet_leaf_88_dsp_clk_regs
except = ["spare_registers_13_0", "spare_registers_16_0", "spare_core_9_0"]
reason = "release 1.4 rewires spare cells of release 1.3 in Metal1 to Metal4 and Via1 to Via3 alone; the three spare registers that it uses join leaf nets of the clock tree, which is their only change to the tree"

# Release 1.4 targets: release 1.3's outline and the workload power goal
[[goal]]
figure = "die_area_um2"
max = 3777500

[[goal]]
figure = "power_mw"
max = 58

# Bit 164 of the held bank, from a spare register
[[crossing]]
scheme = "qualified"
from = ["spare_registers_16_0"]
reason = "bit 164 (DROP_FADED) of the clk_dsp sender's held bank: the receiver loads it only on a synchronized request toggle with bits 163 to 0, and the sender changes it only after the acknowledge, on the sender's link reset"

# The change's size (change.rst, Nets and masks)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 61
