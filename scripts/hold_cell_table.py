#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SCENES = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CASE = {"func": "0", "shift": "1"}
CLASSES = [
    "port registers behind inputs",
    "scan inputs",
    "same-domain register pairs",
    "crossings timed in shift",
    "SRAM input pins",
    "output ports",
]
TIE_PS = 0.5
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_cell_table.tcl")


def scene_name(scene):
    return f"{scene[0]} {scene[1]}"


def fail(message):
    print(f"hold_cell_table: {message}", file=sys.stderr)
    sys.exit(1)


# SESSIONS
def run_session(args, scene):
    mode, corner = scene
    stem = os.path.join(args.out, f"hold_cells.{mode}_{corner}")
    env = dict(os.environ, CHECK_DEF=args.layout, CHECK_CORNER=corner, CHECK_FIGURES=stem + ".figures",
               CHECK_OUT=args.out, TABLE_SDC=os.path.join(args.constraints, f"{mode}.sdc"),
               TABLE_SPEF=os.path.join(args.parasitics, f"{corner}.spef"))
    if os.path.exists(stem + ".figures"):
        os.remove(stem + ".figures")
    started = time.time()
    with open(stem + ".log", "w") as log:
        status = subprocess.call(shlex.split(args.timer) + [SCRIPT], env=env, stdout=log, stderr=subprocess.STDOUT)
    return status, stem, time.time() - started


def read_figures(path, scene):
    if not os.path.exists(path):
        fail(f"{scene_name(scene)}: the session wrote no figures, see {path[:-8]}.log")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{scene_name(scene)}: the figures in {path} are incomplete")
    figures = {"cell": {}, "end": {}, "domain": {}, "case": {}, "resized": {}}
    for line in lines[:-1]:
        fields = line.split("\t")
        key = fields[0]
        if key == "cell" and len(fields) == 4:
            figures["cell"][fields[1]] = (fields[2], fields[3].split())
        elif key == "end" and len(fields) == 9:
            end, kind, master, slack, start, start_kind, launch, capture = fields[1:]
            figures["end"][end] = dict(kind=kind, master=master, slack=None if slack == "-" else float(slack),
                                       start=start, start_kind=start_kind, launch=launch, capture=capture)
        elif key == "domain" and len(fields) == 3:
            figures["domain"][fields[1]] = fields[2]
        elif key == "resized" and len(fields) == 3:
            figures["resized"][fields[1]] = fields[2]
        elif key == "case" and len(fields) == 3:
            figures["case"][fields[1]] = fields[2]
        elif key == "worst" and len(fields) == 2:
            figures["worst"] = float(fields[1])
        elif key == "parasitics" and len(fields) == 3:
            if fields[1] != "1":
                fail(f"{scene_name(scene)}: parasitics incomplete: {fields[2]}")
            figures["parasitics"] = fields[2]
        else:
            fail(f"{scene_name(scene)}: unparsed line in {path}: {line}")
    for needed in ("worst", "parasitics"):
        if needed not in figures:
            fail(f"{scene_name(scene)}: no {needed} line in {path}")
    if not figures["cell"]:
        fail(f"{scene_name(scene)}: no hold cells in the layout")
    return figures


# CLASSES
def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def end_class(end, worst, domains):
    if worst["kind"] == "port":
        return "output ports"
    if worst["master"].startswith("fakeram"):
        return "SRAM input pins"
    pin = end.rsplit("/", 1)[1]
    if pin == "SI":
        return "scan inputs"
    if pin != "D":
        return f"register {pin} pins"
    if worst["slack"] is None:
        return "register D pins without a hold path"
    if worst["start_kind"] == "port":
        return "port registers behind inputs"
    start_domain = domains.get(instance_of(worst["start"]), "-")
    end_domain = domains.get(instance_of(end), "-")
    if start_domain == end_domain and start_domain != "-":
        return "same-domain register pairs"
    return "crossings timed in shift"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run that wrote the parasitics")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    inputs = [args.layout, args.report] + [os.path.join(args.parasitics, f"{corner}.spef") for corner in ("SS", "FF")] \
        + [os.path.join(args.constraints, f"{mode}.sdc") for mode in ("func", "shift")]
    for path in inputs:
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"cannot read {path}")
    os.makedirs(args.out, exist_ok=True)
    signed = json.load(open(args.report)).get("figures", {})

    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = list(pool.map(lambda scene: run_session(args, scene), SCENES))
    seconds = {}
    for scene, (status, stem, elapsed) in zip(SCENES, sessions):
        if status != 0:
            fail(f"{scene_name(scene)}: the session failed (exit {status}), see {stem}.log")
        seconds[scene] = elapsed
    figures = {scene: read_figures(stem + ".figures", scene) for scene, (_, stem, _) in zip(SCENES, sessions)}

    # Each mode's own case analysis must hold in its sessions.
    for scene in SCENES:
        for port in ("scan_en", "scan_mode"):
            value = figures[scene]["case"].get(port)
            if value != CASE[scene[0]]:
                fail(f"{scene_name(scene)}: {port} is {value}, the mode's constraints set {CASE[scene[0]]}")
    cells = figures[SCENES[0]]["cell"]
    for scene in SCENES[1:]:
        if figures[scene]["cell"] != cells:
            fail(f"{scene_name(scene)}: the hold cells or their ends differ from {scene_name(SCENES[0])}'s")
    domains = figures[SCENES[0]]["domain"]
    if figures[SCENES[1]]["domain"] != domains:
        fail("the functional sessions give the registers different clocks")

    # ENDS
    ends = {}
    for name in {end for _, found in cells.values() for end in found}:
        timed = {}
        for scene in SCENES:
            if name not in figures[scene]["end"]:
                fail(f"{scene_name(scene)}: no figures for the end {name}")
            timed[scene] = figures[scene]["end"][name]
        paths = [scene for scene in SCENES if timed[scene]["slack"] is not None]
        paths.sort(key=lambda scene: timed[scene]["slack"])
        least = paths[0] if paths else None
        worst = timed[least] if least else timed[SCENES[0]]
        tie = paths[1] if len(paths) > 1 and timed[paths[1]]["slack"] - worst["slack"] < TIE_PS else None
        ends[name] = dict(scene=scene_name(least) if least else "none", slack=worst["slack"], path=worst,
                          cls=end_class(name, worst, domains), timed=timed, cells=[],
                          tie=scene_name(tie) if tie else None)

    # HOLD CELLS
    # A cell shared by several ends counts once, for the end with the least
    # hold slack over the four sessions: the end whose repair it was built for.
    unattributed = []
    masters = collections.Counter()
    shared = 0
    for cell, (master, found) in sorted(cells.items()):
        masters[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
        if not found:
            unattributed.append(cell)
            continue
        shared += len(found) > 1
        chosen = min(sorted(found), key=lambda end: (ends[end]["slack"] is None, ends[end]["slack"] or 0.0))
        ends[chosen]["cells"].append(cell)

    columns = [scene_name(scene) for scene in SCENES] + ["none"]
    classes = CLASSES + sorted({end["cls"] for end in ends.values()} - set(CLASSES))
    table = {cls: collections.Counter() for cls in classes}
    end_counts = {cls: collections.Counter() for cls in classes}
    for end in ends.values():
        table[end["cls"]][end["scene"]] += len(end["cells"])
        end_counts[end["cls"]][end["scene"]] += 1
    if unattributed:
        table["cells without an end"] = collections.Counter(none=len(unattributed))
        end_counts["cells without an end"] = collections.Counter()
    total_cells = sum(sum(row.values()) for row in table.values())
    if total_cells != len(cells):
        fail(f"the table counts {total_cells} cells of {len(cells)}")

    # TABLES
    with open(os.path.join(args.out, "hold_cells.tsv"), "w") as out:
        out.write("\t".join(["class"] + columns + ["total", "ends"]) + "\n")
        for cls, row in table.items():
            out.write("\t".join([cls] + [str(row[column]) for column in columns]
                                + [str(sum(row.values())), str(sum(end_counts[cls].values()))]) + "\n")
        totals = [sum(row[column] for row in table.values()) for column in columns]
        out.write("\t".join(["total"] + [str(count) for count in totals]
                            + [str(sum(totals)), str(len(ends))]) + "\n")
    with open(os.path.join(args.out, "hold_cell_masters.tsv"), "w") as out:
        out.write("master\tcells\n")
        for master, count in sorted(masters.items()):
            out.write(f"{master}\t{count}\n")
        out.write(f"total\t{sum(masters.values())}\n")
    with open(os.path.join(args.out, "hold_cell_ends.tsv"), "w") as out:
        out.write("\t".join(["end", "class", "scene", "cells"] + [f"slack {scene_name(scene)}" for scene in SCENES]
                            + ["startpoint", "launch", "capture"]) + "\n")
        for name, end in sorted(ends.items()):
            slacks = ["-" if end["timed"][scene]["slack"] is None else f"{end['timed'][scene]['slack']:.1f}" for scene in SCENES]
            out.write("\t".join([name, end["cls"], end["scene"], str(len(end["cells"]))] + slacks
                                + [end["path"]["start"], end["path"]["launch"], end["path"]["capture"]]) + "\n")

    # SUMMARY
    lines = [f"Hold cells of {args.layout}",
             f"parasitics {args.parasitics} (SS.spef for SS, FF.spef for FF), constraints {args.constraints}", ""]
    for scene in SCENES:
        case = figures[scene]["case"]
        reference = signed.get(f"hold_slack_{scene[0]}_{scene[1]}_ns")
        reference = "not in its report" if reference is None else f"{1e3 * reference:+.1f} ps"
        lines.append(f"{scene_name(scene)}: {scene[0]}.sdc with scan_en = {case['scan_en']} and scan_mode = {case['scan_mode']}"
                     f" by case analysis, clocks propagated; worst hold slack {figures[scene]['worst']:+.1f} ps"
                     f" (sign-off {reference}); session {seconds[scene]:.0f} s")
    lines += ["", f"{len(cells)} hold cells (instances hold<N>) feed {len(ends)} ends."
              f" {shared} cells feed more than one end; each counts once, for its end with the least hold slack.", ""]
    width = max(len(cls) for cls in table)
    lines.append(f"{'class':{width}}  " + "  ".join(f"{column:>8}" for column in columns + ["total"]))
    for cls, row in table.items():
        lines.append(f"{cls:{width}}  " + "  ".join(f"{row[column]:8d}" for column in columns)
                     + f"  {sum(row.values()):8d}")
    lines.append(f"{'total':{width}}  " + "  ".join(f"{count:8d}" for count in totals) + f"  {sum(totals):8d}")
    ties = collections.Counter()
    for end in ends.values():
        if end["tie"] and end["cells"]:
            ties[(end["cls"], " and ".join(sorted([end["scene"], end["tie"]])))] += len(end["cells"])
    if ties:
        lines += ["", f"Cells whose end has a second scene within {TIE_PS} ps of the least, in effect a tie:"]
        lines += [f"  {cls}: {count} ({scenes})" for (cls, scenes), count in sorted(ties.items(), key=lambda item: -item[1])]
    lines += ["", "By master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))]
    resized = figures[SCENES[0]]["resized"]
    if resized:
        kinds = collections.Counter((re.sub(r"\d+", "N", name), re.sub(r"_ASAP7_75t_\w+$", "", master))
                                    for name, master in resized.items())
        lines.append(f"Not counted: {len(resized)} hold delay cells that repair resized in place rather than inserted ("
                     + ", ".join(f"{count} {name} {master}" for (name, master), count in sorted(kinds.items())) + ").")
    lines += ["", "Worst ends of each class (least hold slack over the four sessions):"]
    for cls in classes:
        members = sorted((end for end in ends.items() if end[1]["cls"] == cls and end[1]["slack"] is not None),
                         key=lambda end: end[1]["slack"])
        if not members:
            continue
        lines.append(f"  {cls}:")
        for name, end in members[:3]:
            path = end["path"]
            lines.append(f"    {end['slack']:+.1f} ps {end['scene']}: {path['start']} ({path['launch']}) to {name}"
                         f" ({path['capture']}), {len(end['cells'])} cells")
    lines += ["", f"Run time {time.time() - started:.0f} s with {args.jobs} sessions at a time."]
    with open(os.path.join(args.out, "hold_cells.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
