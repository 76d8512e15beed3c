#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# design_file.py    Clock periods and constraints of a design file
# ---------------------------------------------------------------------------

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Set the period and target of named clocks, and the flow's constraints, in a design file.")
    parser.add_argument("design", help="design.json, rewritten in place")
    parser.add_argument("--sdc", action="append", help="the flow's constraints, in place of those listed")
    parser.add_argument("periods", nargs="+", metavar="PORT=PERIOD[:TARGET]",
                        help="the testbench's period and the timing target in ns; the target defaults to the period")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in args.periods:
        port, _, value = setting.partition("=")
        period, _, target = value.partition(":")
        if port not in clocks:
            sys.exit(f"FAIL periods: {args.design} has no clock {port}")
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(target or period)

    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
