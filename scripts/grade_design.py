#!/usr/bin/env python3
# Design description of a speed grade
"""Copy a design description with the clock periods of a speed grade.

Each clock of the description must get a period, so that the testbench and
sign-off never run one grade's clock at another grade's period.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="design description to copy")
    parser.add_argument("output", help="design description to write")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="period of one clock port in ns, once for every clock")
    arguments = parser.parse_args()

    periods = {}
    for setting in arguments.period:
        port, _, value = setting.partition("=")
        try:
            periods[port] = float(value)
        except ValueError:
            sys.exit("grade_design: %s is not PORT=NS" % setting)
        if periods[port] <= 0:
            sys.exit("grade_design: the period of %s must be positive" % port)

    with open(arguments.source) as handle:
        design = json.load(handle)
    ports = [clock["port"] for clock in design["clocks"]]
    missing = [port for port in ports if port not in periods]
    unknown = [port for port in periods if port not in ports]
    if missing or unknown:
        sys.exit("grade_design: clocks without a period: %s; periods of no clock: %s"
                 % (", ".join(missing) or "none", ", ".join(unknown) or "none"))

    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
        print("grade_design: %s at %g ns" % (clock["port"], clock["period_ns"]))

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("grade_design: wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
