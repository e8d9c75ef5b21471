#!/usr/bin/env python3
"""Holds B0's timing ECO to its budget: cells of A0 resized, swapped or moved, cells added, and the SLVT share."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("summary", nargs="?", help="the ECO stage's summary, reports/eco.txt")
parser.add_argument("--start", help="A0's final DEF, to count from the layouts in place of the summary")
parser.add_argument("--final", help="B0's final DEF, with --start")
parser.add_argument("--changed-pct", type=float, default=4.0, help="most cells of A0 changed, in percent")
parser.add_argument("--added", type=int, default=1500, help="most cells added")
parser.add_argument("--slvt-pct", type=float, default=28.0, help="SLVT share that B0 must stay under, in percent")
args = parser.parse_args()
if bool(args.start) != bool(args.final) or bool(args.summary) == bool(args.start):
    parser.error("give either the summary or both --start and --final")

# A cell is a standard cell of the kit that is neither tap, fill nor decap
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def is_cell(master):
    return bool(CELL.search(master)) and not master.startswith(("TAPCELL", "FILLER", "DECAP"))


def read_summary(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or "WNS" in words:
            continue
        if len(words) != 2:
            sys.exit(f"FAIL  unread line in {path}: {line.strip()}")
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            if words[1] != "n/a":
                sys.exit(f"FAIL  unread figure in {path}: {line.strip()}")
    needed = ("a0_cells", "cells", "cells_changed", "cells_removed", "cells_added", "slvt_cells")
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"FAIL  {path} has no {', '.join(missing)}")
    return {name: int(figures[name]) for name in needed}


# Components of a DEF: name -> (master, place and orientation)
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)


def read_components(path):
    text = open(path).read()
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        sys.exit(f"FAIL  {path} has no COMPONENTS section")
    components = {}
    for name, master, rest in COMPONENT.findall(found.group(2)):
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = (master, place.groups()[1:] if place else None)
    if len(components) != int(found.group(1)):
        sys.exit(f"FAIL  {path} declares {found.group(1)} components, {len(components)} read")
    return components


def count_layouts(start_path, final_path):
    start = {name: value for name, value in read_components(start_path).items() if not value[0].startswith("FILLER")}
    final = {name: value for name, value in read_components(final_path).items() if not value[0].startswith("FILLER")}
    changed = sum(1 for name, value in final.items() if name in start and start[name] != value)
    cells = [value[0] for value in final.values() if is_cell(value[0])]
    return {
        "a0_cells": sum(1 for value in start.values() if is_cell(value[0])),
        "cells": len(cells),
        "cells_changed": changed,
        "cells_removed": sum(1 for name in start if name not in final),
        "cells_added": sum(1 for name in final if name not in start),
        "slvt_cells": sum(1 for master in cells if master.endswith("_SL")),
    }


figures = read_summary(args.summary) if args.summary else count_layouts(args.start, args.final)
if figures["a0_cells"] <= 0 or figures["cells"] <= 0:
    sys.exit("FAIL  no cells counted")

# A removed cell counts as changed
changed = figures["cells_changed"] + figures["cells_removed"]
changed_pct = 100.0 * changed / figures["a0_cells"]
slvt_pct = 100.0 * figures["slvt_cells"] / figures["cells"]
items = [
    ("changed", changed_pct <= args.changed_pct,
     f"{changed} of A0's {figures['a0_cells']} cells resized, swapped, moved or removed, {changed_pct:.2f}% "
     f"(at most {args.changed_pct}%)"),
    ("added", figures["cells_added"] <= args.added, f"{figures['cells_added']} cells added (at most {args.added})"),
    ("slvt", slvt_pct < args.slvt_pct,
     f"{figures['slvt_cells']} SLVT of {figures['cells']} cells, {slvt_pct:.2f}% (under {args.slvt_pct}%)"),
]
failed = 0
for key, good, text in items:
    print(f"{'PASS' if good else 'FAIL'}  eco_{key}: {text}")
    failed += not good
sys.exit(1 if failed else 0)
