include = ["signoff/hunza_div.limits.toml", "signoff/hunza_div.common.toml"]
design = "design.json"
patience = 4

[vars]
build = "build/hunza_div"
final = "7_eco"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

# Release 1.1 targets: the outline derived again from the netlist (specification, Floorplan), and
# the workload power a sixth below release 1.0's 70.19 mW
[[goal]]
figure = "die_area_um2"
max = 3780000

[[goal]]
figure = "power_mw"
max = 58
