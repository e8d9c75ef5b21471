#!/usr/bin/env python3
"""Pin table of slider_decap from a routed DEF, and the check of its pin order."""

import argparse
import re
import sys

COLUMNS = ("pin", "direction", "side", "layer", "position", "lane")
SIDES = ("south", "north", "west", "east")
RULE = "Slider-DECAP specification, section Floorplan"


def fail(message):
    sys.exit(f"FAIL  {message}")


# DEF reading

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")

# Orientations as (x, y) -> (a*x + b*y, c*x + d*y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def read_point(tokens, at, path, name):
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        fail(f"{path}: unread point in pin {name}: {' '.join(tokens[at:at + 4])}")
    try:
        return (int(tokens[at + 1]), int(tokens[at + 2])), at + 4
    except ValueError:
        fail(f"{path}: unread point in pin {name}: {' '.join(tokens[at:at + 4])}")


def read_pin(tokens, path):
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{path}: unread statement in PINS: {' '.join(tokens[:6])}")
    name = tokens[1].replace("\\", "")
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": [], "places": []}
    at = 2
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            fail(f"{path}: unread word {tokens[at]} in pin {name}")
        keyword = tokens[at + 1]
        at += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            if at >= len(tokens):
                fail(f"{path}: {keyword} without a value in pin {name}")
            pin[keyword.lower()] = tokens[at]
            at += 1
        elif keyword in ("SPECIAL", "PORT"):
            continue
        elif keyword == "LAYER":
            layer = tokens[at]
            at += 1
            if tokens[at] == "MASK":
                at += 2
            low, at = read_point(tokens, at, path, name)
            high, at = read_point(tokens, at, path, name)
            pin["shapes"].append((layer, low, high))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            origin, at = read_point(tokens, at, path, name)
            if at >= len(tokens) or tokens[at] not in ORIENTATIONS:
                fail(f"{path}: unread orientation in pin {name}")
            pin["places"].append((origin, tokens[at]))
            at += 1
        else:
            fail(f"{path}: unread keyword {keyword} in pin {name}")
    return pin


def read_def(path):
    design = units = die = None
    declared = None
    statements = []
    current = []
    in_pins = False
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        for line in source:
            if not in_pins:
                words = line.split()
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["PINS"]:
                    declared = int(words[1])
                    in_pins = True
                continue
            if line.split()[:2] == ["END", "PINS"]:
                break
            for token in TOKEN.findall(line):
                if token == ";":
                    statements.append(current)
                    current = []
                else:
                    current.append(token)
        else:
            fail(f"{path} has no complete PINS section")
    if current:
        fail(f"{path}: unfinished statement in PINS: {' '.join(current[:6])}")
    if None in (design, units, die):
        fail(f"{path} lacks the DESIGN, UNITS or DIEAREA line before PINS")
    pins = [read_pin(tokens, path) for tokens in statements]
    if len(pins) != declared:
        fail(f"{path} declares {declared} pins and holds {len(pins)}")
    return design, units, die, pins


def pin_row(pin, units, die, path):
    name = pin["name"]
    if len(pin["places"]) != 1 or len(pin["shapes"]) != 1:
        fail(f"{path}: pin {name} has {len(pin['places'])} placed ports and {len(pin['shapes'])} shapes, "
             "where the table takes one of each")
    (x, y), orientation = pin["places"][0]
    layer, low, high = pin["shapes"][0]
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(x + a * px + b * py, y + c * px + d * py) for px, py in (low, high)]
    x1, x2 = sorted(point[0] for point in corners)
    y1, y2 = sorted(point[1] for point in corners)
    touched = [side for side, edge in zip(SIDES, (y1 == die[1], y2 == die[3], x1 == die[0], x2 == die[2])) if edge]
    if len(touched) != 1:
        fail(f"{path}: pin {name} touches {len(touched)} edges of the die ({', '.join(touched) or 'none'})")
    side = touched[0]
    if side in ("south", "north"):
        position = ((x1 + x2) / 2 - die[0]) / units
    else:
        position = ((y1 + y2) / 2 - die[1]) / units
    lane = re.fullmatch(r"(?:in|out)_data\[(\d+)\]", name)
    return {
        "pin": name,
        "direction": (pin["direction"] or "none").lower(),
        "side": side,
        "layer": layer,
        "position": f"{position:.3f}",
        "lane": str(int(lane.group(1)) // 8) if lane else "-",
    }


def write_table(def_path, out_path):
    design, units, die, pins = read_def(def_path)
    rows = [pin_row(pin, units, die, def_path) for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    rows.sort(key=lambda row: (SIDES.index(row["side"]), float(row["position"])))
    widths = [max(len(column), *(len(row[column]) for row in rows)) for column in COLUMNS]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    with open(out_path, "w") as out:
        out.write(f"# Signal pins of {design}, generated by scripts/pin_table.py from {def_path}\n")
        out.write(f"# Die {width:.3f} um by {height:.3f} um\n")
        out.write("# Positions are pin centres in um, from the west end of the south and north edges\n")
        out.write("# and from the south end of the west and east edges. Lanes are byte lanes of in_data and out_data.\n")
        out.write("  ".join(column.ljust(size) for column, size in zip(COLUMNS, widths)).rstrip() + "\n")
        for row in rows:
            out.write("  ".join(row[column].ljust(size) for column, size in zip(COLUMNS, widths)).rstrip() + "\n")
    print(f"{out_path}: {len(rows)} signal pins of {design}")


# Table reading

def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    width = None
    header = None
    rows = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            found = re.fullmatch(r"# Die (\d+\.\d+) um by (\d+\.\d+) um", line)
            if found:
                width = float(found.group(1))
            continue
        words = line.split()
        if header is None:
            if tuple(words) != COLUMNS:
                fail(f"{path}:{number}: expected the header '{' '.join(COLUMNS)}'")
            header = words
            continue
        if len(words) != len(COLUMNS):
            fail(f"{path}:{number}: unread row: {line}")
        row = dict(zip(COLUMNS, words))
        try:
            row["position"] = float(row["position"])
        except ValueError:
            fail(f"{path}:{number}: unread position: {line}")
        if row["side"] not in SIDES or not re.fullmatch(r"-|\d+", row["lane"]):
            fail(f"{path}:{number}: unread side or lane: {line}")
        if row["pin"] in rows:
            fail(f"{path}:{number}: pin {row['pin']} appears twice")
        rows[row["pin"]] = row
    if width is None or not rows:
        fail(f"{path} has no die line or no pins")
    return width, rows


# Pin order of the specification

def bits(name, count):
    return [f"{name}[{index}]" for index in range(count)] if count > 1 else [name]


CONTROLS = [pin for name, count in (
    ("in_valid", 1), ("in_ready", 1), ("in_sop", 1), ("in_eop", 1), ("in_bytes", 7),
    ("out_valid", 1), ("out_sop", 1), ("out_eop", 1), ("out_bytes", 7), ("out_port", 8),
    ("out_circuit", 8), ("out_kind", 2), ("out_error", 1), ("out_restart", 1), ("out_credit", 1),
) for pin in bits(name, count)]
AHB = [pin for name, count in (
    ("ahb_hclk", 1), ("ahb_hresetn", 1), ("ahb_hsel", 1), ("ahb_haddr", 16), ("ahb_htrans", 2),
    ("ahb_hwrite", 1), ("ahb_hsize", 3), ("ahb_hburst", 3), ("ahb_hprot", 4), ("ahb_hwdata", 32),
    ("ahb_hready", 1), ("ahb_hreadyout", 1), ("ahb_hresp", 1), ("ahb_hrdata", 32),
) for pin in bits(name, count)]
LANES = 64
OUTPUTS = {"in_ready", "ahb_hreadyout", "ahb_hresp"}


def south_groups():
    groups = []
    for lane in range(LANES):
        if lane == LANES // 2:
            groups.append(("controls and sideband", CONTROLS))
        groups.append((f"lane {lane} of in_data", bits("in_data", 512)[8 * lane:8 * lane + 8]))
        groups.append((f"lane {lane} of out_data", bits("out_data", 512)[8 * lane:8 * lane + 8]))
    groups.append(("AHB-Lite", AHB))
    return groups


def north_groups():
    return [(name, bits(name, count)) for name, count in (
        ("scan_in", 16), ("scan_clk", 1), ("scan_mode", 1), ("clk", 1), ("rst_n", 1), ("scan_en", 1), ("scan_out", 16),
    )]


def direction_of(pin):
    base = pin.split("[")[0]
    if base in OUTPUTS or base.startswith(("ahb_hrdata", "scan_out")):
        return "output"
    if base.startswith("out_") and base != "out_credit":
        return "output"
    return "input"


def check_edge(side, groups, rows, problems):
    expected = [(label, pin) for label, pins in groups for pin in pins]
    group_of = {pin: label for label, pin in expected}
    placed = sorted((row for row in rows.values() if row["side"] == side), key=lambda row: row["position"])
    names = {row["pin"] for row in placed}
    missing = [pin for _, pin in expected if pin not in names]
    strangers = [row["pin"] for row in placed if row["pin"] not in group_of]
    if missing:
        problems.append(f"{side} edge lacks {len(missing)} pins, first {', '.join(missing[:4])}")
    if strangers:
        problems.append(f"{side} edge holds {len(strangers)} pins of no group on it, first {', '.join(strangers[:4])}")
    if missing or strangers:
        return placed
    misplaced = [(index, row) for index, row in enumerate(placed) if group_of[row["pin"]] != expected[index][0]]
    for index, row in misplaced[:5]:
        problems.append(f"{side} edge, pin {index} from the west at {row['position']:.3f} um: {row['pin']} "
                        f"({group_of[row['pin']]}) stands where {expected[index][0]} belongs")
    if len(misplaced) > 5:
        problems.append(f"{side} edge: {len(misplaced) - 5} more pins out of their group's place")
    for before, after in zip(placed, placed[1:]):
        if before["position"] == after["position"]:
            problems.append(f"{side} edge: {before['pin']} and {after['pin']} stand at the same position")
    return placed


def check_order(path):
    width, rows = read_table(path)
    problems = []

    # Sides and directions
    for row in rows.values():
        if row["side"] in ("west", "east"):
            problems.append(f"{row['pin']} sits on the {row['side']} edge")
        if row["direction"] != direction_of(row["pin"]):
            problems.append(f"{row['pin']} has direction {row['direction']}, where the interface gives {direction_of(row['pin'])}")
        lane = re.fullmatch(r"(?:in|out)_data\[(\d+)\]", row["pin"])
        if row["lane"] != (str(int(lane.group(1)) // 8) if lane else "-"):
            problems.append(f"{row['pin']} carries lane {row['lane']}")

    # South edge, west to east
    south = check_edge("south", south_groups(), rows, problems)
    off_layer = [row["pin"] for row in south if row["layer"] != "M5"]
    if off_layer:
        problems.append(f"{len(off_layer)} south pins are off M5, first {', '.join(off_layer[:4])}")

    # North edge, around the middle
    north = check_edge("north", north_groups(), rows, problems)
    if north and not north[0]["position"] <= width / 2 <= north[-1]["position"]:
        problems.append(f"north pins span {north[0]['position']:.3f} to {north[-1]['position']:.3f} um, "
                        f"away from the middle of the {width:.3f} um edge")

    if problems:
        print(f"FAIL  {path} breaks the pin order of the {RULE}:")
        for problem in problems:
            print(f"FAIL    {problem}")
        return rows, False
    print(f"PASS  {path}: {len(south)} south pins, lanes 0 to {LANES - 1} from the south-west corner with the "
          f"controls between lanes {LANES // 2 - 1} and {LANES // 2} and AHB-Lite at the east end, "
          f"{len(north)} north pins around the middle")
    return rows, True


def compare(first_path, first, path, rows):
    differing = sorted(pin for pin in set(first) | set(rows) if first.get(pin) != rows.get(pin))
    if differing:
        print(f"FAIL  {path} differs from {first_path} at {len(differing)} of its pins, first {', '.join(differing[:4])}")
        return False
    print(f"PASS  {path} is the same as {first_path}")
    return True


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the table of a DEF's signal pins")
    write.add_argument("def_file")
    write.add_argument("table")
    check = commands.add_parser("check", help="hold tables to the pin order, and every later one to the first")
    check.add_argument("tables", nargs="+")
    args = parser.parse_args()

    if args.command == "write":
        write_table(args.def_file, args.table)
        return
    results = [check_order(path) for path in args.tables]
    passed = all(ok for _, ok in results)
    for path, (rows, _) in zip(args.tables[1:], results[1:]):
        passed = compare(args.tables[0], results[0][0], path, rows) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
