#!/usr/bin/env python3
"""Writes a speed grade's design description from design.json.

Usage: grade_design.py DESIGN_JSON PERIOD_NS [TARGET_NS] > OUTPUT_JSON

The grade changes only the period that the bench runs (period_ns) and the
period that the constraints time (target_ns, PERIOD_NS unless given) of
core_clk and of every lane clock; mgmt_clk, scan_clk and every other key
stay as design.json has them. make design-8800 writes design_8800.json with
it.
"""
import json
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: grade_design.py DESIGN_JSON PERIOD_NS [TARGET_NS]")
    design = json.load(open(sys.argv[1]))
    period = float(sys.argv[2])
    target = float(sys.argv[3]) if len(sys.argv) == 4 else period
    changed = 0
    for clock in design["clocks"]:
        if clock["port"] == "core_clk" or clock["port"].startswith("lane_clk["):
            clock["period_ns"] = period
            clock["target_ns"] = target
            changed += 1
    if changed != 21:
        sys.exit(f"grade_design.py: {changed} clocks changed, expected core_clk and 20 lane clocks")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
