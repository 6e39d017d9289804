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

# Release 1.3 targets: the outline derived again from the rolled-in netlist with its spare cells and
# ties (specification, Floorplan), and the workload power of release 1.1
[[goal]]
figure = "die_area_um2"
max = 3777500

[[goal]]
figure = "power_mw"
max = 58
