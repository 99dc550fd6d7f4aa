#!/usr/bin/env python3
# Worst paths by class from a sign-off run
"""Print the worst setup and hold paths of a sign-off run, by path class.

Reads the endpoint slacks that the sign-off command's timing step writes for
each mode and corner (timing/MODE/CORNER/sta.tsv in its output folder) and
sorts every endpoint into one class of the stub router's data flow by the
names and clocks of its start and end points. A missing table or a line that
does not parse stops the script with an error.
"""

import argparse
import os
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def read_table(path):
    """Return (slacks, clocks): slack rows and the clock of each register."""
    if not os.path.exists(path):
        sys.exit("timing_classes: no table %s" % path)
    slacks = []
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) < 7:
                    sys.exit("timing_classes: %s:%d: short slack row" % (path, number))
                try:
                    value = float(fields[4])
                except ValueError:
                    sys.exit("timing_classes: %s:%d: slack is not a number" % (path, number))
                slacks.append((fields[1], fields[2], value, fields[5], fields[6]))
            elif fields[0] == "sink" and len(fields) >= 3:
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
    if not slacks:
        sys.exit("timing_classes: %s holds no slack row" % path)
    return slacks, clocks


def instance(point):
    return point.rsplit("/", 1)[0] if "/" in point else point


def domain(point, clocks):
    name = instance(point)
    if name in clocks:
        return clocks[name]
    if point.startswith(("link_", "frame_sync", "sector_")):
        return "core_clk"
    if point.startswith("axi_"):
        return "cfg_clk"
    return "other"


def classify(start, end, clocks):
    start_domain = domain(start, clocks)
    end_domain = domain(end, clocks)
    if start_domain == "core_clk" and end_domain == "cfg_clk":
        return "core_clk to cfg_clk"
    if start_domain == "cfg_clk" and end_domain == "core_clk":
        return "cfg_clk to core_clk"
    if start.startswith(("link_", "frame_sync")):
        return "link inputs"
    if start.startswith("axi_"):
        return "AXI inputs"
    if start.startswith("g_link[") and end.startswith("g_link["):
        return "link lookup"
    if "/" not in end:
        return "output ports"
    if ".u_macro/" in end:
        return "into the SRAMs"
    if ".u_macro/" in start:
        return "out of the SRAMs"
    if ".u_merge." in start and (".u_merge." in end or ".u_bank." in end):
        return "merge arbitration and bank write"
    if start.startswith("g_group[") and (end.startswith("g_group[") or ".u_merge." in end):
        return "group switch to merge transport"
    return "other"


CLASSES = ["link inputs", "AXI inputs", "link lookup", "group switch to merge transport", "merge arbitration and bank write",
           "into the SRAMs", "out of the SRAMs", "output ports", "cfg_clk to core_clk",
           "core_clk to cfg_clk", "other"]


def show(title, rows):
    print(title)
    print("  %-8s  %-34s  %-58s  %s" % ("slack", "class", "start", "end"))
    for value, kind, start, end in rows:
        print("  %+8.3f  %-34s  %-58s  %s" % (value, kind, start, end))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    tables = {}
    for mode in ("func", "shift"):
        for corner in (SLOW, FAST):
            tables[(mode, corner)] = read_table(os.path.join(arguments.run, "timing", mode, corner, "sta.tsv"))

    setup_rows = []
    slacks, clocks = tables[("func", SLOW)]
    for kind, check, value, end, start in slacks:
        if kind == "max":
            setup_rows.append((value, classify(start, end, clocks), start, end))
    hold_rows = []
    slacks, clocks = tables[("func", FAST)]
    for kind, check, value, end, start in slacks:
        if kind == "min":
            hold_rows.append((value, classify(start, end, clocks), start, end))
    setup_rows.sort()
    hold_rows.sort()

    show("Worst setup paths, func, slow corner", setup_rows[:arguments.count])
    print()
    show("Worst hold paths, func, fast corner", hold_rows[:arguments.count])
    print()

    worst = []
    for name in CLASSES:
        setup = next((row for row in setup_rows if row[1] == name), None)
        hold = next((row for row in hold_rows if row[1] == name), None)
        worst.append((name, setup, hold))
    for mode_name, corner, kind in (("shift", SLOW, "max"), ("shift", FAST, "min")):
        slacks, clocks = tables[(mode_name, corner)]
        rows = sorted((value, start, end) for k, check, value, end, start in slacks if k == kind)
        if not rows:
            sys.exit("timing_classes: shift mode at %s has no %s slack" % (corner, kind))
        worst.append(("shift mode (%s)" % ("setup, slow" if kind == "max" else "hold, fast"),
                      (rows[0][0], "", rows[0][1], rows[0][2]), None))
    print("Worst path of each class")
    print("  %-34s  %-16s  %-16s  %s" % ("class", "setup slow", "hold fast", "worst setup start -> end"))
    for name, setup, hold in worst:
        setup_text = "%+.3f" % setup[0] if setup else "none"
        hold_text = "%+.3f" % hold[0] if hold else ("" if name.startswith("shift") else "none")
        path = "%s -> %s" % (setup[2], setup[3]) if setup else ""
        print("  %-34s  %-16s  %-16s  %s" % (name, setup_text, hold_text, path))
    print()
    print("Worst hold path of each class")
    for name, setup, hold in worst:
        if hold:
            print("  %-34s  %+.3f  %s -> %s" % (name, hold[0], hold[2], hold[3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
