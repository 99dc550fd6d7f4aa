# Metal fill check
#
# Holds each metal's fill in a merged GDS to the deck's filler width and
# space, measured as the deck does (Euclidean, notches included), so that a
# fill change is judged in minutes rather than by the hour-long deck run.

import argparse
import sys
import time

import klayout.db as db

FILLER_DATATYPE = 22
RULES = [
    # layer, GDS layer, least width, least space
    ("Metal1", 8, 1.0, 0.42),
    ("Metal2", 10, 1.0, 0.42),
    ("Metal3", 30, 1.0, 0.42),
    ("Metal4", 50, 1.0, 0.42),
    ("Metal5", 67, 1.0, 0.42),
    ("TopMetal1", 126, 5.0, 3.0),
    ("TopMetal2", 134, 5.0, 3.0),
]

parser = argparse.ArgumentParser(description="Check a GDS's metal fill against the filler width and space.")
parser.add_argument("gds")
arguments = parser.parse_args()

start = time.time()
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
dbu = layout.dbu
print(f"check_fill: read {arguments.gds} in {time.time() - start:.0f} s")

failures = 0
for name, number, width, space in RULES:
    index = layout.find_layer(number, FILLER_DATATYPE)
    fill = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    if fill.is_empty():
        print(f"check_fill: FAIL {name}: no fill on {number}/{FILLER_DATATYPE}")
        failures += 1
        continue
    narrow = fill.width_check(round(width / dbu))
    close = fill.space_check(round(space / dbu))
    bad = narrow.count() + close.count()
    example = next(iter(narrow.each()), None) or next(iter(close.each()), None)
    print(f"check_fill: {'FAIL' if bad else 'PASS'} {name}: {fill.count()} pieces, {narrow.count()} under "
          f"{width} um wide, {close.count()} under {space} um apart"
          + (f", such as {example.to_dtype(dbu)}" if example else ""), flush=True)
    failures += bool(bad)

print(f"check_fill: {failures} layers failed, in {time.time() - start:.0f} s")
sys.exit(1 if failures else 0)
