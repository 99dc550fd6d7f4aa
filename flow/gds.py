# Stub router GDS merge

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Take the layer map and reader settings from the platform
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "lef", sram + ".lef"),
]

# Draw every cell from the kit's own layout, never from its LEF view
config.macro_resolution_mode = 2
config.macro_layout_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram_dir, "gds", sram + ".gds"),
]

# Read the routed layout
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Check that every placed cell has a layout
# Some cells inside the kit's SRAM layout are empty on purpose, so only the
# cells that the DEF places are checked.
empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
)
if empty:
    print(f"gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(list(top.each_child_cell()))} kinds of cell")
