# Stub router GDS merge

import os
import sys
import time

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

# Fill every metal to the deck's density rules
# Routing alone leaves Metal2 to Metal5 near 15 %, Metal1 near 31 % and
# TopMetal2 empty, while the deck wants 35 % of each metal over the die and
# 25 % in every 800 um window. Fill goes on the filler datatype into the area
# that keeps its distance to the drawn metal, the pins and the transistor
# marker, in the channels and halos too. It stays off the SRAMs on the
# metals that the SRAMs use. A grid cuts that area into pieces that fit the
# deck's largest filler box, and pieces narrower than the smallest filler
# width are dropped. The top metals take the deck's larger filler sizes.
fill_rules = [
    # layer, metal, grid cell, grid pitch, least width, least space, space to metal and marker, over the SRAMs
    ("Metal1", 8, 4.5, 5.0, 1.0, 0.42, 0.45, 1.0, False),
    ("Metal2", 10, 4.5, 5.0, 1.0, 0.42, 0.45, 1.0, False),
    ("Metal3", 30, 4.5, 5.0, 1.0, 0.42, 0.45, 1.0, False),
    ("Metal4", 50, 4.5, 5.0, 1.0, 0.42, 0.45, 1.0, False),
    ("Metal5", 67, 4.5, 5.0, 1.0, 0.42, 0.45, 1.0, True),
    ("TopMetal1", 126, 8.0, 11.0, 5.0, 3.0, 3.0, 4.9, True),
    ("TopMetal2", 134, 8.0, 11.0, 5.0, 3.0, 3.0, 4.9, True),
]
filler_datatype = 22
marker = (26, 0)
fill_edge = 2.0
fill_tile_um = 550.0

# Leave lanes in the TopMetal2 fill for the chip's supply straps, which run
# east-west over the block; the lanes' first centre, pitch and width come
# from the file that the abstract and its check read too
with open(lanes_file) as file:
    lanes = [line.split() for line in file if line.strip() and not line.lstrip().startswith("#")]
if len(lanes) != 1 or len(lanes[0]) != 3:
    print(f"gds: {lanes_file} must hold one line of three numbers")
    sys.exit(1)
strap_first, strap_pitch, strap_lane = (float(value) for value in lanes[0])

# Keep the fill inside the die and off the SRAMs
dbu = layout.dbu
die = top.bbox()
inside = die.enlarged(-round(fill_edge / dbu), -round(fill_edge / dbu))
sram_index = layout.cell_by_name(sram)
srams = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name == sram])


def shapes_near(layer, datatype, box, skip_srams):
    region = db.Region()
    index = layout.find_layer(layer, datatype)
    if index is not None:
        shapes = top.begin_shapes_rec_touching(index, box)
        if skip_srams:
            shapes.unselect_cells([sram_index])
        region.insert(shapes)
    return region


def fill_tile(job):
    """Return the fill polygons of one layer in one tile"""
    rule, tile = job
    name, metal, cell, pitch, least, least_space, space, marker_space, over_srams = rule
    grow = round(space / dbu)
    reach = tile.enlarged(grow + round(marker_space / dbu), grow + round(marker_space / dbu))
    drawn = shapes_near(metal, 0, reach, not over_srams)
    drawn.insert(shapes_near(metal, 2, reach, not over_srams))
    free = db.Region(tile & inside) - drawn.sized(grow)
    markers = shapes_near(marker[0], marker[1], reach, False)
    if not markers.is_empty():
        free -= markers.sized(round(marker_space / dbu))
    if not over_srams:
        free -= srams.sized(grow)
    if name == "TopMetal2":
        lane = round(strap_lane / 2 / dbu)
        y = round(strap_first / dbu)
        while y < die.top:
            free -= db.Region(db.Box(die.left, y - lane, die.right, y + lane))
            y += round(strap_pitch / dbu)

    # Cut the free area by the grid and drop the slivers
    side = round(cell / dbu)
    step = round(pitch / dbu)
    grid = db.Region()
    for x in range(tile.left, tile.right, step):
        for y in range(tile.bottom, tile.top, step):
            grid.insert(db.Box(x, y, x + side, y + side))
    fill = (free & grid).sized(-round(least / 2 / dbu)).sized(round(least / 2 / dbu)) & free

    # Drop the pieces that break the filler width or space
    # A piece cut to the free area's outline can keep a notch or a diagonal
    # step, which the deck measures corner to corner. Dropping such a piece
    # costs little density, and dropping never makes a new miss.
    misses = fill.width_check(round(least / dbu)).polygons(1)
    misses += fill.space_check(round(least_space / dbu)).polygons(1)
    fill = fill.not_interacting(misses)
    return list(fill.each())


tile = round(fill_tile_um / dbu)
tiles = [db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
         for x in range(die.left, die.right, tile) for y in range(die.bottom, die.top, tile)]
print(f"gds: fill keeps off {srams.count()} SRAMs and {fill_edge} um from the die edge, {len(tiles)} tiles a layer")
for rule in fill_rules:
    start = time.time()
    results = [fill_tile((rule, tile_box)) for tile_box in tiles]
    target = top.shapes(layout.layer(rule[1], filler_datatype))
    fill = db.Region()
    for polygons in results:
        for polygon in polygons:
            target.insert(polygon)
            fill.insert(polygon)
    print(f"gds: {rule[0]} {fill.count()} fill pieces, {100 * fill.area() / die.area():.1f} % of the die, "
          f"in {time.time() - start:.0f} s")

# Write the same bytes for the same layout, and no record over 0x8000 bytes
# Without time stamps, two merges of one database give one checksum. A
# polygon of at most 4,000 points needs an XY record of at most 32,012 bytes,
# so a reader that takes record lengths as signed reads every record; longer
# polygons are split, as the GDS format allows.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.gds2_max_vertex_count = 4000
save.gds2_multi_xy_records = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file} with {len(list(top.each_child_cell()))} kinds of cell")
