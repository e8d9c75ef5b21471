#!/usr/bin/env python3
"""Find the nets and spare cells of the routing-header fix in a routed slider_decap layout, and write the plan."""

import argparse
import collections
import glob
import gzip
import json
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"DFF|SDF|ICG|DLL|fakeram|fakeregfile|TIE")
ENGINE_SLOT = re.compile(r"g_engine\[(\d+)\]\.u_header_engine\.g_slot\[(\d+)\]\.(\w+)_q")
ENGINE_HOT = re.compile(r"g_engine\[(\d+)\]\.u_header_engine\.pos_hot\[(\d+)\]")
ENGINE_ROUTING = re.compile(r"g_engine\[(\d+)\]\.u_header_engine\.cur_routing")
SPARE = re.compile(r"spare_c(\d\d)_(\w+?)_(\d+)$")
DBU = 1000.0


class Netlist:
    """Cells, pins and nets of the connectivity dump that the stage writes."""

    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        with open(path) as dump:
            for line in dump:
                words = line.split()
                if not words:
                    continue
                if words[0] == "P":
                    self.ports[words[1]] = (words[2], words[3])
                    continue
                name = words[1].replace("\\", "")
                pins = {}
                for field in words[5:]:
                    pin, direction, net = field.split(":", 2)
                    pins[pin] = (direction, net)
                    if direction == "O":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                self.cells[name] = {"master": words[2], "x": int(words[3]), "y": int(words[4]), "pins": pins,
                                    "raw": words[1]}

    def master(self, cell):
        return self.cells[cell]["master"]

    def net(self, cell, pin):
        return self.cells[cell]["pins"][pin][1]

    def output(self, cell):
        nets = [net for direction, net in self.cells[cell]["pins"].values() if direction == "O"]
        return nets[0] if nets else None

    def inputs(self, cell):
        return [net for direction, net in self.cells[cell]["pins"].values() if direction == "I"]

    def is_stop(self, cell):
        return bool(SEQUENTIAL.search(self.master(cell)))

    def leaves(self, net):
        found, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or self.is_stop(source[0]):
                found.add(current)
            else:
                stack.extend(self.inputs(source[0]))
        return found

    def source_cell(self, net):
        source = self.driver.get(net)
        return source[0] if source else net


class Functions:
    """Output functions of the kit's cells, from the typical Liberty files."""

    def __init__(self, platform_dir):
        self.functions = {}
        pattern = os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_*_TT_nldm_2*.lib*")
        for path in glob.glob(pattern):
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as library:
                for line in library:
                    match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                    if match and cell:
                        text = match.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                        self.functions.setdefault(cell, {})[pin] = compile(text.strip(), cell, "eval")
        if not self.functions:
            sys.exit(f"no Liberty functions under {pattern}")

    def evaluate(self, netlist, net, values, memo):
        if net in memo:
            return memo[net]
        if net in values:
            return values[net]
        cell, pin = netlist.driver[net]
        inputs = {name: self.evaluate(netlist, source, values, memo)
                  for name, (direction, source) in netlist.cells[cell]["pins"].items() if direction == "I"}
        result = bool(eval(self.functions[netlist.master(cell)][pin], {}, inputs))
        memo[net] = result
        return result


def register_net(netlist, pattern):
    """Output net of the one register whose name matches, with its polarity against the register's value."""
    cells = [cell for cell in netlist.cells if re.fullmatch(pattern, cell) and netlist.is_stop(cell)]
    if len(cells) != 1:
        sys.exit(f"expected one register matching {pattern}, found {len(cells)}")
    pins = netlist.cells[cells[0]]["pins"]
    if "QN" in pins:
        return cells[0], pins["QN"][1], True
    return cells[0], pins["Q"][1], False


def engine_root(netlist, functions, engine, field, draws):
    """The first net that sees every slot of a field, checked to be cur_routing & ~field at the walk position."""
    slots = {}
    hot = {}
    routing = None
    for cell in netlist.cells:
        match = ENGINE_SLOT.match(cell)
        if match and int(match.group(1)) == engine and match.group(3) == field and netlist.is_stop(cell):
            slots[netlist.output(cell)] = int(match.group(2))
        match = ENGINE_HOT.match(cell)
        if match and int(match.group(1)) == engine and netlist.is_stop(cell):
            hot[netlist.output(cell)] = int(match.group(2))
        match = ENGINE_ROUTING.match(cell)
        if match and int(match.group(1)) == engine and netlist.is_stop(cell):
            routing = netlist.output(cell)
    if len(slots) != 27 or len(hot) != 27 or routing is None:
        sys.exit(f"engine {engine}: found {len(slots)} {field} slots, {len(hot)} position bits, "
                 f"cur_routing {'found' if routing else 'missing'}")

    support = collections.defaultdict(set)
    frontier = []
    for net in slots:
        support[net].add(net)
        frontier.append(net)
    while frontier:
        following = []
        for net in frontier:
            for cell, _ in netlist.loads.get(net, []):
                if netlist.is_stop(cell):
                    continue
                output = netlist.output(cell)
                before = len(support[output])
                support[output] |= support[net]
                if len(support[output]) > before:
                    following.append(output)
        frontier = following
    full = [net for net, seen in support.items() if len(seen) == len(slots)]
    roots = [net for net in full
             if not any(len(support.get(source, ())) == len(slots) for source in netlist.inputs(netlist.driver[net][0]))]
    if len(roots) != 1:
        sys.exit(f"engine {engine}: {len(roots)} nets first see every {field} slot: {roots}")
    root = roots[0]

    # The root must be cur_routing & ~field[pos] for a one-hot position
    leaves = netlist.leaves(root)
    unknown = leaves - set(slots) - set(hot) - {routing}
    if unknown:
        sys.exit(f"engine {engine}: the {field} root {root} also depends on {sorted(unknown)}")
    generator = random.Random(engine)
    for _ in range(draws):
        position = generator.randrange(5, 32)
        current_routing = generator.random() < 0.5
        values = {routing: not current_routing}
        value_here = None
        for net, slot in slots.items():
            value = generator.random() < 0.5
            values[net] = not value
            if slot == position:
                value_here = value
        for net, slot in hot.items():
            values[net] = slot != position
        expected = current_routing and not value_here
        if functions.evaluate(netlist, root, values, {}) != expected:
            sys.exit(f"engine {engine}: the {field} root {root} is not cur_routing & ~{field} at the position")
    return root


def address_nets(netlist, functions, draws):
    """Nets of page 0 and of word 1 of the configuration address, both true."""
    address = {}
    for cell in netlist.cells:
        match = re.fullmatch(r"u_ahb_slave\.req_addr\[(\d+)\]\$\w+", cell)
        if match and netlist.is_stop(cell):
            address[netlist.output(cell)] = int(match.group(1))
    if sorted(address.values()) != list(range(2, 16)):
        sys.exit(f"request address bits found: {sorted(address.values())}")
    candidates, stack = set(), list(address)
    while stack:
        net = stack.pop()
        for cell, _ in netlist.loads.get(net, []):
            if netlist.is_stop(cell):
                continue
            output = netlist.output(cell)
            if output not in candidates and netlist.leaves(output) <= set(address):
                candidates.add(output)
                stack.append(output)
    generator = random.Random(7)
    words = [generator.getrandbits(16) for _ in range(draws)]
    words += [generator.getrandbits(2) | (1 << 2) for _ in range(draws // 2)]
    words += [generator.getrandbits(8) for _ in range(draws // 2)]
    tests = {"page0": lambda a: (a >> 8) & 0xFF == 0, "word1": lambda a: (a >> 2) & 0x3F == 1}
    found = {}
    for name, test in tests.items():
        matches = []
        for net in sorted(candidates):
            if all(functions.evaluate(netlist, net, {q: not (a >> bit) & 1 for q, bit in address.items()}, {}) == test(a)
                   for a in words):
                matches.append(net)
        if not matches:
            sys.exit(f"no net gives {name} of the request address")
        found[name] = sorted(matches)
    return found


def load_condition(netlist, functions, data_net, state_net, draws):
    """Net that is true exactly when a hold-or-load register takes new data (its D no longer follows its own state)."""
    leaves = sorted(netlist.leaves(data_net))
    cone, stack = set(), [data_net]
    while stack:
        net = stack.pop()
        if net in cone or net in leaves:
            continue
        cone.add(net)
        stack.extend(netlist.inputs(netlist.driver[net][0]))
    generator = random.Random(11)
    samples = []
    for _ in range(draws):
        values = {net: generator.random() < 0.5 for net in leaves}
        memo_hold, memo_other = {}, {}
        first = functions.evaluate(netlist, data_net, dict(values, **{state_net: True}), memo_hold)
        second = functions.evaluate(netlist, data_net, dict(values, **{state_net: False}), memo_other)
        samples.append((first == second, memo_hold))
    if not any(loaded for loaded, _ in samples) or all(loaded for loaded, _ in samples):
        sys.exit("the load condition was never or always seen in the draws")
    matches = [net for net in sorted(cone) if state_net not in netlist.leaves(net)
               and all(memo[net] == loaded for loaded, memo in samples)]
    if not matches:
        sys.exit(f"no net of the cone of {data_net} is its load condition")
    return max(matches, key=lambda net: (len(netlist.loads[net]), net))


def spare_clusters(netlist):
    clusters = collections.defaultdict(lambda: {"cells": collections.defaultdict(list)})
    for cell, data in netlist.cells.items():
        match = SPARE.match(cell)
        if not match:
            continue
        cluster = clusters[match.group(1)]
        kind = match.group(2)
        if kind in ("tiehi", "tielo"):
            cluster[kind] = cell
            continue
        cluster["cells"][kind].append(cell)
    for number, cluster in clusters.items():
        for kind in cluster["cells"]:
            cluster["cells"][kind].sort()
        members = [netlist.cells[cell] for cells in cluster["cells"].values() for cell in cells]
        cluster["x"] = sum(member["x"] for member in members) / len(members)
        cluster["y"] = sum(member["y"] for member in members) / len(members)
        cluster["one"] = f"spare_c{number}_one"
        cluster["zero"] = f"spare_c{number}_zero"
    return clusters


def take(clusters, number, kinds):
    """Cells of the given kinds from one cluster, or None if it lacks any."""
    free = clusters[number]["cells"]
    need = collections.Counter(kinds)
    if any(len(free[kind]) < count for kind, count in need.items()):
        return None
    picked = {}
    for kind in kinds:
        picked.setdefault(kind, []).append(free[kind].pop(0))
    return picked


def distance(netlist, clusters, number, cells):
    x = sum(netlist.cells[cell]["x"] for cell in cells) / len(cells)
    y = sum(netlist.cells[cell]["y"] for cell in cells) / len(cells)
    return (abs(clusters[number]["x"] - x) + abs(clusters[number]["y"] - y)) / DBU


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="connectivity dump of the start layout")
    parser.add_argument("--engines", type=int, default=5)
    parser.add_argument("--chains", required=True, help="scan chain file of the start layout")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--draws", type=int, default=400)
    parser.add_argument("--dbu", type=int, required=True, help="database units per micron")
    parser.add_argument("--plan", required=True, help="plan to write, as JSON")
    parser.add_argument("--tcl", help="the same plan as a Tcl dict in the variable fix_plan")
    parser.add_argument("--find-only", action="store_true", help="find the nets and stop before choosing cells")
    parser.add_argument("--slack", help="setup slack in ps of each engine's walk step, 'ENGINE SLACK' a line")
    args = parser.parse_args()

    global DBU
    DBU = float(args.dbu)
    netlist = Netlist(args.dump)
    functions = Functions(args.platform)
    plan = {"engines": [], "control": {}}

    # Walk-step nets of each engine
    for engine in range(args.engines):
        type_root = engine_root(netlist, functions, engine, "type_ok", args.draws)
        zero_root = engine_root(netlist, functions, engine, "sl_zero", args.draws)
        driver, pin = netlist.driver[type_root]
        plan["engines"].append({"engine": engine, "type_net": type_root, "type_driver": driver, "type_pin": pin,
                                "zero_net": zero_root, "anchor": [driver] + [cell for cell, _ in netlist.loads[type_root]]})

    # Control word load, write data bit 17 and read data bit 17
    gates = [cell for cell in netlist.cells if re.fullmatch(r"u_cfg_regs\.u_control_gate\.\w+", cell)
             and netlist.master(cell).startswith("ICG")]
    if len(gates) != 1:
        sys.exit(f"expected one clock gate of the control word, found {gates}")
    control = plan["control"]
    control["load_net"] = netlist.net(gates[0], "ENA")
    prefix, _, _ = register_net(netlist, r"u_cfg_regs\.g_locator\[0\]\.g_prefix\[0\]\.value\[17\]\$\w+")
    control["write_net"] = netlist.net(prefix, "D")
    reset_cell, reset_net, _ = register_net(netlist, r"core_rst_pipe\[1\]\$\w+")
    data_cell, data_net, _ = register_net(netlist, r"u_ahb_slave\.req_wdata\[17\]\$\w+")
    scan_mode = netlist.ports.get("scan_mode", (None, "scan_mode"))[1]
    # write value = data unless the core reset is on (scan_mode low)
    for reset in (False, True):
        for data in (False, True):
            values = {reset_net: not reset, data_net: not data, scan_mode: False}
            if functions.evaluate(netlist, control["write_net"], values, {}) != (data and not reset):
                sys.exit(f"{control['write_net']} is not the write value's bit 17")
    read_cell, read_state, _ = register_net(netlist, r"u_cfg_regs\.ack_rdata\[17\]\$\w+")
    control["read_register"] = read_cell
    control["read_data_net"] = netlist.net(read_cell, "D")
    control["acknowledge_net"] = load_condition(netlist, functions, control["read_data_net"], read_state, args.draws * 5)
    write_cell, write_net, inverted = register_net(netlist, r"u_ahb_slave\.req_write\$\w+")
    if not inverted:
        sys.exit("the request's write flag has no inverted output")
    control["read_net"] = write_net
    address = address_nets(netlist, functions, args.draws)
    for name, nets in address.items():
        control[name] = nets[0]
    control["anchor"] = [gates[0], read_cell, netlist.source_cell(control["acknowledge_net"])]

    if args.find_only:
        with open(args.plan, "w") as output:
            json.dump(plan, output, indent=1, sort_keys=True)
        if args.tcl:
            with open(args.tcl, "w") as output:
                output.write(f"set fix_plan {tcl_value(plan)}\n")
        return

    # Engines with the least walk-step slack choose their cluster first
    slack = {}
    if args.slack:
        with open(args.slack) as slack_file:
            for line in slack_file:
                words = line.split()
                if len(words) == 2 and words[0].isdigit():
                    slack[int(words[0])] = float(words[1])
        if sorted(slack) != list(range(args.engines)):
            sys.exit(f"{args.slack} gives the slack of engines {sorted(slack)}")

    # Spare cells
    # The RH_STRICT flop, its hold select and the buffer back to the
    # configuration registers stand among the engines, whose walk step is a
    # one-cycle loop. The read-back gates stand at the configuration
    # registers, where the acknowledge path has slack for the long wire.
    clusters = spare_clusters(netlist)
    engine_anchor = [cell for entry in plan["engines"] for cell in entry["anchor"]]
    groups = (("state", ["sdff", "nand2", "oai21", "inv2", "inv2"], engine_anchor),
              ("read", ["nand2", "nand2", "nor2", "ao22"], control["anchor"]))
    control["cells"] = {}
    for group, kinds, anchor in groups:
        ranked = sorted(clusters, key=lambda number: distance(netlist, clusters, number, anchor))
        for number in ranked:
            picked = take(clusters, number, kinds)
            if picked:
                control[f"{group}_cluster"] = number
                control[f"{group}_distance_um"] = round(distance(netlist, clusters, number, anchor), 1)
                for kind, cells in picked.items():
                    control["cells"].setdefault(kind, []).extend(cells)
                control[f"{group}_cells"] = picked
                break
        else:
            sys.exit(f"no cluster holds the {group} cells of RH_STRICT")

    control["read_one"] = clusters[control["read_cluster"]]["one"]

    # Of the copies of the address decode, the one driven nearest the read gates
    for name, nets in address.items():
        control[name] = min(nets, key=lambda net: (distance(netlist, clusters, control["read_cluster"],
                                                            [netlist.driver[net][0]]), net))
    # An inverting gate with the cluster's INVx4 behind it is the fastest select
    # into the three loads of the old root, the AO22x1 the slowest
    choices = [["oai21", "inv4"], ["aoi22", "inv4"], ["oai22", "inv4"], ["oai21", "inv2"], ["aoi22", "inv2"],
               ["oai22", "inv2"], ["ao22"]]
    def order(entry):
        nearest = min(distance(netlist, clusters, number, entry["anchor"]) for number in clusters)
        return (slack.get(entry["engine"], 0.0), nearest)

    for entry in sorted(plan["engines"], key=order):
        entry["slack_before_ps"] = slack.get(entry["engine"])
        # The select drives the old root's loads and is driven from both
        # roots, so the wire to the loads counts fully and the wires from the
        # drivers by half. Each slower select counts as 4 um more.
        loads = entry["anchor"][1:]
        sources = [entry["type_driver"], netlist.driver[entry["zero_net"]][0]]

        def cost(number):
            return (distance(netlist, clusters, number, loads)
                    + 0.5 * sum(distance(netlist, clusters, number, [source]) for source in sources))

        options = sorted((cost(number) + 4.0 * rank, number, kinds)
                         for number in clusters for rank, kinds in enumerate(choices))
        for _, number, kinds in options:
            picked = take(clusters, number, kinds)
            if picked:
                entry["cluster"] = number
                entry["cells"] = picked
                entry["distance_um"] = round(distance(netlist, clusters, number, entry["anchor"]), 1)
                break
        else:
            sys.exit(f"engine {entry['engine']}: no cluster holds a select")

    # Scan: the core chain link that passes nearest the spare flop
    flop = control["state_cells"]["sdff"][0]
    chains, current = [], None
    with open(args.chains) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = {"index": int(words[1]), "domain": words[2], "flops": []}
                chains.append(current)
            else:
                current["flops"].append(words[1].replace("\\", ""))
    best = None
    fx, fy = netlist.cells[flop]["x"], netlist.cells[flop]["y"]
    for chain in chains:
        if chain["domain"] != "core":
            continue
        for position in range(len(chain["flops"]) - 1):
            first, second = chain["flops"][position], chain["flops"][position + 1]
            a, b = netlist.cells[first], netlist.cells[second]
            detour = (abs(a["x"] - fx) + abs(a["y"] - fy) + abs(b["x"] - fx) + abs(b["y"] - fy)
                      - abs(a["x"] - b["x"]) - abs(a["y"] - b["y"]))
            if best is None or detour < best[0]:
                best = (detour, chain["index"], position, first, second)
    if best is None:
        sys.exit("no core scan chain found")
    _, index, position, first, second = best
    plan["scan"] = {"chain": index, "after": position, "previous": first, "next": second,
                    "scan_in_net": netlist.net(second, "SI"), "scan_enable_net": netlist.net(second, "SE"),
                    "detour_um": round(best[0] / DBU, 1)}

    # Cells by their names in the database, with the escapes of hierarchy brackets
    plan["database_names"] = {cell: netlist.cells[cell]["raw"] for cell in sorted(referenced_cells(plan))}
    with open(args.plan, "w") as output:
        json.dump(plan, output, indent=1, sort_keys=True)
    if args.tcl:
        with open(args.tcl, "w") as output:
            output.write(f"set fix_plan {tcl_value(plan)}\n")
    print(json.dumps({key: value for key, value in plan.items() if key != "database_names"}, indent=1, sort_keys=True))


def referenced_cells(plan):
    cells = {plan["scan"]["previous"], plan["scan"]["next"], plan["control"]["read_register"]}
    cells.update(cell for cells in plan["control"]["cells"].values() for cell in cells)
    for entry in plan["engines"]:
        cells.add(entry["type_driver"])
        cells.update(cell for cells in entry["cells"].values() for cell in cells)
    return cells


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(key))} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[\w.:-]+", text):
        return text
    return "{" + text + "}"


if __name__ == "__main__":
    main()
