include = "signoff/ranger.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ranger/synth.v"
odb = "build/ranger/final.odb"
gds = "build/ranger/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/ranger_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ranger_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; test_mode is 0 in every functional use and scan is tested by its own shift simulation"
