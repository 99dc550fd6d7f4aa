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

# Shift mode keeps the functional port budgets, and the scan ports take a
# quarter of the 40 ns shift period on each side. In func the scan ports
# carry nothing that is sampled and get 1 ns.
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "frame_sync"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "sector_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
