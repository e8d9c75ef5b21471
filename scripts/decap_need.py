#!/usr/bin/env python3
"""Decap need of a routed layout by tile, from sign-off's instance power and static IR, against the decap placed."""

import argparse
import csv
import gzip
import math
import re
import sys
from collections import defaultdict

CLASSES = ("clock", "sequential", "combinational")


def class_factors(text):
    factors = {}
    for item in text.split(","):
        name, value = item.split("=")
        factors[name.strip()] = float(value)
    if set(factors) != set(CLASSES):
        raise argparse.ArgumentTypeError(f"need a factor for each of {', '.join(CLASSES)}")
    return factors


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and SRAMs, repeated")
parser.add_argument("--power", required=True, help="sign-off's table of instance power (tsv, W)")
parser.add_argument("--ir-vdd", required=True, help="static IR voltages of VDD (csv)")
parser.add_argument("--ir-vss", required=True, help="static IR voltages of VSS (csv)")
parser.add_argument("--capacitance", required=True, help="quiet capacitance by cell master (csv)")
parser.add_argument("--period-ps", type=float, required=True)
parser.add_argument("--supply", type=float, default=0.70, help="nominal supply, V")
parser.add_argument("--slow-supply", type=float, default=0.63)
parser.add_argument("--fast-supply", type=float, default=0.77)
parser.add_argument("--timing-margin", type=float, default=0.10, help="supply fraction that the slow corner allows under nominal")
parser.add_argument("--rail-limit", type=float, default=0.03, help="static drop allowed on each rail")
parser.add_argument("--tiles", default="8x4")
parser.add_argument("--fast-over-slow", type=class_factors, required=True, help="switched capacitance at FF over SS, e.g. clock=1.09,...")
parser.add_argument("--insertion-ps", type=float, required=True, help="clock tree insertion delay at FF")
parser.add_argument("--register-window-ps", type=float, default=60.0, help="spread of the registers' draw after their clock arrives")
parser.add_argument("--logic-window-ps", type=float, help="length of the logic's decaying draw (default: the period)")
parser.add_argument("--wake-up", type=class_factors, required=True, help="worst cycle over the workload mean, by class")
parser.add_argument("--read-duty", type=float, required=True, help="mean duty of the buffer read gates on the workload")
parser.add_argument("--write-duty", type=float, required=True, help="mean duty of each write gate on the workload")
parser.add_argument("--sram-edge-pj", type=float, default=1.345, help="Liberty energy of an SRAM clock pin per edge")
parser.add_argument("--case", choices=("measured", "limit"), default="measured")
parser.add_argument("--credit", choices=("bound", "class", "none"), default="bound", help="quiet capacitance held against the need")
parser.add_argument("--share-reach", type=int, default=0, help="tiles away whose spare decap may cover a short tile")
parser.add_argument("--check", action="store_true", help="exit 1 if a tile's decap and credit fall short of the need")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(2)


def read_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


period = args.period_ps * 1e-12
columns, rows = (int(value) for value in args.tiles.split("x"))

# Cell sizes and output pins
sizes = {}
outputs = defaultdict(set)
blocks = set()
for path in args.lef:
    master = pin = None
    for line in read_text(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master, pin = words[1], None
        elif words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and master and pin is None and words[1] == "BLOCK":
            blocks.add(master)
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[master].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
if not sizes:
    fail("no cell sizes read, give the LEF files with --lef")

# Layout
units = None
row_pieces = []
cells = {}
nets = []
pins, connecting, clock_net = [], False, False
in_section = None
for line in read_text(args.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("ROW "):
        words = line.split()
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        row_pieces.append((x, y, x + count * step))
    elif line.startswith("COMPONENTS"):
        in_section = "components"
    elif line.startswith("NETS"):
        in_section = "nets"
    elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
        in_section = None
    elif in_section == "components":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
            cells[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    elif in_section == "nets":
        if line.lstrip().startswith("- "):
            pins, connecting, clock_net = [], True, False
        if connecting:
            pins.extend((instance.replace("\\", ""), pin)
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]))
            connecting = "+" not in line
        clock_net = clock_net or "+ USE CLOCK" in line
        if line.rstrip().endswith(";") and pins:
            nets.append((clock_net, [(instance, pin) for instance, pin in pins if instance in cells]))
            pins = []
if units is None or not row_pieces or not cells:
    fail(f"no units, rows or components in {args.def_file}")
unknown = sorted({master for master, *_ in cells.values() if master not in sizes})
if unknown:
    fail(f"no LEF size for {len(unknown)} masters, e.g. {', '.join(unknown[:5])}")

# Clock network
# Cells driving a clock net, and cells that pass a clock on through their
# inputs, as the timer traces it from the clock nets of the tree.
registers = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")
driven = defaultdict(list)
for index, (clock_net, pins) in enumerate(nets):
    for instance, pin in pins:
        if pin in outputs[cells[instance][0]]:
            driven[instance].append(index)
clock_cells = set()
frontier = [index for index, (clock_net, pins) in enumerate(nets) if clock_net]
traced = set(frontier)
for index in frontier:
    for instance, pin in nets[index][1]:
        if pin in outputs[cells[instance][0]]:
            clock_cells.add(instance)
while frontier:
    index = frontier.pop()
    for instance, pin in nets[index][1]:
        master = cells[instance][0]
        if pin in outputs[master] or master in blocks or registers.match(master):
            continue
        clock_cells.add(instance)
        for following in driven[instance]:
            if following not in traced:
                traced.add(following)
                frontier.append(following)
if not clock_cells:
    fail(f"no cell drives a net marked USE CLOCK in {args.def_file}")

core_low_x = min(piece[0] for piece in row_pieces)
core_low_y = min(piece[1] for piece in row_pieces)
core_high_x = max(piece[2] for piece in row_pieces)
site_height = min(sizes[master][1] for master, *_ in cells.values() if master not in blocks) * units
core_high_y = max(piece[1] for piece in row_pieces) + site_height
tile_width = (core_high_x - core_low_x) / columns
tile_height = (core_high_y - core_low_y) / rows


def tile_of(x, y):
    column = min(columns - 1, max(0, int((x - core_low_x) / tile_width)))
    row = min(rows - 1, max(0, int((y - core_low_y) / tile_height)))
    return column, row


def centre(name):
    master, x, y, orient = cells[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width * units / 2, y + height * units / 2


tiles = [(column, row) for row in range(rows - 1, -1, -1) for column in range(columns)]

# Quiet capacitance, TT at 1 GHz, fF
quiet = {}
by_base = {}
densities = []
for record in csv.DictReader(line for line in read_text(args.capacitance) if not line.startswith("#")):
    if record["corner"] != "TT":
        continue
    value = float(record["c_quiet_ff_1ghz"])
    quiet[record["master"]] = value
    by_base[re.sub(r"_ASAP7_75t_\w+$", "", record["master"])] = value
    if not record["master"].startswith("DECAP"):
        densities.append(value / float(record["area_um2"]))
if not any(master.startswith("DECAP") for master in quiet):
    fail(f"no decap masters in {args.capacitance}")
median_density = sorted(densities)[len(densities) // 2]
estimated = set()


def quiet_capacitance(master):
    if master in quiet:
        return quiet[master]
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if base in by_base:
        return by_base[base]
    estimated.add(master)
    width, height = sizes[master]
    return median_density * width * height


# Instance power, classed as sign-off classes it
power = {}
for record in csv.DictReader(read_text(args.power), delimiter="\t"):
    power[record["instance"]] = (float(record["internal_w"]), float(record["switching_w"]), float(record["leakage_w"]))
if not power:
    fail(f"no instances in {args.power}")


def power_class(name):
    master = cells[name][0]
    if master in blocks:
        return "macro"
    if re.match(r"(DECAP|FILLER|TAPCELL)", master):
        return "physical"
    if name in clock_cells:
        return "clock"
    if registers.match(master):
        return "sequential"
    return "combinational"


klass = {name: power_class(name) for name in cells}
unplaced = [name for name in power if name not in cells and sum(power[name][:2]) > 0]
unplaced_power = sum(sum(power[name][:2]) for name in unplaced)
dynamic_total = sum(sum(value[:2]) for name, value in power.items() if klass.get(name) in CLASSES)
if dynamic_total == 0:
    fail("no standard cell of the layout has dynamic power in the power table")
if unplaced_power > 0.01 * dynamic_total:
    fail(f"{len(unplaced)} instances with {unplaced_power * 1e3:.3f} mW are not in the layout, the power table is of another netlist")

# Switched capacitance by tile and class (fF a cycle, TT), and quiet capacitance
switched = defaultdict(lambda: defaultdict(float))
quiet_by_tile = defaultdict(lambda: defaultdict(float))
class_power = defaultdict(lambda: [0.0, 0.0, 0.0])
gate_switched = defaultdict(float)
decap = defaultdict(float)
area = defaultdict(lambda: defaultdict(float))
sram_pins = defaultdict(lambda: defaultdict(int))
for name, (master, x, y, orient) in cells.items():
    tile = tile_of(*centre(name))
    width, height = sizes[master]
    kind = klass[name]
    if kind == "macro":
        if re.search(r"u_repl_buffer\.g_column\[\d+\]\.u_(even|odd)\.u_macro$", name):
            bank = "even" if ".u_even." in name else "odd"
            sram_pins[tile]["read"] += 1
            sram_pins[tile][f"write_{bank}"] += 1
        else:
            sram_pins[tile]["table"] += 1
        continue
    if master.startswith("DECAP"):
        decap[tile] += quiet_capacitance(master)
        area[tile]["decap"] += width * height
        continue
    if master.startswith("FILLER"):
        area[tile]["fill"] += width * height
        continue
    area[tile]["cells"] += width * height
    if kind == "physical":
        continue
    internal, switching, leakage = power.get(name, (0.0, 0.0, 0.0))
    for index, value in enumerate((internal, switching, leakage)):
        class_power[kind][index] += value
    capacitance = (internal + switching) * period / args.supply ** 2 * 1e15
    switched[tile][kind] += capacitance
    if re.search(r"u_repl_buffer\.g_column\[\d+\]\.u_(even|odd)_(read|write)_gate\.u_icg$", name):
        duty = args.read_duty if "_read_" in name else args.write_duty
        gate_switched[tile] += capacitance * (1 / duty - args.wake_up["clock"])
    if kind != "clock":
        quiet_by_tile[tile][kind] += quiet_capacitance(master)

# Free row area by tile, um2
for x_low, y, x_high in row_pieces:
    for column in range(columns):
        left = core_low_x + column * tile_width
        overlap = min(x_high, left + tile_width) - max(x_low, left)
        if overlap > 0:
            row = min(rows - 1, int((y + site_height / 2 - core_low_y) / tile_height))
            area[(column, row)]["rows"] += overlap * site_height / units ** 2

# Static drops by tile, V
drop = defaultdict(lambda: [0.0, 0.0])
for rail, path in ((0, args.ir_vdd), (1, args.ir_vss)):
    seen = 0
    for record in csv.DictReader(read_text(path)):
        x = float(record["X location"]) * units
        y = float(record["Y location"]) * units
        voltage = float(record["Voltage"])
        value = args.supply - voltage if rail == 0 else voltage
        tile = tile_of(x, y)
        drop[tile][rail] = max(drop[tile][rail], value)
        seen += 1
    if not seen:
        fail(f"no voltages in {path}")

# Current model
# The grid supplies the tile's mean current, so a tile's decap holds the
# largest swing of its drawn charge against that mean within a cycle.
steps = 2000
step = args.period_ps / steps
half = args.period_ps / 2
insertion = args.insertion_ps
register_window = args.register_window_ps
logic_window = args.logic_window_ps or args.period_ps


def rising_fraction(kind):
    internal, switching, _ = class_power[kind]
    return (switching + internal / 2) / (switching + internal) if internal + switching else 0.5


def burst(start, length):
    weights = [0.0] * steps
    pieces = max(1, round(length / step))
    for index in range(pieces):
        weights[int((start + (index + 0.5) * length / pieces) / step) % steps] += 1 / pieces
    return weights


def decaying(start, length):
    weights = [0.0] * steps
    pieces = max(1, round(length / step))
    for index in range(pieces):
        weights[int((start + (index + 0.5) * step) / step) % steps] += 2 * (1 - (index + 0.5) / pieces) / pieces
    return weights


def mix(parts):
    weights = [0.0] * steps
    for fraction, part in parts:
        weights = [total + fraction * value for total, value in zip(weights, part)]
    return weights


shapes = {
    "clock": mix([(rising_fraction("clock"), burst(0, insertion)),
                  (1 - rising_fraction("clock"), burst(half, insertion))]),
    "sequential": mix([(rising_fraction("sequential"), burst(insertion, register_window)),
                       (1 - rising_fraction("sequential"), burst(half + insertion, register_window))]),
    "combinational": decaying(insertion, logic_window),
}


def swing(charges):
    """Largest excursion of the drawn charge against its mean within a cycle."""
    total = sum(charges.values())
    if total <= 0:
        return 0.0
    level = low = high = 0.0
    for index in range(steps):
        level += sum(charges[kind] * shapes[kind][index] for kind in charges) - total / steps
        low, high = min(low, level), max(high, level)
    return high - low


local_share = {kind: swing({kind: 1.0}) for kind in CLASSES}


# Needs, fF
def inverse_droop(tile):
    return 1 / droop(tile, args.case)


def droop(tile, case, supply=None):
    supply = supply or args.supply
    if case == "limit":
        return (args.timing_margin - 2 * args.rail_limit) * args.supply
    return args.timing_margin * supply - sum(drop[tile])


def tile_need(tile, case, factors=None, charge_supply=None, droop_supply=None, corner=True):
    charges = {}
    for kind in CLASSES:
        scale = args.fast_over_slow[kind] if corner else 1.0
        if factors:
            scale *= factors[kind]
        charges[kind] = switched[tile][kind] * scale
    if factors:
        charges["clock"] += gate_switched[tile] * (args.fast_over_slow["clock"] if corner else 1.0)
    charge = sum(local_share[kind] * charges[kind] for kind in CLASSES) * (charge_supply or args.supply)
    return charge / droop(tile, case, droop_supply), charges


def class_need(tile, kind, case):
    return local_share[kind] * switched[tile][kind] * args.fast_over_slow[kind] * args.supply / droop(tile, case)


def credits(tile, charges):
    bound = sum(quiet_by_tile[tile].values()) - sum(charges.values())
    by_class = 0.0
    for kind in ("sequential", "combinational"):
        own = sum(quiet_by_tile[other][kind] for other in tiles)
        moved = sum(switched[other][kind] for other in tiles) * args.fast_over_slow[kind]
        by_class += max(0.0, 1 - moved / own) * quiet_by_tile[tile][kind] if own else 0.0
    return max(0.0, bound), by_class


write_bank = max(("even", "odd"), key=lambda bank: sum(sram_pins[tile][f"write_{bank}"] * inverse_droop(tile) for tile in tiles))
edge_charge = args.sram_edge_pj * 1e-12 / args.supply * 1e15
rows_out = []
for tile in tiles:
    need_measured, charges = tile_need(tile, "measured")
    need_limit, _ = tile_need(tile, "limit")
    wake_up, wake_charges = tile_need(tile, args.case, factors=args.wake_up)
    fast_charge, _ = tile_need(tile, "measured", charge_supply=args.fast_supply, droop_supply=args.slow_supply)
    slow_charge, _ = tile_need(tile, "measured", charge_supply=args.slow_supply, droop_supply=args.fast_supply, corner=False)
    bound, by_class = credits(tile, charges)
    wake_bound, _ = credits(tile, wake_charges)
    pins = sram_pins[tile]
    sram_edge = pins["read"] + pins[f"write_{write_bank}"] + pins["table"]
    rows_out.append({
        "tile": f"{tile[0]},{tile[1]}",
        "droop": droop(tile, "measured") / args.supply,
        "measured": need_measured,
        "limit": need_limit,
        "wake_up": wake_up,
        "wake_bound": wake_bound,
        "mixed": max(fast_charge, slow_charge),
        "bound": bound,
        "class": by_class,
        "decap": decap[tile],
        "sram": sram_edge * edge_charge / droop(tile, args.case),
        "sram_pins": sram_edge,
        "free": area[tile]["rows"] - area[tile]["cells"],
        "decap_area": area[tile]["decap"],
        "fill": area[tile]["fill"],
    })

credit_key = {"bound": "bound", "class": "class", "none": None}[args.credit]
decap_density = max(quiet[master] / (sizes[master][0] * sizes[master][1]) for master in quiet if master.startswith("DECAP") and master in sizes)

# Report
print(f"Decap need of {args.def_file}, period {args.period_ps} ps, tiles {columns} x {rows} of "
      f"{tile_width / units:.2f} x {tile_height / units:.2f} um")
print(f"power table {args.power}: {len(power)} instances, {len(unplaced)} with dynamic power not in the layout "
      f"({unplaced_power * 1e3:.3f} mW)")
if estimated:
    print(f"quiet capacitance estimated by area for {', '.join(sorted(estimated))}")
print()
print(f"{'class':<14} {'dynamic_mW':>10} {'leak_mW':>8} {'switched_pF':>11} {'FF/SS':>6} {'rising':>7} {'local':>6} "
      f"{'cells_pF':>9} {'meas_pF':>8} {'limit_pF':>8}")
for kind in CLASSES:
    internal, switching, leakage = class_power[kind]
    own = sum(quiet_by_tile[tile][kind] for tile in tiles)
    print(f"{kind:<14} {(internal + switching) * 1e3:10.3f} {leakage * 1e3:8.3f} "
          f"{sum(switched[tile][kind] for tile in tiles) / 1e3:11.2f} {args.fast_over_slow[kind]:6.2f} "
          f"{rising_fraction(kind):7.2f} {local_share[kind]:6.3f} {own / 1e3:9.1f} "
          f"{sum(class_need(tile, kind, 'measured') for tile in tiles) / 1e3:8.1f} "
          f"{sum(class_need(tile, kind, 'limit') for tile in tiles) / 1e3:8.1f}")
classes_alone = sum(local_share[kind] * args.fast_over_slow[kind] * sum(switched[tile][kind] for tile in tiles)
                    for kind in CLASSES) / args.timing_margin
print(f"charge model: insertion {insertion:.0f} ps, registers over {register_window:.0f} ps, "
      f"logic decaying over {logic_window:.0f} ps, grid at the tile's mean current")
print()

columns_out = ("tile", "droop", "measured", "limit", "bound", "class", "decap", "short", "wake_up", "wake_bound",
               "mixed", "sram_pins", "sram", "free", "decap_area", "fill", "room")
print(f"{'tile':<5} {'droop%':>6} {'meas_pF':>8} {'limit_pF':>8} {'bound_pF':>8} {'class_pF':>8} {'decap_pF':>8} "
      f"{'short_pF':>8} {'wake_pF':>8} {'wake_bd':>8} {'mixed_pF':>8} {'pins':>4} {'sram_pF':>8} "
      f"{'free_um2':>8} {'decap_um2':>9} {'fill_um2':>8} {'room_pF':>8}")
by_tile = {row["tile"]: row for row in rows_out}
for row in rows_out:
    credit = row[credit_key] if credit_key else 0.0
    row["short"] = max(0.0, row[args.case] - row["decap"] - credit)
    row["spare"] = max(0.0, row["decap"] + credit - row[args.case])
    row["room"] = row["free"] * decap_density
for row in sorted(rows_out, key=lambda item: -item["short"]):
    column, tile_row = (int(value) for value in row["tile"].split(","))
    neighbours = sorted(((max(abs(dx), abs(dy)), f"{column + dx},{tile_row + dy}")
                         for dx in range(-args.share_reach, args.share_reach + 1)
                         for dy in range(-args.share_reach, args.share_reach + 1)), key=lambda item: item[0])
    for distance, name in neighbours:
        if row["short"] <= 0:
            break
        if name == row["tile"] or name not in by_tile:
            continue
        taken = min(row["short"], by_tile[name]["spare"])
        by_tile[name]["spare"] -= taken
        row["short"] -= taken
short_tiles = []
totals = defaultdict(float)
for row in rows_out:
    if row["short"] > 1e-9:
        short_tiles.append(row["tile"])
    for key in columns_out[2:]:
        totals[key] += row[key]
    print(f"{row['tile']:<5} {row['droop'] * 100:6.2f} {row['measured'] / 1e3:8.3f} {row['limit'] / 1e3:8.3f} "
          f"{row['bound'] / 1e3:8.3f} {row['class'] / 1e3:8.3f} {row['decap'] / 1e3:8.3f} {row['short'] / 1e3:8.3f} "
          f"{row['wake_up'] / 1e3:8.3f} {row['wake_bound'] / 1e3:8.3f} {row['mixed'] / 1e3:8.3f} {row['sram_pins']:4d} "
          f"{row['sram'] / 1e3:8.1f} {row['free']:8.1f} {row['decap_area']:9.1f} {row['fill']:8.1f} {row['room'] / 1e3:8.3f}")
print(f"{'all':<5} {'':>6} {totals['measured'] / 1e3:8.3f} {totals['limit'] / 1e3:8.3f} {totals['bound'] / 1e3:8.3f} "
      f"{totals['class'] / 1e3:8.3f} {totals['decap'] / 1e3:8.3f} {totals['short'] / 1e3:8.3f} "
      f"{totals['wake_up'] / 1e3:8.3f} {totals['wake_bound'] / 1e3:8.3f} {totals['mixed'] / 1e3:8.3f} "
      f"{int(totals['sram_pins']):4d} {totals['sram'] / 1e3:8.1f} {totals['free']:8.1f} {totals['decap_area']:9.1f} "
      f"{totals['fill']:8.1f} {totals['room'] / 1e3:8.3f}")
print()

# Block totals
all_charges = defaultdict(float)
for tile in tiles:
    for kind in CLASSES:
        all_charges[kind] += switched[tile][kind] * args.fast_over_slow[kind]
print(f"worst static drop: VDD {max(d[0] for d in drop.values()) * 1e3:.2f} mV, VSS {max(d[1] for d in drop.values()) * 1e3:.2f} mV, "
      f"worst sum in a tile {max(sum(d) for d in drop.values()) * 1e3:.2f} mV")
print(f"classes alone at 10% droop, block as one tile: {classes_alone / 1e3:.1f} pF; together: "
      f"{swing(all_charges) / args.timing_margin / 1e3:.1f} pF")
print(f"free row area {totals['free']:.1f} um2, decap {totals['decap_area']:.1f} um2 "
      f"({totals['decap_area'] / totals['free'] * 100:.1f}%), fill {totals['fill']:.1f} um2, "
      f"unfilled {totals['free'] - totals['decap_area'] - totals['fill']:.1f} um2; "
      f"all free rows as decap would hold {totals['room'] / 1e3:.1f} pF at {decap_density:.2f} fF/um2")
print(f"SRAM clock pins at an edge of the worst cycle, {write_bank} bank writing: {int(totals['sram_pins'])} pins, {edge_charge / 1e3:.3f} pC each, "
      f"{totals['sram'] / 1e3:.1f} pF at the {args.case} droop")
print(f"case {args.case}, credit {args.credit}, sharing within {args.share_reach} tiles: "
      f"{len(short_tiles)} tiles short by {totals['short'] / 1e3:.3f} pF")
if args.check and short_tiles:
    print(f"FAIL  {len(short_tiles)} tiles short of their decap need ({args.case}, credit {args.credit}): {' '.join(short_tiles)}")
    sys.exit(1)
if args.check:
    print(f"PASS  every tile holds its decap need ({args.case}, credit {args.credit})")
