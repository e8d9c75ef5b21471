#!/usr/bin/env python3
"""Table and checks of the spare cells that a placed or routed DEF of slider_decap holds for metal-only fixes."""

import argparse
import math
import re
import sys
import time
from collections import Counter, defaultdict

SPARE = re.compile(r"spare_c(\d\d)_")
TIE_NET = re.compile(r"spare_c(\d\d)_(one|zero)$")
TIE_HIGH = "TIEHIx1_ASAP7_75t_L"
TIE_LOW = "TIELOx1_ASAP7_75t_L"
PLACED = ("PLACED", "FIXED", "FIRM")
SRAMS = ("fakeram", "fakeregfile")
NOT_COUNTED = ("FILLER", "TAPCELL", "DECAP") + SRAMS
TURNED = ("W", "E", "FW", "FE")

# Units by the top scope of an instance name
UNITS = (
    ("u_ingress", "ingress"),
    ("g_engine", "header_engine"),
    ("u_sid_lookup", "sid_lookup"),
    ("u_flood_pruner", "flood_pruner"),
    ("u_copy_sequencer", "copy_sequencer"),
    ("u_repl_buffer", "repl_buffer"),
    ("u_strip_rewrite", "strip_rewrite"),
    ("u_cfg_regs", "cfg_regs"),
    ("u_ahb_slave", "ahb_slave"),
)
UNIT_OF_SCOPE = dict(UNITS)
SCOPE = re.compile(r"[^./\[$]*")


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def scope_of(name):
    return SCOPE.match(name).group()


def unit_of(name):
    unit = UNIT_OF_SCOPE.get(scope_of(name))
    if unit is None and "u_header_engine" in name:
        unit = "header_engine"
    return unit


# Cell LEFs
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        try:
            with open(path) as text:
                for line in text:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        macro = words[1]
                        masters[macro] = {"size": None, "pins": {}}
                        pin = None
                    elif macro is None:
                        continue
                    elif words[0] == "CLASS" and pin is None:
                        masters[macro]["class"] = words[1].rstrip(";")
                    elif words[0] == "SIZE" and pin is None:
                        masters[macro]["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN":
                        pin = words[1]
                        masters[macro]["pins"][pin] = None
                    elif words[0] == "DIRECTION" and pin:
                        masters[macro]["pins"][pin] = words[1]
                    elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                        del masters[macro]["pins"][pin]
                        pin = None
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = pin = None
        except (OSError, ValueError, IndexError) as error:
            raise ReadError(f"{path}: {error}")
    if not masters:
        raise ReadError("no MACRO in the LEFs given")
    return masters


# DEF components and net connections
def component_statement(tokens):
    if len(tokens) < 4 or tokens[0] != "-":
        return None
    status = x = y = orient = None
    for index in range(3, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in PLACED + ("COVER",):
            status = tokens[index + 1]
            place = tokens[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                return None
            x, y, orient = int(place[1]), int(place[2]), place[4]
            break
        if tokens[index] == "+" and tokens[index + 1] == "UNPLACED":
            status = "UNPLACED"
            break
    return unescape(tokens[1]), (tokens[2], status, x, y, orient)


def net_statement(tokens):
    """Connections of a net, or None while the list of them runs on to the next line."""
    pins = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                return None
            inside = tokens[index + 1:close]
            if len(inside) < 2:
                raise ReadError(f"net {tokens[1]} has an empty connection")
            pins.append((unescape(inside[0]), unescape(inside[1])))
            index = close + 1
        elif token in ("+", ";"):
            return unescape(tokens[1]), pins
        else:
            raise ReadError(f"net {tokens[1]} has an unread word {token}")
    return None


def read_def(path):
    units = None
    components = {}
    nets = {}
    declared = {}
    section = None
    pending = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped[0] == "#":
                continue

            if section is None:
                words = stripped.split()
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if stripped.startswith("END "):
                if stripped.split()[1] == section:
                    if pending:
                        raise ReadError(f"line {number}: {section} ends inside a statement")
                    section = None
                continue

            if section == "COMPONENTS":
                pending.extend(stripped.split())
                if pending[-1] != ";":
                    continue
                parsed = component_statement(pending)
                if parsed is None:
                    raise ReadError(f"line {number}: unread component {' '.join(pending[:3])}")
                components[parsed[0]] = parsed[1]
                pending = []
                continue

            # Routing of a net follows its connections on lines that never start with a dash
            if not pending and not stripped.startswith("- "):
                continue
            words = stripped.split()
            pending.extend(words)
            if "+" not in words and ";" not in words:
                continue
            parsed = net_statement(pending)
            if parsed is not None:
                if parsed[0] in nets:
                    raise ReadError(f"line {number}: net {parsed[0]} given twice")
                nets[parsed[0]] = parsed[1]
                pending = []

    if section is not None:
        raise ReadError(f"{section} has no END")
    if units is None:
        raise ReadError("no UNITS DISTANCE MICRONS")
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if name not in declared:
            raise ReadError(f"no {name} section")
        if len(found) != declared[name]:
            raise ReadError(f"{name} declares {declared[name]} and holds {len(found)}")
    return units, components, nets


# Nearest point by a uniform grid
class Nearest:
    def __init__(self, points, step):
        self.step = step
        self.cells = defaultdict(list)
        for point in points:
            self.cells[(math.floor(point[0] / step), math.floor(point[1] / step))].append(point)
        if self.cells:
            columns = [key[0] for key in self.cells]
            rows = [key[1] for key in self.cells]
            self.bounds = (min(columns), min(rows), max(columns), max(rows))

    def find(self, x, y):
        if not self.cells:
            return None, math.inf
        column, row = math.floor(x / self.step), math.floor(y / self.step)
        reach = max(abs(column - self.bounds[0]), abs(column - self.bounds[2]),
                    abs(row - self.bounds[1]), abs(row - self.bounds[3]))
        best, best_distance = None, math.inf
        for ring in range(reach + 1):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if ring and abs(i - column) != ring and abs(j - row) != ring:
                        continue
                    for point in self.cells.get((i, j), ()):
                        distance = math.hypot(point[0] - x, point[1] - y)
                        if distance < best_distance:
                            best, best_distance = point, distance
            # Points beyond this ring lie at least ring steps away
            if best_distance <= ring * self.step:
                break
        return best, best_distance


# Likely fixes
#
# One fix a line: a name, a regular expression over register instance names
# (the registers whose D logic the fix changes), the reach in um and the gates
# that it needs, each as MASTERS:COUNT, where MASTERS names one or more cell
# masters without the library suffix, joined by '|'. A fix is met when the
# clusters whose centre lies within its reach of at least one of its registers
# hold its gates, each gate counted once, taken in the order given. Each fix
# is judged alone, as the plan is for one fix in metal at a time.
#
# A line 'miss NAME REASON' lists a fix that the layout is known to miss. A
# listed miss is reported and does not fail the check; a listed fix that is
# met, or a miss of a fix not given, fails it.
def read_fixes(path):
    fixes = []
    misses = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "miss":
                if len(words) < 3:
                    raise ReadError(f"{path} line {number}: a listed miss needs a fix name and a reason")
                misses[words[1]] = " ".join(words[2:])
                continue
            if len(words) < 4:
                raise ReadError(f"{path} line {number}: a fix needs a name, a pattern, a reach and gates")
            try:
                pattern = re.compile(words[1])
                reach = float(words[2])
                needs = []
                for word in words[3:]:
                    kinds, count = word.rsplit(":", 1)
                    needs.append((kinds.split("|"), int(count)))
            except (re.error, ValueError) as error:
                raise ReadError(f"{path} line {number}: {error}")
            fixes.append((words[0], pattern, reach, needs))
    if not fixes:
        raise ReadError(f"{path}: no fix given")
    unknown = sorted(set(misses) - {fix[0] for fix in fixes})
    if unknown:
        raise ReadError(f"{path}: listed misses of fixes not given: {', '.join(unknown)}")
    return fixes, misses


# Spares that a fix in metal took, one instance a line
def read_used(path):
    used = []
    with open(path) as text:
        for line in text:
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise ReadError(f"{path}: one instance a line, not {' '.join(words)}")
            used.extend(unescape(word) for word in words)
    return used


class Results:
    def __init__(self):
        self.failed = []

    def report(self, key, title, ok, detail, problems=()):
        print(f"{'PASS' if ok else 'FAIL'}  {key} {title}: {detail}")
        for problem in problems[:12]:
            print(f"      {problem}")
        if len(problems) > 12:
            print(f"      and {len(problems) - 12} more")
        if not ok:
            self.failed.append(key)


# Chain neighbours of each instance on a scan chain: the instance before it,
# or the scan_in port, and the one after it, or the scan_out port
def read_chain_links(path):
    links = {}
    chain = None
    order = []

    def close():
        for position, name in enumerate(order):
            before = order[position - 1] if position else ("PIN", chain[0])
            after = order[position + 1] if position + 1 < len(order) else ("PIN", chain[1])
            links[name] = (before, after)

    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if chain:
                    close()
                if len(words) < 6:
                    raise ReadError(f"{path} line {number}: a chain line needs its ports")
                chain = (words[4], words[5])
                order = []
            elif chain and len(words) >= 3 and words[0].isdigit():
                order.append(words[1].replace("\\", ""))
            else:
                raise ReadError(f"{path} line {number}: not a chain line or a chain member")
    if chain:
        close()
    if not links:
        raise ReadError(f"{path}: no chain member")
    return links


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeatable")
    parser.add_argument("--table", help="spare cell table to write")
    parser.add_argument("--summary", help="key value summary to write")
    parser.add_argument("--max-distance", type=float, default=30.0,
                        help="most um from a register to its nearest cluster")
    parser.add_argument("--min-pct", type=float, default=0.8)
    parser.add_argument("--max-pct", type=float, default=1.5)
    parser.add_argument("--fixes", help="likely fixes: name, register pattern, reach in um and the gates they need")
    parser.add_argument("--used", help="spares that a fix in metal took, one instance a line")
    parser.add_argument("--chains", help="scan chain file; spare flops on a chain take SI, SE and QN from it")
    parser.add_argument("--no-misses", action="store_true",
                        help="take the listed misses as fixes that the layout must meet")
    parser.add_argument("--macro-outline", type=float,
                        help="count a unit's SRAMs also by points this many um apart on their outlines, as the flow does")
    args = parser.parse_args()

    start = time.time()
    try:
        masters = read_lefs(args.lef)
        fixes, misses = read_fixes(args.fixes) if args.fixes else ([], {})
        used_list = read_used(args.used) if args.used else []
        links = read_chain_links(args.chains) if args.chains else {}
        if args.no_misses:
            misses = {}
        units, components, nets = read_def(args.def_file)
    except (OSError, ValueError, IndexError, ReadError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        sys.exit(2)
    unknown = sorted({master for master, *_ in components.values()
                      if (master not in masters or masters[master]["size"] is None) and not master.startswith(SRAMS)})
    if unknown:
        print(f"FAIL  cannot read the inputs: no LEF for {len(unknown)} masters, first {', '.join(unknown[:5])}")
        sys.exit(2)
    strays = sorted({inst for pins in nets.values() for inst, _ in pins if inst != "PIN" and inst not in components})
    if strays:
        print(f"FAIL  cannot read the inputs: nets name {len(strays)} components missing from COMPONENTS, "
              f"first {strays[0]}")
        sys.exit(2)
    read_seconds = time.time() - start
    print(f"read {args.def_file}: {len(components)} components, {len(nets)} nets in {read_seconds:.1f} s")

    def pins_of(master, direction):
        return [pin for pin, way in masters.get(master, {"pins": {}})["pins"].items() if way == direction]

    def direction_of(inst, pin):
        if inst == "PIN":
            return None
        return masters.get(components[inst][0], {"pins": {}})["pins"].get(pin)

    def is_register(master):
        pins = masters.get(master, {"pins": {}})["pins"]
        return "CLK" in pins and ("Q" in pins or "QN" in pins)

    def box(name):
        master, _, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in TURNED:
            width, height = height, width
        return x / units, y / units, x / units + width, y / units + height

    def centre(name):
        left, bottom, right, top = box(name)
        return (left + right) / 2, (bottom + top) / 2

    # Spares and their clusters
    spares = {}
    misnamed = []
    for name in components:
        match = SPARE.match(name)
        if match:
            spares[name] = match.group(1)
        elif name.startswith("spare"):
            misnamed.append(name)
    clusters = defaultdict(list)
    for name, cluster in spares.items():
        clusters[cluster].append(name)
    ties = {}
    for cluster in clusters:
        for suffix in ("tiehi", "tielo"):
            ties[f"spare_c{cluster}_{suffix}"] = cluster
    logic = sorted(name for name in spares if name not in ties)
    used = set(used_list) & set(logic)
    left_out = f" ({len(used)} used {'cell' if len(used) == 1 else 'cells'} left out)" if args.used else ""

    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                net_of[(inst, pin)] = net

    # Registers and their units
    registers = []
    unit_registers = Counter()
    unmapped = Counter()
    unplaced_registers = []
    for name, (master, status, x, y, _) in components.items():
        if name in spares or not is_register(master):
            continue
        unit = unit_of(name)
        unit_registers[unit] += 1
        if unit is None:
            unmapped[scope_of(name)] += 1
        if x is None or status == "UNPLACED":
            unplaced_registers.append(name)
            continue
        registers.append((*centre(name), name, unit))
    # A place belongs to the unit of the nearest cell that carries a unit's name, logic or register, as in the
    # flow, so that the replication buffer, with one register of its own, counts by its logic.
    unit_cells = []
    for name, (master, status, x, y, _) in components.items():
        if name in spares or x is None or status == "UNPLACED" or master not in masters:
            continue
        unit = unit_of(name)
        if unit:
            unit_cells.append((*centre(name), name, unit))
            if args.macro_outline and masters[master].get("class") == "BLOCK":
                left, bottom, right, top = box(name)
                x = left
                while x <= right:
                    unit_cells += [(x, bottom, name, unit), (x, top, name, unit)]
                    x += args.macro_outline
                y = bottom + args.macro_outline
                while y < top:
                    unit_cells += [(left, y, name, unit), (right, y, name, unit)]
                    y += args.macro_outline
    near_unit = Nearest(unit_cells, 5.0)

    def nearest_unit(x, y):
        register, _ = near_unit.find(x, y)
        return register[3] if register else "none"

    results = Results()
    nothing = "nothing to check, no spare cells in the layout"

    # a. inputs tied, flop clocks on clock nets
    #
    # A net counts as a clock net when it also reaches the CLK pin of a register that is not a spare, or when it is
    # driven by a cell of the clock tree (instance clkbuf* or clkload*) or by a clock gate (master ICG*).
    def is_clock_net(net, spare):
        for inst, pin in nets[net]:
            if inst == spare or inst == "PIN":
                continue
            master = components[inst][0]
            if pin == "CLK" and inst not in spares and is_register(master):
                return True
            tree = inst.startswith(("clkbuf", "clkload")) or master.startswith("ICG")
            if tree and direction_of(inst, pin) == "OUTPUT":
                return True
        return False

    problems = []
    for cluster in sorted(clusters):
        for suffix, master in (("tiehi", TIE_HIGH), ("tielo", TIE_LOW)):
            name = f"spare_c{cluster}_{suffix}"
            if name not in components:
                problems.append(f"cluster c{cluster} has no {name}")
            elif components[name][0] != master:
                problems.append(f"{name} is {components[name][0]}, not {master}")
    # A spare flop on a scan chain takes SI from its chain predecessor's QN, or
    # the scan_in port, and SE from the scan flops' enable net. Hold and
    # timing repair may put buffers or pairs of inverters into either link, so
    # a link is followed through them and must keep its polarity.
    net_pins = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_pins[(inst, pin)] = net

    def link_cell(inst):
        if inst not in components or inst in spares:
            return None
        master = components[inst][0]
        return "buffer" if master.startswith(("HB", "BUF")) else "inverter" if master.startswith("INV") else None

    def link_source(net):
        inverted = False
        for _ in range(20):
            drivers = [(inst, pin) for inst, pin in nets.get(net, []) if inst == "PIN" or direction_of(inst, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None, inverted
            inst, pin = drivers[0]
            kind = link_cell(inst)
            if kind is None:
                return drivers[0], inverted
            inverted ^= kind == "inverter"
            net = net_pins.get((inst, "A"))
        return None, inverted

    def link_ends(net, inverted=False):
        ends = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or direction_of(inst, pin) != "OUTPUT":
                kind = link_cell(inst)
                if kind and pin == "A":
                    ends.extend(link_ends(net_pins.get((inst, "Y")), inverted ^ (kind == "inverter")))
                else:
                    ends.append(f"{inst} {pin}" + (" inverted" if inverted else ""))
        return ends

    def chain_source_ok(name, net):
        link = links[name][0]
        source, inverted = link_source(net)
        return not inverted and (source == ("PIN", link[1]) if isinstance(link, tuple) else source == (link, "QN"))

    enable_nets = {net for net, pins in nets.items()
                   if any(inst not in spares and pin == "SE" for inst, pin in pins if inst != "PIN")}
    stitched = sorted(name for name in logic if name in links and "_sdff_" in name)
    # A spare that a fix took keeps only its clock: the fix wires its other inputs.
    tied = clocked = flops = 0
    for name in logic:
        cluster = spares[name]
        master = components[name][0]
        inputs = pins_of(master, "INPUT")
        is_flop = "CLK" in inputs
        flops += is_flop
        if is_flop != ("_sdff_" in name):
            problems.append(f"{name} is {master}, against its name")
        one, zero = f"spare_c{cluster}_one", f"spare_c{cluster}_zero"
        for pin in inputs:
            net = net_of.get((name, pin))
            if is_flop and pin == "CLK":
                if net is None:
                    problems.append(f"{name} CLK open")
                elif is_clock_net(net, name):
                    clocked += 1
                else:
                    problems.append(f"{name} CLK on {net}, not a clock net")
            elif name in used:
                continue
            elif name in stitched and pin == "SI":
                if net is None or not chain_source_ok(name, net):
                    problems.append(f"{name} SI on {net}, not on its chain predecessor's output")
            elif name in stitched and pin == "SE":
                if net not in enable_nets:
                    problems.append(f"{name} SE on {net}, not on the scan flops' enable")
            elif net is None:
                problems.append(f"{name} {pin} open")
            elif net == zero or (net == one and not is_flop):
                tied += 1
            else:
                problems.append(f"{name} {pin} on {net}, not on {zero if is_flop else one + ' or ' + zero}")
    if not spares:
        results.report("a", "spare inputs tied", False, nothing)
    else:
        results.report("a", "spare inputs tied", not problems,
                       f"{tied} inputs tied on {len(logic) - len(used)} cells{left_out}, "
                       f"{clocked} of {flops} flop clocks on clock nets"
                       + (f", {len(stitched)} flops on scan chains" if args.chains else "")
                       + (f", {len(problems)} faults" if len(problems) > 1 else ", 1 fault" if problems else ""),
                       problems)

    # b. outputs unloaded
    def loads_of(name, pin):
        net = net_of.get((name, pin))
        if net is None:
            return net, []
        return net, [f"{inst} {other}" for inst, other in nets[net] if (inst, other) != (name, pin)]

    problems = []
    outputs = 0
    for name in logic:
        if name in used:
            continue
        for pin in pins_of(components[name][0], "OUTPUT"):
            outputs += 1
            net, others = loads_of(name, pin)
            if name in stitched and pin == "QN":
                after = links[name][1]
                expected = [f"PIN {after[1]}"] if isinstance(after, tuple) else [f"{after} SI"]
                ends = sorted(link_ends(net)) if net else []
                if ends != expected:
                    problems.append(f"{name} QN on {net} reaches {', '.join(ends[:3]) or 'nothing'}, "
                                    f"not only its chain successor's {expected[0]}")
            elif others:
                problems.append(f"{name} {pin} on {net} reaches {', '.join(others[:3])}")
    if not spares:
        results.report("b", "spare outputs unloaded", False, nothing)
    else:
        results.report("b", "spare outputs unloaded", not problems,
                       f"{outputs - len(problems)} of {outputs} outputs unloaded{left_out}", problems)

    # c. tie nets load only their own cluster
    problems = []
    tie_nets = {f"spare_c{cluster}_{kind}" for cluster in clusters for kind in ("one", "zero")}
    tie_nets |= {net for net in nets if TIE_NET.match(net)}
    loads = 0
    for net in sorted(tie_nets):
        cluster, kind = TIE_NET.match(net).groups()
        tie = f"spare_c{cluster}_{'tiehi' if kind == 'one' else 'tielo'}"
        driver = (tie, "H" if kind == "one" else "L")
        if net not in nets:
            problems.append(f"{net} missing")
            continue
        if tie in components and net_of.get(driver) != net:
            problems.append(f"{tie} {driver[1]} drives {net_of.get(driver, 'nothing')}, not {net}")
        for inst, pin in nets[net]:
            if (inst, pin) == driver:
                continue
            if inst in spares and spares[inst] == cluster and inst not in ties and direction_of(inst, pin) == "INPUT":
                loads += 1
            else:
                problems.append(f"{net} reaches {inst} {pin}")
    if not spares:
        results.report("c", "tie nets load their own cluster only", False, nothing)
    else:
        results.report("c", "tie nets load their own cluster only", not problems,
                       f"{len(tie_nets)} tie nets, {loads} spare inputs", problems)

    # d. every register near a cluster
    #
    # A cluster stands at the centre of the bounding box of all its cells, ties included.
    places = {}
    for cluster, names in clusters.items():
        boxes = [box(name) for name in names if components[name][2] is not None]
        if boxes:
            places[cluster] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                               (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    near_cluster = Nearest([(x, y, cluster) for cluster, (x, y) in places.items()], 20.0)
    farthest, farthest_register = -1.0, None
    far = []
    for x, y, name, _ in registers:
        _, distance = near_cluster.find(x, y)
        if distance > farthest:
            farthest, farthest_register = distance, name
        if distance > args.max_distance:
            far.append((distance, name))
    far.sort(reverse=True)
    problems = [f"{name} unplaced" for name in unplaced_registers]
    problems += [f"{name} {distance:.1f} um" for distance, name in far]
    if not places:
        results.report("d", "registers near a cluster", False,
                       f"no placed cluster for {len(registers)} registers")
    else:
        results.report("d", "registers near a cluster", not problems,
                       f"largest {farthest:.1f} um (at most {args.max_distance:g}) at {farthest_register}, "
                       f"{len(far)} of {len(registers)} registers farther", problems)

    # e. every unit near a cluster
    cluster_units = {cluster: nearest_unit(x, y) for cluster, (x, y) in places.items()}
    covered = sorted(set(cluster_units.values()) - {"none"})
    missing = [unit for _, unit in UNITS if unit not in covered]
    results.report("e", "every unit has a cluster", bool(places) and not missing,
                   f"{len(covered)} of {len(UNITS)} units over {len(places)} cluster{'' if len(places) == 1 else 's'}"
                   + (f", none for {', '.join(missing)}" if missing else ""))

    # f. spare share of the placed cells
    counted = sum(1 for name, (master, *_) in components.items()
                  if not master.startswith(NOT_COUNTED) and name not in ties)
    percent = 100.0 * len(logic) / counted if counted else 0.0
    results.report("f", "spare share", counted > 0 and args.min_pct <= percent <= args.max_pct,
                   f"{len(logic)} spare cells of {counted} placed cells, {percent:.2f}% "
                   f"(from {args.min_pct:g}% to {args.max_pct:g}%)")

    # g. spares placed, at least one cluster
    problems = [f"{name} {components[name][1] or 'without status'}" for name in sorted(spares)
                if components[name][1] not in PLACED]
    problems += [f"{name} is not named spare_cNN_" for name in sorted(misnamed)]
    if not clusters:
        results.report("g", "spares placed", False, "no spare cells and no cluster in the layout", problems)
    else:
        results.report("g", "spares placed", not problems,
                       f"{len(spares) - len(problems)} of {len(spares)} spares placed in {len(clusters)} "
                       f"cluster{'s' if len(clusters) > 1 else ''}",
                       problems)

    # h. likely fixes within reach
    def kind_of(master):
        return master.split("_ASAP7")[0]

    fix_rows = []
    listed = []
    if fixes:
        problems = []
        cluster_kinds = {cluster: Counter(kind_of(components[name][0]) for name in names if name not in ties)
                         for cluster, names in clusters.items()}
        for name, pattern, reach, needs in fixes:
            targets = [(x, y) for x, y, register, _ in registers if pattern.search(register)]
            if not targets:
                problems.append(f"{name}: no register matches {pattern.pattern}")
                fix_rows.append((name, 0, 0, "no registers"))
                continue
            near = sorted(cluster for cluster, (cx, cy) in places.items()
                          if any(math.hypot(cx - x, cy - y) <= reach for x, y in targets))
            pool = Counter()
            for cluster in near:
                pool.update(cluster_kinds[cluster])
            short = []
            for kinds, count in needs:
                have = 0
                for kind in kinds:
                    take = min(pool[kind], count - have)
                    pool[kind] -= take
                    have += take
                if have < count:
                    short.append(f"{'|'.join(kinds)} {have} of {count}")
            found = f"{len(near)} clusters within {reach:g} um of {len(targets)} registers"
            if short and name in misses:
                listed.append(f"{name}: {found}, short of {', '.join(short)} (listed miss: {misses[name]})")
            elif short:
                problems.append(f"{name}: {found}, short of {', '.join(short)}")
            elif name in misses:
                problems.append(f"{name}: {found}, met, but listed as a miss")
            fix_rows.append((name, len(targets), len(near), ", ".join(short) or "met"))
        met = sum(1 for row in fix_rows if row[3] == "met")
        results.report("h", "likely fixes within reach", not problems,
                       f"{met} of {len(fixes)} fixes find their gates, {len(listed)} listed misses",
                       problems + listed)

    # i. every spare listed as used is a spare that a fix wired
    #
    # A used spare drives a load, or has an input other than its clock off the
    # cluster's tie nets.
    if args.used:
        problems = []
        for name in used_list:
            if name not in components:
                problems.append(f"{name} is not in the layout")
            elif name not in logic:
                problems.append(f"{name} is not a spare gate or flop")
        for name in sorted(used):
            cluster = spares[name]
            master = components[name][0]
            ties_of_cluster = (f"spare_c{cluster}_one", f"spare_c{cluster}_zero")
            rewired = [pin for pin in pins_of(master, "INPUT")
                       if pin != "CLK" and net_of.get((name, pin)) not in ties_of_cluster]
            loaded = [pin for pin in pins_of(master, "OUTPUT") if loads_of(name, pin)[1]]
            if not rewired and not loaded:
                problems.append(f"{name} is listed as used, but its inputs are tied and its outputs unloaded")
        results.report("i", "used spares wired", not problems,
                       f"{len(used)} used: {', '.join(sorted(used)) or 'none'}", problems)

    # Table
    if args.table:
        try:
            with open(args.table, "w") as table:
                table.write(f"# Spare cell table written by scripts/spare_cells.py from {args.def_file}\n")
                table.write("instance master x_um y_um cluster nearest_unit clock_net use\n")
                digits = max(3, math.ceil(math.log10(units)))
                for name in sorted(spares, key=lambda name: (spares[name], name)):
                    master, _, x, y, _ = components[name]
                    clock = net_of.get((name, "CLK"), "-")
                    use = "tie" if name in ties else "used" if name in used else "free"
                    if x is None:
                        table.write(f"{name} {master} n/a n/a c{spares[name]} none {clock} {use}\n")
                        continue
                    table.write(f"{name} {master} {x / units:.{digits}f} {y / units:.{digits}f} "
                                f"c{spares[name]} {nearest_unit(*centre(name))} {clock} {use}\n")
        except OSError as error:
            print(f"FAIL  cannot write the table: {error}")
            sys.exit(2)

    # Summary
    by_master = Counter(components[name][0] for name in logic)
    summary = [
        ("clusters", len(clusters)),
        ("spare_cells", len(logic)),
        ("spare_cells_used", len(used)),
        ("spares_used", ",".join(sorted(used)) or "none"),
        *((f"spare_cells.{master}", count) for master, count in sorted(by_master.items())),
        ("spare_pct", f"{percent:.3f}"),
        ("placed_cells", counted),
        ("max_register_distance_um", f"{farthest:.2f}" if places and registers else "n/a"),
        ("max_register_distance_at", farthest_register if places and registers else "n/a"),
        ("units_covered", f"{len(covered)}/{len(UNITS)}"),
        ("units_missing", ",".join(missing) or "none"),
        *((f"registers.{unit}", unit_registers[unit]) for _, unit in UNITS),
        ("registers.no_unit", unit_registers[None]),
        ("no_unit_prefixes", ",".join(f"{scope}:{count}" for scope, count in sorted(unmapped.items())) or "none"),
        *((f"fix.{name}", f"{count} registers, {near} clusters, {state}".replace(" ", "_"))
          for name, count, near, state in fix_rows),
        ("checks_failed", ",".join(results.failed) or "none"),
    ]
    print()
    for key, value in summary:
        print(f"{key} {value}")
    if args.summary:
        try:
            with open(args.summary, "w") as text:
                text.write(f"# Spare cell summary written by scripts/spare_cells.py from {args.def_file}\n")
                text.writelines(f"{key} {value}\n" for key, value in summary)
        except OSError as error:
            print(f"FAIL  cannot write the summary: {error}")
            sys.exit(2)
    print(f"\n{'FAIL' if results.failed else 'PASS'}  spare cells, {time.time() - start:.1f} s")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
