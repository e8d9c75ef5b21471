#!/usr/bin/env python3
"""Hold the slider_decap layout and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(CK)?INV")
SRAMS = {"fakeram_256x64": 4, "fakeram_256x128": 5, "fakeregfile_128x64": 16}
# Groups of SRAMs start on the common step of sites and M5 tracks
SRAM_STEP = 0.432
TABLE_ROLES = [
    ("mask_low", r"mask_low|g_sram\\?\[2\\?\]"),
    ("mask_high", r"mask_high|g_sram\\?\[3\\?\]"),
    ("flood_low", r"flood_low|g_sram\\?\[0\\?\]"),
    ("flood_high", r"flood_high|g_sram\\?\[1\\?\]"),
    ("rewrite", r"copy_sequencer|rewrite"),
]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^set\s+(\w+)\s+([^\[\s{][^\s]*|\{[^}]*\})\s*$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    """Sizes of macros and cells, and pin directions, from the LEF files."""
    sizes, directions, classes, pitches = {}, defaultdict(dict), {}, {}
    for path in paths:
        macro = layer = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro, pin = words[1], None
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "PITCH" and macro is None and layer:
                    pitches[layer] = float(words[1])
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions, classes, pitches


def def_sections(path):
    with open(path) as text:
        content = text.read()
    sections = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content)
    sections["units"] = int(units.group(1)) if units else 1000
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    sections["die"] = tuple(int(value) for value in die.groups()) if die else None
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", content, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def read_def(path):
    sections = def_sections(path)
    scale = sections["units"]
    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        else:
            components[name] = (master, None, None, None)
    pins = {}
    for entry in sections["PINS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[match.group(1)] = (layer.group(1) if layer else None,
                                int(place.group(2)) / scale if place else None,
                                int(place.group(3)) / scale if place else None)
    nets = {}
    for entry in sections["NETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        nets[match.group(1)] = members
    die = tuple(value / scale for value in sections["die"]) if sections["die"] else None
    return {"components": components, "pins": pins, "nets": nets, "die": die}


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def check_floorplan(results, layout, settings, sizes, classes, name):
    die = layout["die"]
    if not die:
        results.report(f"{name} outline", False, "no DIEAREA")
        return None
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    target = float(settings["core_aspect"])
    results.report("core aspect", abs(width / height - target) <= 0.01 * target,
                   f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1 against {target:g}:1")
    frozen = (float(settings["core_width"]), float(settings["core_height"]))
    results.report(f"{name} outline frozen", abs(width - frozen[0]) < 1e-3 and abs(height - frozen[1]) < 1e-3
                   and abs(die[0]) < 1e-3 and abs(die[1]) < 1e-3,
                   f"core {width:.2f} x {height:.2f} um from ({die[0]:.2f}, {die[1]:.2f}), "
                   f"frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")

    unknown = sorted({c[0] for c in layout["components"].values() if c[0] not in sizes})
    if unknown:
        results.report(f"{name} cells", False, f"no LEF for {', '.join(unknown[:5])}")
        return None
    area = 0.0
    for master, *_ in layout["components"].values():
        if "WELLTAP" in classes.get(master, ""):
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = area / (width * height)
    target = float(settings["core_utilization"])
    return core, utilization, target


def check_macros(results, layout, settings, sizes, classes, core):
    halo = float(settings["macro_halo"])
    channel = float(settings["min_pin_channel"])
    band_top = core[1] + float(settings["pin_band_depth"]) + float(settings["strip_band_depth"])
    macros = {name: c for name, c in layout["components"].items() if classes.get(c[0], "").startswith("BLOCK")}
    if not macros:
        results.report("SRAMs", False, "none in the layout")
        return
    counts = defaultdict(int)
    for master, *_ in macros.values():
        counts[master] += 1
    results.report("SRAM count", dict(counts) == SRAMS, ", ".join(f"{counts[m]} {m}" for m in sorted(set(counts) | set(SRAMS))))
    unplaced = [name for name, c in macros.items() if c[1] is None]
    results.report("SRAMs placed", not unplaced, f"{len(macros) - len(unplaced)} of {len(macros)}")
    macros = {name: c for name, c in macros.items() if c[1] is not None}
    boxes = {name: box_of(c, sizes) for name, c in macros.items()}

    outside = [name for name, b in boxes.items()
               if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    results.report("SRAMs inside core", not outside, f"{len(outside)} outside" + (f", first {outside[0]}" if outside else ""))

    turned = [f"{name} {ORIENTATIONS.get(c[3], c[3])}" for name, c in macros.items() if c[3] not in ("N", "FN")]
    results.report("SRAM orientation R0 or MY", not turned, f"{len(turned)} otherwise" + (f", first {turned[0]}" if turned else ""))

    in_bands = [name for name, b in boxes.items() if b[1] - halo < band_top - 1e-6]
    results.report("pin and strip bands free of SRAMs", not in_bands,
                   f"bands up to {band_top - core[1]:.1f} um" + (f", reached by {in_bands[0]}" if in_bands else ""))

    names = sorted(boxes)
    crowded = []
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if overlap(a, b):
                crowded.append(f"{first} overlaps {second}")
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y)
            # Groups of SRAMs start on the step, so backs that abut may stand up to a step apart
            if SRAM_STEP - 1e-6 < gap < 2 * halo - 1e-6:
                crowded.append(f"{first} and {second} {gap:.2f} um apart")
    results.report("SRAM spacing (abutting or two halos)", not crowded, crowded[0] if crowded else f"{len(names)} SRAMs")

    narrow = []
    for name, c in macros.items():
        box = boxes[name]
        facing = (box[0] - channel, box[1], box[0], box[3]) if c[3] == "N" else (box[2], box[1], box[2] + channel, box[3])
        if facing[0] < core[0] - 1e-6 or facing[2] > core[2] + 1e-6:
            narrow.append(f"{name} faces the core edge")
        for other, other_box in boxes.items():
            if other != name and overlap(facing, other_box):
                narrow.append(f"{name} faces {other} within {channel:g} um")
                break
    results.report(f"pin channels at least {channel:g} um", not narrow, narrow[0] if narrow else f"{len(macros)} SRAMs")
    return boxes


def check_arrangement(results, layout, settings, boxes, core):
    grid = float(settings.get("floorplan_grid", "2.16"))
    channel = float(settings["min_pin_channel"])
    components = layout["components"]
    tables, ways, columns = {}, [], defaultdict(dict)
    for name, box in boxes.items():
        master = components[name][0]
        if master == "fakeram_256x64":
            ways.append(box)
        elif master == "fakeram_256x128":
            role = next((role for role, pattern in TABLE_ROLES if re.search(pattern, name)), None)
            if role:
                tables[role] = box
        elif master == "fakeregfile_128x64":
            column = re.search(r"g_column\\?\[(\d+)\\?\]", name)
            bank = 1 if re.search(r"u_odd|g_bank\\?\[1\\?\]", name) else 0
            if column:
                columns[int(column.group(1))][bank] = box
    roles = [role for role, _ in TABLE_ROLES]
    if sorted(tables) != sorted(roles) or len(ways) != 4 or len(columns) != 8 or any(len(c) != 2 for c in columns.values()):
        results.report("SRAM arrangement", False,
                       f"roles not found: {len(tables)} tables, {len(ways)} SID ways, {len(columns)} buffer columns")
        return

    def flush_north(box):
        return core[3] - box[3] < grid - 1e-6

    order = [tables[role] for role in roles]
    west_to_east = all(a[2] <= b[0] + 1e-6 for a, b in zip(order, order[1:]))
    results.report("tables west to east: split-horizon, flood, rewrite", west_to_east and all(map(flush_north, order)),
                   f"{order[0][0]:.2f} to {order[-1][2]:.2f} um" if west_to_east else "out of order")

    pairs = [(min(columns[c][0][0], columns[c][1][0]), columns[c][0][1], max(columns[c][0][2], columns[c][1][2]))
             for c in sorted(columns)]
    row_y = pairs[0][1]
    row = [pair for pair in pairs if abs(pair[1] - row_y) < 1e-6]
    tier = pairs[len(row):]
    in_order = all(a[2] <= b[0] + 1e-6 for a, b in zip(row, row[1:]))
    east_of_tables = row[0][0] >= tables["rewrite"][2] + channel - 1e-6
    east_end = [pair[0] for pair in row[len(row) - len(tier):]]
    stacked = all(pair[1] > row_y and any(abs(pair[0] - x) < 1e-6 for x in east_end) for pair in tier)
    results.report("buffer row in column order east of the tables, tier above its east end",
                   in_order and east_of_tables and stacked and row == pairs[:len(row)],
                   f"{len(row)} pairs from {row[0][0]:.2f} um, {len(tier)} in the second tier")

    ways.sort()
    west = ways[0][0]
    placed_north = all(map(flush_north, ways))
    over_row = row[0][0] - grid < west < row[0][0] + grid and ways[-1][2] <= row[-1][2] + 1e-6
    near_tables = west - tables["rewrite"][2] < channel + 2 * grid
    results.report("SID ways flush north over the west end of the buffer row", placed_north and over_row and near_tables,
                   f"from {west:.2f} to {ways[-1][2]:.2f} um, {west - tables['rewrite'][2]:.2f} um east of the rewrite table")


def check_keepouts(results, layout, settings, sizes, classes, boxes):
    halo = float(settings["macro_halo"])
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo, name) for name, b in boxes.items()]
    intruders = []
    for name, c in layout["components"].items():
        if c[1] is None or classes.get(c[0], "").startswith("BLOCK"):
            continue
        box = box_of(c, sizes)
        for zone in zones:
            if overlap(box, zone):
                intruders.append(f"{name} in the halo of {zone[4]}")
                break
    results.report("SRAM halos free of cells", not intruders, f"{len(intruders)} cells" + (f", first {intruders[0]}" if intruders else ""))


def bits(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check_pins(results, layout, settings, pitches):
    pins = layout["pins"]
    die = layout["die"]
    unplaced = sorted(name for name, pin in pins.items() if pin[1] is None)
    if unplaced or not pins:
        results.report("pins placed", False, f"{len(unplaced)} unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
        return
    layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
    off_layers = sorted(name for name, pin in pins.items() if pin[0] not in layers)
    results.report("pin layers M1 to M7", not off_layers, f"{len(off_layers)} otherwise" + (f", first {off_layers[0]}" if off_layers else ""))

    height = die[3] - die[1]
    width = die[2] - die[0]
    south = sorted((pin[1], name) for name, pin in pins.items() if pin[2] - die[1] < 0.01 * height)
    north = sorted((pin[1], name) for name, pin in pins.items() if die[3] - pin[2] < 0.01 * height)
    south_names = [name for _, name in south]
    south_set = set(south_names)
    north_set = {name for _, name in north}

    def side_ok(name):
        base = bits(name)[0]
        if base in ("clk", "rst_n") or base.startswith("scan_"):
            return name in north_set
        return name in south_set

    wrong = sorted(name for name in pins if not side_ok(name))
    results.report("pin sides", not wrong, f"{len(wrong)} on the wrong side" + (f", first {wrong[0]}" if wrong else ""))

    middle = [name for x, name in north if abs(x - (die[0] + width / 2)) > width / 6]
    results.report("north pins in the middle third", not middle and bool(north), middle[0] if middle else f"{len(north)} pins")

    lanes = sum(1 for name in pins if bits(name)[0] == "in_data") // 8
    data = [name for name in south_names if bits(name)[0] in ("in_data", "out_data")]
    expected = [f"{kind}[{8 * lane + bit}]" for lane in range(lanes) for kind in ("in_data", "out_data") for bit in range(8)]
    first_difference = next((i for i, (a, b) in enumerate(zip(data, expected)) if a != b), None)
    ordered = lanes > 0 and len(data) == len(expected) and first_difference is None
    results.report("byte lanes west to east, lane 0 at the southwest", ordered,
                   f"{lanes} lanes" if ordered else
                   f"position {first_difference}: {data[first_difference]}" if first_difference is not None else
                   f"{len(data)} data pins on the south edge for {lanes} lanes")

    if not ordered or not data:
        results.report("controls between lanes 31 and 32", False, "lane order is wrong")
        results.report("AHB-Lite at the east end", False, "lane order is wrong")
        return
    position = {name: i for i, name in enumerate(south_names)}
    middle_low = position[f"out_data[{8 * (lanes // 2) - 1}]"]
    middle_high = position[f"in_data[{8 * (lanes // 2)}]"]
    controls = [name for name in south_names if re.match(r"^(in|out)_", name) and bits(name)[0] not in ("in_data", "out_data")]
    misplaced = [name for name in controls if not middle_low < position[name] < middle_high]
    results.report("controls between lanes 31 and 32", not misplaced and middle_high - middle_low - 1 == len(controls),
                   f"{len(controls)} pins" + (f", {misplaced[0]} outside" if misplaced else ""))
    last_lane = position[f"out_data[{8 * lanes - 1}]"]
    bus = [name for name in south_names if name.startswith("ahb_")]
    west = [name for name in bus if position[name] < last_lane]
    ends = {"ahb_hclk", "ahb_hresetn"} <= set(bus)
    results.report("AHB-Lite at the east end", not west and ends and south_names[-1].startswith("ahb_"),
                   f"{len(bus)} pins" + (f", {west[0]} west of the lanes" if west else ""))

    crowded = []
    for side in (south, north):
        for (x1, a), (x2, b) in zip(side, side[1:]):
            if pins[a][0] == pins[b][0] and x2 - x1 < pitches.get(pins[a][0], 0) - 1e-6:
                crowded.append(f"{a} and {b} {x2 - x1:.3f} um apart on {pins[a][0]}")
    results.report("pin spacing within the layer pitch", not crowded, crowded[0] if crowded else "all on track pitch or wider")


def check_chains(results, layout, settings, directions, chains_path, spares_on_chains=False):
    components, nets, pins = layout["components"], layout["nets"], layout["pins"]
    count = int(settings["scan_chain_count"])
    fabric_chain = int(settings["fabric_chain"])
    if not chains_path or not os.path.exists(chains_path):
        results.report("scan chains", False, f"no chain file {chains_path or ''}".strip())
        return
    chains = {}
    with open(chains_path) as text:
        current = None
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"domain": words[2], "scan_in": words[4], "scan_out": words[5], "flops": []}
            elif current is not None:
                chains[current]["flops"].append(words[1])
    results.report(f"{count} scan chains", sorted(chains) == list(range(count)), f"{len(chains)} chains")

    pin_net = {}
    loads = defaultdict(list)
    drivers = {}
    for net, members in nets.items():
        for instance, pin in members:
            if instance == "PIN":
                pin_net[("PIN", pin)] = net
                continue
            pin_net[(instance, pin)] = net
            master = components.get(instance, (None,))[0]
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            elif direction == "INPUT":
                loads[net].append((instance, pin))

    def is_register(instance):
        master = components.get(instance, (None,))[0]
        pins_of = directions.get(master, {})
        return "CLK" in pins_of and ("QN" in pins_of or "Q" in pins_of)

    def domain_of(port):
        found, seen = set(), set()
        queue = [pin_net.get(("PIN", port))]
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                if is_register(instance) and pin == "CLK":
                    found.add(instance)
                    continue
                master = components[instance][0]
                if master.startswith("fake"):
                    continue
                for other, direction in directions.get(master, {}).items():
                    if direction == "OUTPUT":
                        queue.append(pin_net.get((instance, other)))
        return found

    core = domain_of(settings.get("core_clock_port", "clk"))
    fabric = domain_of(settings.get("fabric_clock_port", "ahb_hclk"))
    scan_flops = {name for name, c in components.items() if "SI" in directions.get(c[0], {})}
    # Spare flops stay off the chains, and none may be listed on one, unless
    # the revision stitches them in, when every one must be on a chain
    spares = {name for name in scan_flops if re.match(r"spare_c\d+_", name)}
    if not spares_on_chains:
        scan_flops -= spares
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    missing = scan_flops - set(listed)
    twice = len(listed) - len(set(listed))
    results.report("every scan flop on one chain", not missing and not twice and set(listed) <= scan_flops,
                   f"{len(scan_flops)} scan flops, {len(missing)} off the chains, {twice} listed twice, "
                   + (f"{len(spares)} spare flops among them" if spares_on_chains else f"{len(spares)} spare flops apart"))

    split = []
    for index, chain in chains.items():
        want = fabric if index == fabric_chain else core
        strays = [flop for flop in chain["flops"] if flop not in want]
        if strays:
            split.append(f"chain {index} holds {strays[0]} of the other domain")
    results.report("core chains 0 to 14, fabric chain 15", not split and bool(core) and bool(fabric),
                   split[0] if split else f"{len(core)} core and {len(fabric)} fabric registers")

    def repeater(instance):
        master = components[instance][0]
        return bool(BUFFERS.match(master) or INVERTERS.match(master))

    def reaches(net, target, depth=0, inverted=False):
        """Whether a net reaches the target pin through buffers and inverters only, with its polarity."""
        if net is None or depth > 32:
            return False
        if target[0] == "PIN" and pin_net.get(target) == net or target in loads[net]:
            return not inverted
        return any(reaches(pin_net.get((instance, "Y")), target, depth + 1,
                           inverted ^ bool(INVERTERS.match(components[instance][0])))
                   for instance, _ in loads[net] if repeater(instance))

    broken = []
    for index, chain in chains.items():
        flops = chain["flops"]
        if not flops:
            broken.append(f"chain {index} is empty")
            continue
        if not reaches(pin_net.get(("PIN", chain["scan_in"])), (flops[0], "SI")):
            broken.append(f"chain {index}: {chain['scan_in']} does not reach {flops[0]}")
        for previous, flop in zip(flops, flops[1:]):
            if not reaches(pin_net.get((previous, "QN")), (flop, "SI")):
                broken.append(f"chain {index}: {previous} does not reach {flop}")
                break
        if pin_net.get((flops[-1], "QN")) is None or not reaches(pin_net[(flops[-1], "QN")], ("PIN", chain["scan_out"])):
            broken.append(f"chain {index}: {flops[-1]} does not reach {chain['scan_out']}")
    results.report("chains connected from scan_in to scan_out", not broken, broken[0] if broken else f"{len(chains)} chains")

    def source_register(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance = driver[0]
            if is_register(instance):
                return instance
            if not repeater(instance):
                return None
            net = pin_net.get((instance, "A"))
        return None

    bad_ends = []
    for index, chain in chains.items():
        if not chain["flops"]:
            continue
        last = chain["flops"][-1]
        source = source_register(pin_net.get((last, "D")))
        if source and ((last in core and source in fabric) or (last in fabric and source in core)):
            bad_ends.append(f"chain {index} ends on {last}, fed from {source}")
    results.report("no chain ends on a synchronizer first stage", not bad_ends, bad_ends[0] if bad_ends else f"{len(chains)} chain ends")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", help="DEF written by the placement stage")
    parser.add_argument("--chains", help="chain file written by the placement stage")
    parser.add_argument("--spares-on-chains", action="store_true", help="spare flops are stitched into the chains")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.tcl"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()

    results = Results()
    settings = read_settings(args.config)
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in
            ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
            + [f"{macro}.lef" for macro in ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]]
    sizes, directions, classes, pitches = read_lef(lefs)

    bottom, top = settings.get("signal_layer_bottom", ""), settings.get("signal_layer_top", "")
    layer_number = {f"M{i}": i for i in range(1, 10)}
    ok = top == "M7" and 1 <= layer_number.get(bottom, 0) <= 7
    clock_ok = all(1 <= layer_number.get(settings.get(key, ""), 0) <= 7 for key in ("clock_layer_bottom", "clock_layer_top"))
    results.report("signal routing M1 to M7 in the settings", ok and clock_ok,
                   f"signals {bottom} to {top}, clocks {settings.get('clock_layer_bottom')} to {settings.get('clock_layer_top')}")

    floorplan = read_def(args.floorplan)
    checked = check_floorplan(results, floorplan, settings, sizes, classes, "floorplan")
    if checked:
        core, utilization, target = checked
        results.report("utilization at floorplan", abs(utilization - target) <= 0.02,
                       f"{100 * utilization:.2f}% against {100 * target:.0f}% (cells and SRAMs over the core)")

    placed = read_def(args.placed) if args.placed and os.path.exists(args.placed) else None
    if placed is None:
        results.report("placed layout", False, f"no placed DEF {args.placed or ''}".strip())
    elif checked:
        results.report("placed outline as at floorplan", placed["die"] == floorplan["die"],
                       f"die {placed['die']} against {floorplan['die']}")
        unplaced = [name for name, c in placed["components"].items() if c[1] is None]
        results.report("every instance placed", not unplaced, f"{len(placed['components'])} instances" +
                       (f", {len(unplaced)} unplaced, first {unplaced[0]}" if unplaced else ""))
        boxes = check_macros(results, placed, settings, sizes, classes, core)
        if boxes:
            check_arrangement(results, placed, settings, boxes, core)
            check_keepouts(results, placed, settings, sizes, classes, boxes)
        check_pins(results, placed, settings, pitches)
        check_chains(results, placed, settings, directions, args.chains, args.spares_on_chains)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
