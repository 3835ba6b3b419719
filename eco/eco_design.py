#!/usr/bin/env python3
"""Writes the ECO's design description from design.json.

Usage: eco_design.py DESIGN_JSON SOURCE_DIR > OUTPUT_JSON

Every RTL and bench file, and the model, is taken from SOURCE_DIR, the copy
of rtl/ and tb/ with the ECO's patches applied (make eco-sources); every
other key stays as design.json has it. make design-eco writes
design_eco.json with it, and design_8800_eco.json from that with the
DDR5-8800 grade's periods.
"""
import json
import sys


def moved(path, source):
    if path.startswith(("rtl/", "tb/")):
        return f"{source}/{path}"
    return path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON SOURCE_DIR")
    design = json.load(open(sys.argv[1]))
    source = sys.argv[2].rstrip("/")
    design["files"] = [moved(path, source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, source) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], source)
    unmoved = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(source)]
    if unmoved:
        sys.exit(f"eco_design.py: files outside rtl/ and tb/: {unmoved}")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
