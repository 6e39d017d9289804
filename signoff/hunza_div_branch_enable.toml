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

# Release 1.2 targets: release 1.1's outline and power goals
[[goal]]
figure = "die_area_um2"
max = 3780000

[[goal]]
figure = "power_mw"
max = 58
