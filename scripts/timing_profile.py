#!/usr/bin/env python3
"""Summary of a setup timing profile written by scripts/timing_profile.tcl.

Reads endpoints.tsv (every endpoint's worst setup slack) and paths.rpt (the
timer's reports of the worst paths of each unit) from one or more profile
folders, and prints in reStructuredText:

- the endpoint slack histogram by unit (the first level of the instance name),
- the worst paths of each unit: start, end, slack, logic depth (cells between
  the launching register or macro and the end), the wire share (delay of the
  arcs into input pins), the SRAM share (a macro's clock-to-output at the
  start and its setup time at the end) and the clock skew (capture less
  launch arrival, pessimism removal included).

It reads only and passes no judgement. Any line of paths.rpt that it cannot
place ends the run with an error.
"""

import argparse
import collections
import re
import sys

BINS = [(-1e9, -40), (-40, -20), (-20, 0), (0, 20), (20, 40), (40, 1e9)]
BIN_NAMES = ["< -40", "-40 to -20", "-20 to 0", "0 to 20", "20 to 40", ">= 40"]
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")


def unit_of(name):
    if "/" not in name and "." not in name:
        return "ports"
    unit = name.split(".")[0].split("/")[0]
    if "." not in name or not unit.startswith(("u_", "g_")):
        return "top level"
    if unit.startswith("g_engine["):
        return "header_engine"
    return unit[2:] if unit.startswith("u_") else unit


def read_endpoints(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("#") or line.startswith("group\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            try:
                slack = float(fields[5])
            except ValueError:
                sys.exit(f"{path}: unparsed slack: {line.strip()}")
            rows.append((fields[0], fields[1], fields[2], slack))
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


POINT = re.compile(
    r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET = re.compile(r"^\s*(\d+)\s+(-?[\d.]+)\s+\S+ \(net\)\s*$")


def read_paths(path):
    """Each path as a dict with its points and summary lines."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        path = {"start": lines[0].strip(), "points": [], "launch": None, "capture": None,
                "crpr": 0.0, "setup": 0.0, "slack": None, "end": None, "uncertainty": 0.0}
        phase = "arrival"
        for line in lines[1:]:
            stripped = line.strip()
            if stripped.startswith("Endpoint: "):
                path["end"] = stripped[len("Endpoint: "):]
                continue
            if not stripped or stripped.startswith(("(", "Path Group", "Path Type", "Fanout", "----")):
                continue
            if stripped.endswith("data arrival time"):
                phase = "required"
                continue
            if "clock network delay" in stripped:
                value = float(stripped.split()[0])
                path["launch" if phase == "arrival" else "capture"] = value
                continue
            if stripped.endswith(("(rise edge)", "(fall edge)")) or stripped.endswith("data required time"):
                continue
            if stripped.endswith("clock reconvergence pessimism"):
                path["crpr"] = float(stripped.split()[0])
                continue
            if stripped.endswith("clock uncertainty"):
                path["uncertainty"] = float(stripped.split()[0])
                continue
            if stripped.endswith("library setup time"):
                path["setup"] = -float(stripped.split()[0])
                continue
            if "slack (" in stripped:
                path["slack"] = float(stripped.split()[0])
                break
            if phase == "required":
                if POINT.match(line) or stripped.endswith(("input external delay", "output external delay")):
                    continue
                if re.match(r"^-?[\d.]+\s+(-?[\d.]+\s+)?([\^v]\s+\S+ \(\S+\)|[a-z_ ]+)$", stripped):
                    continue
                sys.exit(f"{path_name(path)}: unparsed line: {stripped}")
            match = POINT.match(line)
            if match:
                delay, pin, cell = float(match.group(4)), match.group(7), match.group(8)
                path["points"].append((pin, cell, delay))
                continue
            if NET.match(line) or stripped.endswith(("input external delay", "output external delay")):
                continue
            sys.exit(f"{path_name(path)}: unparsed line: {stripped}")
        if path["slack"] is None or not path["points"]:
            sys.exit(f"{path_name(path)}: no slack or no points")
        paths.append(path)
    return paths


def path_name(path):
    return f"path from {path['start']}"


def summarise(path):
    points = path["points"]
    cells = 0
    wire = 0.0
    macro = 0.0
    logic = 0.0
    for index, (pin, cell, delay) in enumerate(points):
        if index == 0:
            continue  # the clock pin of the start, or an input port
        instance, _, port = pin.rpartition("/")
        previous_instance = points[index - 1][0].rpartition("/")[0]
        if instance and instance == previous_instance:
            # an arc through a cell, from its input or clock pin to its output
            if cell in MACROS:
                macro += delay
            else:
                logic += delay
                cells += 1
        else:
            wire += delay
    end_instance = points[-1][0].rpartition("/")[0]
    end_cell = points[-1][1]
    setup = path["setup"]
    if end_cell in MACROS:
        macro += setup
    start_cell = points[0][1]
    start_is_register = start_cell not in MACROS and start_cell != "port"
    if start_is_register and cells:
        cells -= 1  # the launching register's clock-to-output counts as logic, not depth
    skew = None
    if path["launch"] is not None and path["capture"] is not None:
        skew = path["capture"] + path["crpr"] - path["launch"]
    return {
        "start": points[0][0].rpartition("/")[0] or points[0][0],
        "end": points[-1][0],
        "slack": path["slack"],
        "depth": cells,
        "wire": wire,
        "sram": macro,
        "logic": logic,
        "skew": skew,
    }


def histogram(rows, title):
    counts = collections.defaultdict(lambda: [0] * len(BINS))
    worst = {}
    for group, endpoint, cell, slack in rows:
        unit = unit_of(endpoint)
        for index, (low, high) in enumerate(BINS):
            if low <= slack < high:
                counts[unit][index] += 1
        worst[unit] = min(worst.get(unit, slack), slack)
    print(title)
    print("~" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - unit")
    print("     - worst (ps)")
    for name in BIN_NAMES:
        print(f"     - {name}")
    for unit in sorted(counts, key=lambda key: worst[key]):
        print(f"   * - {unit}")
        print(f"     - {worst[unit]:.1f}")
        for count in counts[unit]:
            print(f"     - {count}")
    total = [sum(counts[unit][index] for unit in counts) for index in range(len(BINS))]
    print("   * - all")
    print(f"     - {min(worst.values()):.1f}")
    for count in total:
        print(f"     - {count}")
    print()


def path_table(paths, title, per_unit):
    print(title)
    print("~" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for head in ("unit", "start", "end", "slack", "depth", "wire", "SRAM", "skew"):
        print(f"   {'*' if head == 'unit' else ' '} - {head}")
    shown = collections.Counter()
    rows = sorted((summarise(path) for path in paths), key=lambda row: row["slack"])
    for row in rows:
        unit = unit_of(row["end"])
        if shown[unit] >= per_unit:
            continue
        shown[unit] += 1
        skew = "" if row["skew"] is None else f"{row['skew']:.1f}"
        print(f"   * - {unit}")
        print(f"     - ``{row['start']}``")
        print(f"     - ``{row['end']}``")
        print(f"     - {row['slack']:.1f}")
        print(f"     - {row['depth']}")
        print(f"     - {row['wire']:.1f}")
        print(f"     - {row['sram']:.1f}")
        print(f"     - {skew}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("profile", nargs="+", help="profile folder (endpoints.tsv, paths.rpt), as LABEL=FOLDER")
    parser.add_argument("--paths", type=int, default=2, help="worst paths shown per unit")
    args = parser.parse_args()
    for item in args.profile:
        label, _, folder = item.rpartition("=")
        label = label or folder
        rows = read_endpoints(f"{folder}/endpoints.tsv")
        failing = sum(1 for row in rows if row[3] < 0)
        print(f"{label}: {len(rows)} endpoints, {failing} with negative slack, worst {min(r[3] for r in rows):.1f} ps")
        print()
        histogram(rows, f"Endpoint setup slack by unit, {label} (ps)")
        path_table(read_paths(f"{folder}/paths.rpt"), f"Worst paths by unit, {label} (ps)", args.paths)


if __name__ == "__main__":
    main()
