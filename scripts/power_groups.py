#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import tomllib

# GROUPS
# The first rule that matches an instance gives its group and part.
CLOCK = "clock network"
RULES = [
    ("SRAMs", "", lambda name, master: master.startswith("fakeram")),
    ("hold cells", "", lambda name, master: re.fullmatch(r"hold\d+", name)),
    (CLOCK, "tree buffers", lambda name, master: name.startswith("clkbuf_")),
    (CLOCK, "clock gates", lambda name, master: master.startswith("ICG")),
    (CLOCK, "clock multiplexers", lambda name, master: name.endswith("clock_mux.u_select")),
    (CLOCK, "root delay chains", lambda name, master: name.startswith("clock_delay_")),
    # The scan_clk tree: its trunk (scan_clock_trunk_*) and the taps padded at placement
    # (scan_clock_delay_*) and again on the global routes (scan_clock_route_delay_*).
    (CLOCK, "scan_clk tree", lambda name, master: re.match(r"scan_clock_(trunk_|route_delay_|delay_)", name)),
    (CLOCK, "SRAM clock buffers", lambda name, master: name.startswith("sram_clock_buffer_")),
    ("registers", "", lambda name, master: re.match(r"(DFF|SDF|DHL|DLL)", master)),
    ("combinational logic", "", lambda name, master: True),
]
GROUPS = ["clock network", "registers", "combinational logic", "hold cells", "SRAMs"]
PARTS = [part for group, part, _ in RULES if group == CLOCK]
COLUMNS = ["internal", "switching", "leakage", "added", "total"]


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    return open(path).read()


def read_config(path):
    """The sign-off settings, with the files that they include."""
    settings = tomllib.loads(read_text(path))
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    includes = settings.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(os.path.join(root, include)).items():
            if isinstance(value, dict) and isinstance(settings.get(key), dict):
                settings[key] = value | settings[key]
            else:
                settings.setdefault(key, value)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="the sign-off run's power folder")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--config", required=True, help="the sign-off settings the run used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # SIGN-OFF SETUP
    # The run's power script names its libraries and parasitics, its report
    # the mode, corner and workload, and the settings the power added to each
    # SRAM on top of its Liberty figures (power.macro_mw).
    script = read_text(os.path.join(args.power, "power.tcl"))
    report = json.loads(read_text(args.report))
    try:
        total_item = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
        signed = report["figures"]["power_mw"]
    except (KeyError, StopIteration):
        fail(f"no power check with a total in {args.report}")
    setup = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total_item)
    spef = re.search(r'set ::so::spef "([^"]*)"', script)
    activity = re.search(r'set ::so::annotate "([^"]*)"', script)
    if not setup or not spef or not activity:
        fail(f"unparsed power setup in {args.report} or {args.power}/power.tcl")
    added_per_master = read_config(args.config).get("power", {}).get("macro_mw", {})

    # INSTANCES
    table = os.path.join(args.power, "instances.tsv")
    lines = read_text(table).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected heading in {table}")
    sums = collections.defaultdict(lambda: dict.fromkeys(COLUMNS + ["instances"], 0.0))
    masters = collections.Counter()
    physical = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, master = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:6])
        except (IndexError, ValueError):
            fail(f"unparsed line {number} of {table}: {line}")
        if len(fields) != 6 or any(value != value for value in (internal, switching, leakage, total)):
            fail(f"unparsed line {number} of {table}: {line}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"line {number} of {table}: the parts do not add up to the total")
        master = re.sub(r"_ASAP7_75t_\w+$", "", master)
        added = added_per_master.get(master, 0.0) / 1e3
        masters[master] += master in added_per_master
        physical += bool(re.match(r"(DECAP|FILLER|TAPCELL)", master))
        group, part = next((group, part) for group, part, rule in RULES if rule(name, master))
        for key in ((group, ""), (group, part)) if part else ((group, ""),):
            row = sums[key]
            row["instances"] += 1
            for column, watts in zip(COLUMNS, (internal, switching, leakage, added, total + added)):
                row[column] += watts
    for master in added_per_master:
        if not masters[master]:
            fail(f"power.macro_mw names {master}, which has no instance in {table}")

    total = {column: sum(sums[(group, "")][column] for group in GROUPS) for column in COLUMNS + ["instances"]}
    difference = round(total["total"] * 1e3 - signed, 4) + 0.0
    if abs(difference) > 0.01:
        fail(f"the groups add up to {total['total'] * 1e3:.3f} mW, the run signed off {signed:.3f} mW")

    # TABLE
    os.makedirs(args.out, exist_ok=True)
    rows = [(group, "", sums[(group, "")]) for group in GROUPS[:1]] \
        + [(CLOCK, part, sums[(CLOCK, part)]) for part in PARTS] \
        + [(group, "", sums[(group, "")]) for group in GROUPS[1:]] + [("total", "", total)]
    with open(os.path.join(args.out, "power_groups.tsv"), "w") as out:
        out.write("group\tpart\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\tadded_mw\ttotal_mw\tshare_pct\n")
        for group, part, row in rows:
            out.write("\t".join([group, part or "all", str(int(row["instances"]))]
                                + [f"{row[column] * 1e3:.4f}" for column in COLUMNS]
                                + [f"{100 * row['total'] / total['total']:.1f}"]) + "\n")

    # SUMMARY
    corner_run, mode, corner = setup.groups()
    added_text = ", ".join(f"{mw:g} mW on each {master} ({masters[master]})" for master, mw in sorted(added_per_master.items()))
    text = [f"Power of {args.power}",
            f"mode {mode}, corner {corner}, workload {corner_run}, parasitics {spef[1]}, activity {activity[1]}",
            f"From the run's instances.tsv, with power.macro_mw of {args.config} added as the run adds it: {added_text or 'none'}.",
            ""]
    text.append(f"{'group':40} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'added':>9} {'total mW':>9} {'share':>6}")
    for group, part, row in rows:
        label = f"  {part}" if part else group
        text.append(f"{label:40} {int(row['instances']):9d} " + " ".join(f"{row[column] * 1e3:9.3f}" for column in COLUMNS)
                    + f" {100 * row['total'] / total['total']:5.1f}%")
    text += ["", f"The combinational logic's instances include {physical} fill, decap and tap cells, which draw no power."]
    text += [f"The run signed off {signed:.3f} mW; the groups add up to {total['total'] * 1e3:.3f} mW, a difference of {difference:+.4f} mW."]
    figures = report["figures"]
    text.append("The run's own split (clock: outputs that carry a clock in its mode; sequential: the timer's registers): "
                + ", ".join(f"{part} {figures[part + '_power_mw']:.2f}" for part in ("clock", "sequential", "combinational", "macro")
                            if part + "_power_mw" in figures) + " mW.")
    with open(os.path.join(args.out, "power_groups.txt"), "w") as out:
        out.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
