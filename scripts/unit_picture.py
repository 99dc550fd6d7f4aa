#!/usr/bin/env python3
# Placement picture by unit

import re
import struct
import sys
import zlib

UNITS = [
    ("link inputs", r"g_link\[", (230, 159, 0)),
    ("group switches", r"g_group\[\d+\]\.u_switch", (86, 180, 233)),
    ("transport", r"\.u_(near|mid)", (0, 158, 115)),
    ("sector merges", r"u_merge", (213, 94, 0)),
    ("banks and formatters", r"u_(bank|formatter)", (204, 121, 167)),
    ("scheduler, registers", r"u_(scheduler|registers|axi)", (0, 114, 178)),
]
OTHER = (150, 150, 150)
MARK = (0, 0, 0)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)
TILE = 4


def read_def(path):
    """Return die box, components (name, master, x, y) and macro boxes."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    for entry in section.split(";"):
        match = pattern.search(entry)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y)))
    return units, die, components


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: unit_picture.py LAYOUT.def PICTURE.png WIDTH [START.def]")
    layout, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    start = set()
    if len(sys.argv) == 5:
        start = {name for name, master, x, y in read_def(sys.argv[4])[2]}
    units, die, components = read_def(layout)
    print(f"unit_picture: {len(components)} components in {layout}")

    # Scale the die to the picture, north up
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = width / die_width
    height = max(1, int(die_height * scale))
    pixels = bytearray(BACKGROUND * (width * height))
    counts = [[None] * width for _ in range(height)]

    # Count cells of each unit per pixel
    compiled = [(label, re.compile(rule), colour) for label, rule, colour in UNITS]
    for name, master, x, y in components:
        if master.startswith("RM_IHPSG13"):
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie")):
            continue
        colour = OTHER
        for label, rule, unit_colour in compiled:
            if rule.search(name):
                colour = unit_colour
                break
        column = min(width - 1, int((x - die[0]) * scale))
        row = min(height - 1, height - 1 - int((y - die[1]) * scale))
        cell = counts[row][column]
        if cell is None:
            cell = counts[row][column] = {}
        cell[colour] = cell.get(colour, 0) + 1

    # Colour each tile by its most frequent named unit
    # Synthesis keeps hierarchical names on registers only, so the registers
    # decide a tile's unit and other cells only mark it as occupied.
    for top in range(0, height, TILE):
        for left in range(0, width, TILE):
            tally = {}
            for row in range(top, min(height, top + TILE)):
                for column in range(left, min(width, left + TILE)):
                    for colour, number in (counts[row][column] or {}).items():
                        tally[colour] = tally.get(colour, 0) + number
            if not tally:
                continue
            named = {colour: number for colour, number in tally.items() if colour != OTHER}
            colour = max((named or tally).items(), key=lambda item: item[1])[0]
            for row in range(top, min(height, top + TILE)):
                for column in range(left, min(width, left + TILE)):
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # Draw the SRAMs
    sram_width = 416.64 * units
    sram_height = 118.78 * units
    for name, master, x, y in components:
        if not master.startswith("RM_IHPSG13"):
            continue
        x0 = int((x - die[0]) * scale)
        x1 = int((x + sram_width - die[0]) * scale)
        y1 = height - 1 - int((y - die[1]) * scale)
        y0 = height - 1 - int((y + sram_height - die[1]) * scale)
        for row in range(max(0, y0), min(height, y1 + 1)):
            for column in range(max(0, x0), min(width, x1 + 1)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(MACRO)

    # Mark the cells that are not in the start layout
    marked = 0
    if start:
        for name, master, x, y in components:
            if name in start or master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            column = min(width - 1, int((x - die[0]) * scale))
            row = min(height - 1, height - 1 - int((y - die[1]) * scale))
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    r, c = row + dy, column + dx
                    if 0 <= r < height and 0 <= c < width:
                        pixels[(r * width + c) * 3:(r * width + c) * 3 + 3] = bytes(MARK)
            marked += 1
        print(f"unit_picture: {marked} cells not in {sys.argv[4]} marked black")

    write_png(picture, width, height, pixels)
    legend = ", ".join(f"{label} rgb{colour}" for label, _, colour in UNITS)
    print(f"unit_picture: wrote {picture}, {width} x {height}; {legend}; SRAMs dark grey, other cells grey")


if __name__ == "__main__":
    main()
