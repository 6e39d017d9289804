include = "signoff/hunza_div.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/hunza_div"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched by location after global placement, while the RTL leaves scan_in unread and scan_out tied low."

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "cap_adc"
sdc = ["constraints/cap_adc.sdc"]

[[mode]]
name = "cap_dsp"
sdc = ["constraints/cap_dsp.sdc"]

[[mode]]
name = "cap_hclk"
sdc = ["constraints/cap_hclk.sdc"]
