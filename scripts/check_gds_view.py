# Hand-off GDS read-back

import argparse
import os
import sys
import time
from decimal import Decimal, InvalidOperation

import klayout.db as db

NAME = "check_gds_view"
LISTED = 3
RECORD_LIMIT = 0x8000
TOP_METALS = ("TopMetal1", "TopMetal2")

# LEF statements passed over in each section
TOP_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_SKIPPED = {"CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ"}
PIN_SKIPPED = {"DIRECTION", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "PROPERTY"}

failures = 0


def progress(message):
    print(f"{NAME}: {message}", flush=True)


def result(key, passed, detail):
    global failures
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} {key}: {detail}", flush=True)
    if not passed:
        failures += 1


def finish(gds):
    if failures:
        progress(f"{failures} checks of {gds} failed")
        sys.exit(1)
    progress(f"{gds} agrees with its abstract")


def not_run(keys, reason):
    for key in keys:
        result(key, False, f"not run, {reason}")


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - LISTED} more" if len(names) > LISTED else ""
    return ", ".join(names[:LISTED]) + more


def read_lef(path):
    lef = {"macros": [], "units": None, "unparsed": [], "lines": 0}
    macro = pin = None
    section = "top"
    with open(path) as file:
        for number, line in enumerate(file, 1):
            lef["lines"] = number
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]
            closed = words[-1] == ";"
            values = words[1:-1] if closed else words[1:]
            parsed = True

            if section == "top":
                if keyword == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "size": None, "origin": None, "foreign": None, "pins": {},
                             "obstructions": 0, "obstruction_shapes": [], "line": number}
                    lef["macros"].append(macro)
                    section = "macro"
                elif keyword == "UNITS" and len(words) == 1:
                    section = "units"
                elif keyword == "END" and words[1:] == ["LIBRARY"]:
                    section = "done"
                else:
                    parsed = keyword in TOP_SKIPPED and closed

            elif section == "units":
                if keyword == "DATABASE" and closed and len(values) == 2 and values[0] == "MICRONS":
                    lef["units"] = values[1]
                elif keyword == "END" and words[1:] == ["UNITS"]:
                    section = "top"
                else:
                    parsed = closed

            elif section == "macro":
                if keyword == "SIZE" and closed and len(values) == 3 and values[1] == "BY":
                    macro["size"] = (values[0], values[2])
                elif keyword == "ORIGIN" and closed and len(values) == 2:
                    macro["origin"] = tuple(values)
                elif keyword == "FOREIGN" and closed and len(values) in (1, 3, 4):
                    macro["foreign"] = values
                elif keyword == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                    macro["pins"][pin["name"]] = pin
                    section = "pin"
                elif keyword == "OBS" and len(words) == 1:
                    layer = None
                    section = "obstruction"
                elif keyword == "END" and words[1:] == [macro["name"]]:
                    section = "top"
                else:
                    parsed = keyword in MACRO_SKIPPED and closed

            elif section == "pin":
                if keyword == "USE" and closed and len(values) == 1:
                    pin["use"] = values[0]
                elif keyword == "PORT" and len(words) == 1:
                    layer = None
                    section = "port"
                elif keyword == "END" and words[1:] == [pin["name"]]:
                    section = "macro"
                else:
                    parsed = (keyword in PIN_SKIPPED or keyword.startswith("ANTENNA")) and closed

            elif section in ("port", "obstruction"):
                if keyword == "LAYER" and closed and len(values) >= 1:
                    layer = values[0]
                elif keyword == "RECT" and closed and len(values) == 4 and layer:
                    if section == "port":
                        pin["shapes"].append((layer, values))
                    else:
                        macro["obstructions"] += 1
                        macro["obstruction_shapes"].append((layer, values))
                elif keyword == "CLASS" and closed and section == "port":
                    pass
                elif keyword == "END" and len(words) == 1:
                    section = "pin" if section == "port" else "macro"
                else:
                    parsed = False

            else:
                parsed = False

            # Keep every other line as a failure, because a POLYGON, a VIA or
            # a masked RECT in a port would leave part of a pin unchecked.
            if not parsed:
                lef["unparsed"].append((number, line.strip()))
    if section != "done":
        lef["unparsed"].append((lef["lines"], f"file ends inside a {section} section"))
    return lef


def read_layer_map(path):
    text_layers, layer_numbers = {}, {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
                text_layers[words[1][:-len("/PIN")]] = (int(words[2]), int(words[3]))
            elif len(words) == 4 and words[0] != "NAME" and words[2].isdigit():
                layer_numbers.setdefault(words[0], set()).add(int(words[2]))
    return text_layers, layer_numbers


def read_lanes(path):
    """Return the strap lanes' first centre, pitch and width in um"""
    with open(path) as file:
        lines = [line.split() for line in file if line.strip() and not line.lstrip().startswith("#")]
    if len(lines) != 1 or len(lines[0]) != 3:
        raise ValueError(f"{path} must hold one line of three numbers")
    first, pitch, width = (Decimal(value) for value in lines[0])
    if pitch <= 0 or width <= 0 or width >= pitch:
        raise ValueError(f"{path}: lanes of {width} um every {pitch} um can't be")
    return first, pitch, width


def read_records(path):
    """Return the number of GDS records, the longest and those over the limit"""
    with open(path, "rb") as file:
        data = file.read()
    position, count, longest, over = 0, 0, 0, []
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4:
            raise ValueError(f"record of {length} bytes at byte {position}")
        count += 1
        longest = max(longest, length)
        if length > RECORD_LIMIT:
            over.append(position)
        position += length
        if kind == 0x04:
            break
    else:
        raise ValueError(f"no end of library record in {len(data)} bytes")
    return count, longest, over


def main():
    parser = argparse.ArgumentParser(description="Hold a block's GDS to its LEF abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's stream layer map")
    parser.add_argument("--macro", help="macro name that the LEF must give")
    parser.add_argument("--strap-lanes", required=True, help="the chip's TopMetal2 strap lanes: first centre, pitch, width")
    arguments = parser.parse_args()
    start = time.time()
    items = ["lef", "layers", "records", "gds", "top", "bbox", "labels.signal", "labels.supply", "labels.names",
             "topmetal1", "topmetal2"]

    # Check that the inputs are there
    missing = [path for path in (arguments.gds, arguments.lef, arguments.layer_map, arguments.strap_lanes)
               if not os.path.isfile(path) or os.path.getsize(path) == 0]
    result("files", not missing, f"GDS {arguments.gds}, LEF {arguments.lef}, layer map {arguments.layer_map}, "
           f"strap lanes {arguments.strap_lanes}"
           + (f", missing or empty: {', '.join(missing)}" if missing else ""))
    if missing:
        not_run(items, "an input is missing")
        finish(arguments.gds)

    # Read the abstract
    progress(f"reading {arguments.lef}")
    lef = read_lef(arguments.lef)
    macros = lef["macros"]
    problems = [f"line {number} not read: {text}" for number, text in lef["unparsed"][:LISTED]]
    if len(lef["unparsed"]) > LISTED:
        problems.append(f"{len(lef['unparsed']) - LISTED} more lines not read")
    if len(macros) != 1:
        problems.append(f"{len(macros)} macros, not one")
    macro = macros[0] if macros else None
    if macro:
        if arguments.macro and macro["name"] != arguments.macro:
            problems.append(f"macro {macro['name']}, not {arguments.macro}")
        if not macro["size"]:
            problems.append("no SIZE")
        if not macro["pins"]:
            problems.append("no pins")
        # The GDS cell is taken to share the LEF's coordinates, which holds
        # only for a FOREIGN cell at 0 0 in orientation N.
        foreign = macro["foreign"]
        if foreign:
            try:
                at_zero = all(Decimal(value) == 0 for value in foreign[1:3]) and foreign[3:] in ([], ["N"])
            except InvalidOperation:
                at_zero = False
            if foreign[0] != macro["name"] or not at_zero:
                problems.append(f"FOREIGN {' '.join(foreign)} is not the macro itself at 0 0")
    if problems:
        result("lef", False, f"{arguments.lef}: {'; '.join(problems)}")
        not_run(items[1:], "the LEF can't be used")
        finish(arguments.gds)
    pins = macro["pins"]
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    origin = macro["origin"] or ("0", "0")
    result("lef", True, f"macro {macro['name']}, SIZE {macro['size'][0]} BY {macro['size'][1]}, "
           f"ORIGIN {' '.join(origin)}{'' if macro['origin'] else ' (none given)'}, "
           f"FOREIGN {' '.join(macro['foreign'] or ['none'])}, {len(pins)} pins ({len(pins) - len(supplies)} signal, "
           f"{len(supplies)} supply) with {sum(len(pin['shapes']) for pin in pins.values())} shapes, "
           f"{macro['obstructions']} obstructions, {lef['units'] or 'no'} database units per um, {lef['lines']} lines")

    # Find the text layer of every pin layer
    text_layers, layer_numbers = read_layer_map(arguments.layer_map)
    pin_layers = sorted({layer for pin in pins.values() for layer, _ in pin["shapes"]})
    unmapped = [layer for layer in pin_layers if layer not in text_layers]
    unmapped += [layer for layer in TOP_METALS if len(layer_numbers.get(layer, ())) != 1]
    result("layers", not unmapped and bool(pin_layers),
           ", ".join(f"{layer} text on {'/'.join(map(str, text_layers[layer]))}"
                     for layer in pin_layers if layer in text_layers)
           + (f", no text layer in the map for {', '.join(unmapped)}" if unmapped else ""))
    if unmapped:
        not_run(items[2:], "a pin layer has no text layer, or a top metal no single layer number")
        finish(arguments.gds)
    metal_of = {text_layers[layer]: layer for layer in text_layers}

    # Check every record's length
    # A record's length is a 16-bit count, which some readers take as signed,
    # so no record may be longer than 0x8000 bytes.
    reading = time.time()
    try:
        count, longest, over = read_records(arguments.gds)
        result("records", not over, f"{count} records, the longest {longest} bytes, "
               f"{len(over)} over {RECORD_LIMIT} bytes" + (f", the first at byte {over[0]}" if over else "")
               + f", read in {time.time() - reading:.1f} s")
    except ValueError as error:
        result("records", False, f"{arguments.gds} can't be read record by record ({error})")

    # Read the layout
    progress(f"reading {arguments.gds}")
    reading = time.time()
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        result("gds", False, f"{arguments.gds} can't be read ({error})")
        not_run(items[4:], "the GDS can't be read")
        finish(arguments.gds)
    units = round(1 / layout.dbu)
    result("gds", True, f"{layout.cells()} cells, {len(layout.layer_indexes())} layers, "
           f"database unit {layout.dbu} um, read in {time.time() - reading:.1f} s")

    # Express the LEF in database units
    # Every LEF value must fall on the GDS grid, so that the comparisons
    # below can be exact.
    def to_units(value):
        scaled = Decimal(value) * units
        if scaled != scaled.to_integral_value():
            raise ValueError(value)
        return int(scaled)

    try:
        width, height = (to_units(value) for value in macro["size"])
        origin_x, origin_y = (to_units(value) for value in origin)
        for pin in pins.values():
            pin["boxes"] = [(layer, db.Box(*(to_units(value) for value in values))) for layer, values in pin["shapes"]]
        obstructions = {layer: db.Region() for layer in TOP_METALS}
        for layer, values in macro["obstruction_shapes"]:
            if layer in obstructions:
                obstructions[layer].insert(db.Box(*(to_units(value) for value in values)))
        lane_first, lane_pitch, lane_width = (to_units(value) for value in read_lanes(arguments.strap_lanes))
    except (ValueError, InvalidOperation) as error:
        not_run(items[4:], f"LEF or lane value {error} is not a multiple of the database unit, or can't be read")
        finish(arguments.gds)

    # Check the top cell
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    result("top", names == [macro["name"]], f"top cells {', '.join(names) or 'none'}, LEF macro {macro['name']}")
    top = next((cell for cell in tops if cell.name == macro["name"]), None)
    if top is None:
        not_run(items[5:], f"no top cell {macro['name']}")
        finish(arguments.gds)

    # Check the extent against the LEF outline
    # ORIGIN shifts the macro's geometry onto the placement point, so the
    # outline lies from -ORIGIN to -ORIGIN + SIZE in the LEF's coordinates.
    outline = db.Box(-origin_x, -origin_y, -origin_x + width, -origin_y + height)
    extent = top.bbox()
    outside, reaching = [], []
    for index in layout.layer_indexes():
        box = top.bbox(index)
        if box.empty():
            continue
        if not box.inside(outline):
            outside.append(f"{layout.get_info(index)} to {box.to_dtype(layout.dbu)}")
        elif box.left == outline.left or box.bottom == outline.bottom or box.right == outline.right \
                or box.top == outline.top:
            reaching.append(str(layout.get_info(index)))
    progress(f"layers reaching the outline: {', '.join(reaching) or 'none'}")
    offsets = [extent.left - outline.left, extent.bottom - outline.bottom,
               extent.right - outline.right, extent.top - outline.top]
    result("bbox", extent == outline and not outside,
           f"extent {extent.to_dtype(layout.dbu)} um, LEF outline {outline.to_dtype(layout.dbu)} um, "
           f"edges off by {', '.join(map(str, offsets))} units (none allowed)"
           + (f", outside the outline: {listed(outside)}" if outside else ""))

    # Collect the top cell's labels
    # Texts inside the cells and SRAMs name their own pins, not the block's.
    progress("reading the top cell's labels")
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.append((text.string, (info.layer, info.datatype), db.Point(text.x, text.y)))

    # Match every label to a pin shape on its metal
    labelled = {}
    unknown, misplaced = [], []
    for name, layer, point in labels:
        metal = metal_of.get(layer)
        if name not in pins:
            unknown.append(f"{name} on {layer[0]}/{layer[1]}")
        elif metal is None:
            misplaced.append(f"{name} on {layer[0]}/{layer[1]}, no text layer")
        elif not any(box.contains(point) for pin_metal, box in pins[name]["boxes"] if pin_metal == metal):
            misplaced.append(f"{name} on {metal} at {point.to_dtype(layout.dbu)}, off the pin's {metal} shapes")
        else:
            labelled.setdefault(name, set()).add(metal)

    # Report each kind of pin
    for key, group in (("labels.signal", sorted(set(pins) - set(supplies))), ("labels.supply", supplies)):
        counts = {}
        for name in group:
            for metal in labelled.get(name, ()):
                counts[metal] = counts.get(metal, 0) + 1
        absent = [name for name in group if name not in labelled]
        result(key, bool(group) and not absent,
               f"{len(group) - len(absent)} of {len(group)} pins labelled on their metal"
               + (f" ({', '.join(f'{count} on {metal}' for metal, count in sorted(counts.items()))})" if counts else "")
               + (f", unlabelled: {listed(absent)}" if absent else ""))

    result("labels.names", bool(labels) and not unknown and not misplaced,
           f"{len(labels)} labels in cell {top.name}, {len(unknown)} for a name the LEF lacks, {len(misplaced)} off their pin"
           + (f": {listed(unknown + misplaced)}" if unknown or misplaced else ""))

    # Hold the top metals to the abstract
    # Both carry fill that the chip must not route over. Every TopMetal1
    # shape lies in the abstract's TopMetal1 obstruction or on a supply pin;
    # every TopMetal2 shape lies in the TopMetal2 obstruction, and no shape
    # or obstruction enters a strap lane, so the chip's straps find each
    # lane free.
    drawn = {}
    for layer in TOP_METALS:
        number = next(iter(layer_numbers[layer]))
        region = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                region.insert(top.begin_shapes_rec(index))
        drawn[layer] = region.merged()
    open_metal1 = db.Region(outline) - obstructions["TopMetal1"]
    pin_metal1 = db.Region([box for pin in pins.values() for layer, box in pin["boxes"] if layer == "TopMetal1"])
    stray = (drawn["TopMetal1"] & open_metal1) - pin_metal1
    result("topmetal1", obstructions["TopMetal1"].count() > 0 and stray.is_empty(),
           f"{drawn['TopMetal1'].count()} merged shapes, {obstructions['TopMetal1'].count()} obstructions, "
           f"{pin_metal1.count()} pin shapes; {stray.count()} pieces off both"
           + (f", the first at {stray.bbox().to_dtype(layout.dbu)}" if not stray.is_empty() else ""))

    lanes = db.Region()
    centre = lane_first
    while centre - lane_width // 2 < outline.top:
        lanes.insert(db.Box(outline.left, max(outline.bottom, centre - lane_width // 2),
                            outline.right, min(outline.top, centre + lane_width // 2)))
        centre += lane_pitch
    outside = drawn["TopMetal2"] - obstructions["TopMetal2"]
    in_lanes = drawn["TopMetal2"] & lanes
    blocked = obstructions["TopMetal2"] & lanes
    result("topmetal2", lanes.count() > 0 and obstructions["TopMetal2"].count() > 0 and outside.is_empty()
           and in_lanes.is_empty() and blocked.is_empty(),
           f"{drawn['TopMetal2'].count()} merged shapes, {obstructions['TopMetal2'].count()} obstructions, "
           f"{lanes.count()} strap lanes; {outside.count()} pieces outside the obstruction, "
           f"{in_lanes.count()} in a lane, {blocked.count()} obstructed pieces of a lane"
           + "".join(f", the first {what} at {region.bbox().to_dtype(layout.dbu)}"
                     for what, region in (("outside", outside), ("in a lane", in_lanes), ("obstructed", blocked))
                     if not region.is_empty()))

    progress(f"done in {time.time() - start:.1f} s")
    finish(arguments.gds)


if __name__ == "__main__":
    main()
