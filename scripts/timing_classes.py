#!/usr/bin/env python3
# Worst paths by class from a sign-off run
"""Print the worst setup and hold paths of a sign-off run, by path class.

Reads the endpoint slacks that the sign-off command's timing step writes for
each mode and corner (timing/MODE/CORNER/sta.tsv in its output folder) and
sorts every endpoint into one class of the stub router's data flow by the
names and clocks of its start and end points. With --table it reads one
setup table of the same form instead, such as scripts/slack_table.tcl writes
for a placed layout. With --grade it counts the setup endpoints that a
shorter period would take below zero. A missing table or a line that does
not parse stops the script with an error.
"""

import argparse
import os
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def read_table(path):
    """Return (slacks, clocks, periods).

    slacks holds (kind, check, slack, end, start, capturing clock or None),
    clocks the clock of each register and periods the period of each clock.
    """
    if not os.path.exists(path):
        sys.exit("timing_classes: no table %s" % path)
    slacks = []
    clocks = {}
    periods = {}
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
                capture = fields[7] if len(fields) > 7 and fields[7] else None
                slacks.append((fields[1], fields[2], value, fields[5], fields[6], capture))
            elif fields[0] == "sink" and len(fields) >= 3:
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "clock" and len(fields) >= 3:
                try:
                    periods[fields[1]] = float(fields[2])
                except ValueError:
                    sys.exit("timing_classes: %s:%d: period is not a number" % (path, number))
    if not slacks:
        sys.exit("timing_classes: %s holds no slack row" % path)
    return slacks, clocks, periods


def instance(point):
    return point.rsplit("/", 1)[0] if "/" in point else point


# Units on cfg_clk, for the cells that the tables give no clock: the clock
# gates, whose enable pins end paths of their own
CFG_UNITS = ("u_axi.", "u_registers.", "u_cfg_")


def domain(point, clocks):
    name = instance(point)
    if name in clocks:
        return clocks[name]
    if "/" in point:
        if name.startswith(CFG_UNITS) or ".u_table." in name:
            return "cfg_clk"
        return "core_clk"
    if point.startswith(("axi_", "cfg_rst_n")):
        return "cfg_clk"
    return "core_clk"


def classify(check, start, end, clocks):
    start_domain = domain(start, clocks)
    end_domain = domain(end, clocks)
    if check in ("recovery", "removal"):
        return "reset recovery, removal"
    if start in ("core_rst_n", "cfg_rst_n"):
        return "reset pins"
    if end.endswith("/SCD") or start.startswith("scan_"):
        return "scan data in func"
    if start_domain == "cfg_clk" and end_domain == "core_clk":
        if start.startswith("u_registers.threshold"):
            return "threshold to merge"
        if start.startswith("u_registers.cap[") and ".u_merge." in end:
            return "cap to merge"
        return "cfg_clk to core_clk"
    if start_domain == "core_clk" and end_domain == "cfg_clk":
        return "core_clk to cfg_clk"
    if start.startswith(("link_", "frame_sync")):
        return "link inputs"
    if start.startswith("axi_"):
        return "AXI inputs"
    if "/" not in end:
        return "output ports"
    if start_domain == "cfg_clk" and end_domain == "cfg_clk":
        return "cfg_clk to cfg_clk"
    if re.search(r"\.count\[\d+\]", end):
        return "event counters"
    if start.startswith("g_link[") and end.startswith("g_link[") and ".route_" in end:
        return "link lookup"
    if ".u_macro/" in end:
        return "into the SRAMs"
    if ".u_macro/" in start:
        return "out of the SRAMs"
    if ".u_merge." in start and ".u_bank." in end:
        return "merge to bank write"
    if ".u_merge." in start and re.search(r"\.u_merge\.(full|written)\[", end):
        return "merge loop to full, written"
    if ".u_merge." in start and re.search(r"\.u_merge\.(full|cutoff)_drop_step\[", end):
        return "merge to drop counts"
    if ".u_merge." in start and ".u_merge." in end:
        return "merge, other"
    if start.startswith("g_group[") and (end.startswith("g_group[") or ".u_merge." in end):
        return "group switch to merge transport"
    if start.startswith("u_scheduler.") and ".u_bank." in end and end.endswith("/GATE"):
        return "scheduler to bank clock gates"
    return "other"


CLASSES = ["link inputs", "AXI inputs", "link lookup", "group switch to merge transport", "merge loop to full, written",
           "merge to bank write", "merge to drop counts", "merge, other", "threshold to merge", "cap to merge",
           "scheduler to bank clock gates", "into the SRAMs", "out of the SRAMs", "output ports", "cfg_clk to core_clk",
           "core_clk to cfg_clk", "cfg_clk to cfg_clk", "event counters", "reset pins", "reset recovery, removal",
           "scan data in func", "other"]


def show(title, rows):
    print(title)
    print("  %-8s  %-34s  %-58s  %s" % ("slack", "class", "start", "end"))
    for value, kind, start, end in rows:
        print("  %+8.3f  %-34s  %-58s  %s" % (value, kind, start, end))


def setup_rows(table):
    """Return the setup rows of a table: (slack, class, start, end, capturing clock).

    Where the table gives the capturing clock, the clock that the names give
    must agree with it, because the sign-off tables have only the names.
    """
    slacks, clocks, periods = table
    rows = []
    disagree = []
    for kind, check, value, end, start, capture in slacks:
        if kind == "max":
            named = domain(end, clocks)
            if capture and capture != named:
                disagree.append(end)
            rows.append((value, classify(check, start, end, clocks), start, end, capture or named))
    if disagree:
        sys.exit("timing_classes: %d endpoints are captured by another clock than their names give, such as %s"
                 % (len(disagree), disagree[0]))
    rows.sort()
    return rows


def near_critical(rows, periods, grade, list_path):
    """Count by class the endpoints that the grade's periods take below zero.

    Each slack moves by the difference of the capturing clock's periods; the
    grade's cfg_clk is twice its core_clk. Without a grade the margin is zero,
    so the failing endpoints are counted.
    """
    margins = {"core_clk": 0.0, "cfg_clk": 0.0}
    if grade is not None:
        for clock, period in (("core_clk", grade), ("cfg_clk", 2 * grade)):
            if clock not in periods:
                sys.exit("timing_classes: the table gives no period of %s" % clock)
            margins[clock] = periods[clock] - period
    near = [row for row in rows if row[0] < margins.get(row[4], margins["core_clk"])]
    counts = {}
    for value, kind, start, end, capture in near:
        counts.setdefault(kind, []).append(value)
    if list_path:
        with open(list_path, "w") as handle:
            handle.write("class\tslack_ns\tcapture\tstart\tend\n")
            for value, kind, start, end, capture in sorted(near, key=lambda row: (CLASSES.index(row[1]), row[0])):
                handle.write("%s\t%+.3f\t%s\t%s\t%s\n" % (kind, value, capture, start, end))
    return margins, counts, len(near)


def show_classes(rows, counts, margins, grade):
    if grade is None:
        print("Worst setup path of each class, and its endpoints below zero")
    else:
        print("Worst setup path of each class, and its endpoints within %.3f ns (core_clk) or %.3f ns (cfg_clk) of zero"
              % (margins["core_clk"], margins["cfg_clk"]))
    print("  %-34s  %-9s  %-9s  %-7s  %s" % ("class", "setup", "at grade", "near", "worst setup start -> end"))
    for name in CLASSES:
        setup = next((row for row in rows if row[1] == name), None)
        if setup is None:
            print("  %-34s  %-9s" % (name, "none"))
            continue
        moved = setup[0] - margins.get(setup[4], margins["core_clk"])
        print("  %-34s  %+9.3f  %+9.3f  %-7d  %s -> %s" % (name, setup[0], moved, len(counts.get(name, [])),
                                                          setup[2], setup[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", nargs="?", help="output folder of a sign-off run")
    parser.add_argument("--table", help="one setup table in place of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--grade", type=float, help="core_clk period in ns of a faster grade; cfg_clk is twice it")
    parser.add_argument("--near-list", help="file to list the near-critical endpoints in")
    arguments = parser.parse_args()
    if (arguments.run is None) == (arguments.table is None):
        parser.error("give either a sign-off run or --table")

    # Placed layout: one setup table
    if arguments.table:
        table = read_table(arguments.table)
        rows = setup_rows(table)
        show("Worst setup paths, func, slow corner", [row[:4] for row in rows[:arguments.count]])
        print()
        margins, counts, total = near_critical(rows, table[2], arguments.grade, arguments.near_list)
        show_classes(rows, counts, margins, arguments.grade)
        print()
        print("timing_classes: %d setup endpoints, %d of them counted as near" % (len(rows), total))
        return 0

    tables = {}
    for mode in ("func", "shift"):
        for corner in (SLOW, FAST):
            tables[(mode, corner)] = read_table(os.path.join(arguments.run, "timing", mode, corner, "sta.tsv"))

    slow_rows = setup_rows(tables[("func", SLOW)])
    hold_rows = []
    slacks, clocks, periods = tables[("func", FAST)]
    for kind, check, value, end, start, capture in slacks:
        if kind == "min":
            hold_rows.append((value, classify(check, start, end, clocks), start, end))
    hold_rows.sort()

    show("Worst setup paths, func, slow corner", [row[:4] for row in slow_rows[:arguments.count]])
    print()
    show("Worst hold paths, func, fast corner", hold_rows[:arguments.count])
    print()

    worst = []
    for name in CLASSES:
        setup = next((row for row in slow_rows if row[1] == name), None)
        hold = next((row for row in hold_rows if row[1] == name), None)
        worst.append((name, setup, hold))
    for mode_name, corner, kind in (("shift", SLOW, "max"), ("shift", FAST, "min")):
        slacks, clocks, periods = tables[(mode_name, corner)]
        rows = sorted((row[2], row[4], row[3]) for row in slacks if row[0] == kind)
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

    if arguments.grade is not None:
        print()
        margins, counts, total = near_critical(slow_rows, tables[("func", SLOW)][2], arguments.grade,
                                               arguments.near_list)
        show_classes(slow_rows, counts, margins, arguments.grade)
        print()
        print("timing_classes: %d setup endpoints, %d of them near" % (len(slow_rows), total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
