# Broken copies of a block's GDS, for the read-back's fail cases
#
# lane_shape:  a 5 um square of TopMetal2 fill in the middle of the second
#              strap lane, which the read-back must find in a lane
# long_record: a staircase polygon of 5,002 points on the Metal1 filler
#              layer, written as one XY record of 40,028 bytes, which the
#              read-back must find over 0x8000 bytes
# fill_space:  two 2 um squares of Metal2 fill 0.3 um apart in the middle of
#              the die, which the fill check must find under 0.42 um apart

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a broken copy of a GDS.")
parser.add_argument("--case", required=True, choices=["lane_shape", "long_record", "fill_space"])
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--strap-lanes", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
die = top.bbox()
dbu = layout.dbu
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False

if arguments.case == "lane_shape":
    with open(arguments.strap_lanes) as file:
        first, pitch, width = (float(value) for value in
                               next(line for line in file if line.strip() and not line.startswith("#")).split())
    centre = db.Point(die.center().x, round((first + pitch) / dbu))
    half = round(2.5 / dbu)
    top.shapes(layout.layer(134, 22)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    print(f"break_gds: TopMetal2 square at {centre.to_dtype(dbu)} um")
elif arguments.case == "fill_space":
    x0, y0 = die.center().x, die.center().y
    side, gap = round(2.0 / dbu), round(0.3 / dbu)
    shapes = top.shapes(layout.layer(10, 22))
    shapes.insert(db.Box(x0, y0, x0 + side, y0 + side))
    shapes.insert(db.Box(x0 + side + gap, y0, x0 + 2 * side + gap, y0 + side))
    print(f"break_gds: two Metal2 fill squares 0.3 um apart at {db.Point(x0, y0).to_dtype(dbu)} um")
else:
    steps = 2500
    x0, y0 = die.center().x, die.center().y
    points = [db.Point(x0, y0)]
    for step in range(steps):
        points += [db.Point(x0 + 10 * step, y0 + 10 * (step + 1)), db.Point(x0 + 10 * (step + 1), y0 + 10 * (step + 1))]
    points.append(db.Point(x0 + 10 * steps, y0))
    top.shapes(layout.layer(8, 22)).insert(db.Polygon(points))
    save.gds2_max_vertex_count = 8000
    print(f"break_gds: polygon of {len(points)} points at {db.Point(x0, y0).to_dtype(dbu)} um")

layout.write(arguments.out, save)
print(f"break_gds: wrote {arguments.out}")
