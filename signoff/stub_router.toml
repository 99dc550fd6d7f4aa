include = "signoff/stub_router.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/stub_router.v"
def = "build/place/stub_router.def"
gds = "build/final/stub_router.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/stub_router.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stub_router.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement"
