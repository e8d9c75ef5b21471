#!/usr/bin/env python3
"""Quiet supply-to-ground capacitance and leakage of the ASAP7 cells of a layout, simulated with ngspice."""

import argparse
import collections
import concurrent.futures
import csv
import math
import os
import random
import re
import subprocess
import sys
import time

EPILOG = """\
The cells are simulated from the kit's extracted netlists (asap7sc7p5t_28_{L,R,SL}.sp,
with wiring parasitics). --netlist schematic uses the .cdl files instead, which
lack the wiring capacitance, so INVx1 reads about half its Liberty input
capacitance there and the run fails the input check.

Normal run:
  scripts/cell_capacitance.py --def build/a0/final.def

Bad input, which must exit 1 without writing the table:
  scripts/cell_capacitance.py --def build/a0/final.def \\
      --models /opt/pdk/asap7/models/no_such_dir --output /tmp/cell_capacitance_bad.csv

With a wrong --osdi path the model cards are found but every ngspice run fails,
which also exits 1.
"""

parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF whose masters are characterized")
parser.add_argument("--output", default=os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "cell_capacitance.csv")))
parser.add_argument("--work", default="build/cell_capacitance", help="scratch folder for decks and logs")
parser.add_argument("--netlist", choices=["extracted", "schematic"], default="extracted")
parser.add_argument("--netlists", default="/opt/pdk/asap7/netlist", help="folder of the kit's cell netlists")
parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef", help="folder of the cell LEFs")
parser.add_argument("--models", default="/opt/pdk/asap7/models/ngspice", help="folder of the 7nm_{SS,TT,FF}.pm model cards")
parser.add_argument("--osdi", default="/opt/pdk/asap7/models/osdi/bsimcmg.osdi", help="compiled BSIM-CMG")
parser.add_argument("--ngspice", default="ngspice")
parser.add_argument("--jobs", type=int, default=4, help="parallel ngspice runs, at most 4")
parser.add_argument("--seed", type=int, default=7, help="seed of the state sample of cells with more than 4 inputs")
parser.add_argument("--timeout", type=float, default=900, help="seconds for one ngspice run")
args = parser.parse_args()

start = time.time()
jobs = max(1, min(args.jobs, 4))

CORNERS = [("SS", 0.63, 100), ("TT", 0.70, 25), ("FF", 0.77, 0)]
FLAVOURS = ["L", "R", "SL"]
DECAPS = [f"DECAPx{size}_ASAP7_75t_{flavour}" for size in (1, 2, 4, 6, 10) for flavour in FLAVOURS]
SKIPPED = re.compile(r"^(FILLER|TAPCELL|fakeram|fakeregfile)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
FREQUENCIES = [("100mhz", 1e8), ("1ghz", 1e9)]
ALL_STATES_LIMIT = 4
SAMPLED_STATES = 16

# Liberty input capacitance at TT (fF)
INPUT_CHECKS = [("INVx1_ASAP7_75t_L", 0.643), ("INVx13_ASAP7_75t_L", 7.77)]
INPUT_TOLERANCE = 0.30
INPUT_SWEEP_POINTS = 57

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", file=sys.stderr)


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    return match.group(1) if match else None


# Masters and instance counts from the DEF
def read_def(path):
    counts = collections.Counter()
    declared = None
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                if statement[0] == "-":
                    counts[statement[2]] += 1
                statement = []
    if declared is None:
        raise SystemExit(f"no COMPONENTS section in {path}")
    if sum(counts.values()) != declared:
        raise SystemExit(f"{path}: read {sum(counts.values())} components, the section declares {declared}")
    return counts


# Size and pin directions from the LEF
def read_lef(path):
    macros = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# Subcircuits of a kit netlist, rewritten for ngspice
def read_netlist(path):
    # BSIM-CMG comes in as an OSDI device, so transistors are N elements and take
    # nfin and l but no w. The extracted files carry layout coordinates as
    # $-comments, which are dropped.
    logical = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("*"):
                continue
            if line.startswith("+") and logical:
                logical[-1] += " " + line[1:]
            else:
                logical.append(line)

    subckts = {}
    name = None
    for line in logical:
        words = line.split("$", 1)[0].split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            name = words[1]
            subckts[name] = {"pins": words[2:], "elements": []}
        elif keyword == ".ends":
            name = None
        elif name is not None:
            subckts[name]["elements"].append(words)
    return subckts


def flatten(subckts, name, prefix="", mapping=None):
    elements = []
    mapping = mapping or {}

    def node(local):
        if local == "0" or local.lower() in ("vdd", "vss"):
            return mapping.get(local, mapping.get(local.upper(), local.upper()))
        return mapping.get(local, prefix + local)

    for words in subckts[name]["elements"]:
        kind = words[0][0].lower()
        if kind == "x":
            child = words[-1]
            child_map = dict(zip(subckts[child]["pins"], [node(word) for word in words[1:-1]]))
            elements += flatten(subckts, child, f"{prefix}{words[0]}.", child_map)
        elif kind == "m":
            elements.append(["m", prefix + words[0]] + [node(word) for word in words[1:5]] + words[5:])
        elif kind in "rc":
            elements.append([kind, prefix + words[0], node(words[1]), node(words[2]), words[3]])
        else:
            raise SystemExit(f"{name}: cannot handle '{' '.join(words)}'")
    return elements


def cell_subckt(subckts, master):
    # Wiring resistance is shorted, because its RC corner lies far above 1 GHz
    # and its milliohm pieces leave DC current errors larger than the leakage.
    pins = [pin.upper() if pin.lower() in ("vdd", "vss") else pin for pin in subckts[master]["pins"]]
    elements = flatten(subckts, master, mapping={pin: pin for pin in pins})
    parent = {}

    def root(node):
        while parent.get(node, node) != node:
            node = parent[node]
        return node

    for kind, _, first, second, *_ in elements:
        if kind != "r":
            continue
        first, second = root(first), root(second)
        if first == second:
            continue
        if first in pins and second in pins:
            raise SystemExit(f"{master}: pins {first} and {second} are joined by wiring")
        if second in pins or (first not in pins and second < first):
            first, second = second, first
        parent[second] = first

    def clean(name):
        return re.sub(r"[^A-Za-z0-9_]", "_", name)

    lines = [f".subckt {master} {' '.join(pins)}"]
    internal = set()
    for kind, name, *rest in elements:
        if kind == "m":
            nodes = [clean(root(node)) for node in rest[:4]]
            params = [word for word in rest[5:] if not word.lower().startswith("w=")]
            lines.append(" ".join(["N" + clean(name), *nodes, rest[4], *params]))
        elif kind == "c":
            nodes = [clean(root(node)) for node in rest[:2]]
            if nodes[0] != nodes[1]:
                lines.append(f"C{clean(name)} {nodes[0]} {nodes[1]} {rest[2]}")
        else:
            continue
        internal.update(node for node in nodes if node not in pins)
    lines.append(".ends")
    return "\n".join(lines), sorted(internal)


# Model cards with the series resistance inside the channel
def derive_models(work):
    # With rdsmod=0 and no sheet resistance the Verilog-A model keeps 1 mOhm
    # resistors to internal drain and source nodes, and Newton then settles on
    # points kilovolts off. With rdsmod=2 those nodes collapse and the 2 mOhm
    # move into the channel resistance.
    folder = os.path.join(work, "models")
    os.makedirs(folder, exist_ok=True)
    for corner, _, _ in CORNERS:
        try:
            with open(os.path.join(args.models, f"7nm_{corner}.pm")) as handle:
                card = handle.read()
        except OSError as error:
            raise SystemExit(f"cannot read the model card: {error}")
        card, count = re.subn(r"\brdsmod(\s*)=(\s*)0\b", r"rdsmod\1=\g<2>2", card)
        if count != card.count(".model"):
            raise SystemExit(f"7nm_{corner}.pm: set rdsmod in {count} of {card.count('.model')} models")
        with open(os.path.join(folder, f"7nm_{corner}.pm"), "w") as handle:
            handle.write(card)
    return folder


def deck_header(title, corner, voltage, temperature):
    return "\n".join([
        f"* {title}",
        ".control",
        "set num_threads=1",
        f"pre_osdi {args.osdi}",
        ".endc",
        f".include {os.path.join(models, f'7nm_{corner}.pm')}",
        f".temp {temperature}",
        f".param supply={voltage}",
    ])


# A wrong operating point can come back without any warning, so every one is
# printed in full and checked to lie within the rails.
ERROR = re.compile(r"error|abort|too small|fatal|cannot|can't|not found|no such", re.IGNORECASE)
RESULT = re.compile(r"^(\w+)\s+=\s+(\S+)(\s|$)")
NODE = re.compile(r"^(\S+)\s+=\s+(\S+)$")
OP_DUMP = "echo @op\nprint all\necho @end"


def run_deck(path, text, limit, probes=None):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run([args.ngspice, "-b", "-n", path], capture_output=True, text=True,
                             timeout=args.timeout, cwd=os.path.dirname(path), env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{path}: {error}"
    log = run.stdout + run.stderr
    with open(path[:-4] + ".log", "w") as handle:
        handle.write(log)

    # Unknown model parameters are only warnings
    problems = [line for line in log.splitlines() if ERROR.search(line) and "unrecognized parameter" not in line]
    if run.returncode != 0 or problems:
        detail = problems[0].strip() if problems else f"exit code {run.returncode}"
        return None, f"{path}: {detail}"
    values = {}
    voltages = 0
    inside = False
    for line in log.splitlines():
        line = line.strip()
        if line in ("@op", "@end"):
            inside = line == "@op"
            continue
        match = NODE.match(line) if inside else RESULT.match(line)
        if not match:
            continue
        try:
            value = float(match.group(2))
        except ValueError:
            return None, f"{path}: cannot read '{line}'"
        if not inside:
            values[match.group(1).lower()] = value
        elif not match.group(1).endswith("#branch"):
            voltages += 1
            if not -0.05 <= value <= limit + 0.05:
                return None, f"{path}: operating point has {match.group(1)} at {value:g} V"
    if probes is not None:
        for index, probe in enumerate(probes):
            value = values.get(f"node_{index}")
            # Coupled floating nodes may still over- or undershoot a little
            if value is None or not -0.2 <= value <= limit + 0.2:
                return None, f"{path}: power-up left {probe} at {value} V"
    elif voltages == 0:
        return None, f"{path}: no operating point printed"
    return values, None


# Cell instances, one per input state, each with its own supply source
def quiet_netlist(master, cell, subckt, states, source):
    lines = [subckt]
    probes = []
    inputs = cell["inputs"]
    for index, state in enumerate(states):
        supply = f"vdd{index}"
        lines.append(f"Vs{index} {supply} 0 {source}")
        nodes = []
        for pin in cell["netlist_pins"]:
            if pin == "VDD":
                nodes.append(supply)
            elif pin == "VSS":
                nodes.append("0")
            elif pin in inputs:
                bit = (state >> inputs.index(pin)) & 1
                nodes.append(supply if bit else "0")
            else:
                nodes.append(f"out{index}_{pin.lower()}")
        lines.append(f"X{index} {' '.join(nodes)} {master}")
        probes += [node for node in nodes if node.startswith("out")]
        probes += [f"x{index}.{node}" for node in cell["internal"]]
    return lines, probes


def quiet_run(master, cell, states, corner, voltage, temperature):
    subckt = cell["subckt"]
    title = f"{master} at rest, {corner}"

    # Power-up transient
    # Newton started from 0 V can throw a stack node to about -1 kV, where the
    # model has a false solution, and a latch can stay metastable. The
    # operating point is therefore seeded with the node voltages after a
    # supply ramp.
    lines, probes = quiet_netlist(master, cell, subckt, states, "PWL(0 0 100p {supply})")
    lines.insert(0, deck_header(title, corner, voltage, temperature))
    lines.append(".tran 2p 1n")
    lines += [f".meas tran node_{index} find v({probe}) at=1n" for index, probe in enumerate(probes)]
    lines += [".end", ""]
    path = os.path.join(work, corner, f"{master}.powerup.cir")
    values, error = run_deck(path, "\n".join(lines), voltage, probes)
    if error:
        return None, error
    seeds = [f".nodeset v({probe})={values[f'node_{index}']:.6g}" for index, probe in enumerate(probes)]

    # Operating point and small signal
    lines, _ = quiet_netlist(master, cell, subckt, states, "DC {supply} AC 1")
    lines = [deck_header(title, corner, voltage, temperature)] + lines + seeds
    lines += [".control", "op", OP_DUMP]
    lines += [f"let dc_{index} = i(vs{index})\nprint dc_{index}" for index in range(len(states))]
    for label, frequency in FREQUENCIES:
        lines.append(f"ac lin 1 {frequency:g} {frequency:g}")
        lines += [f"let ac{label}_{index} = imag(i(vs{index}))\nprint ac{label}_{index}" for index in range(len(states))]
    lines += [".endc", ".end", ""]
    path = os.path.join(work, corner, f"{master}.cir")
    values, error = run_deck(path, "\n".join(lines), voltage)
    if error:
        return None, error

    result = {"leakage": [], "100mhz": [], "1ghz": []}
    for index in range(len(states)):
        names = [f"dc_{index}"] + [f"ac{label}_{index}" for label, _ in FREQUENCIES]
        if any(name not in values or not math.isfinite(values[name]) for name in names):
            return None, f"{path}: state {index} has no result"
        result["leakage"].append(-values[f"dc_{index}"] * voltage * 1e9)
        for label, frequency in FREQUENCIES:
            result[label].append(-values[f"ac{label}_{index}"] / (2 * math.pi * frequency) * 1e15)
    for label in result:
        if min(result[label]) <= 0:
            return None, f"{path}: {label} is not positive"
    return result, None


# Input capacitance of an inverter, averaged over a slow full swing
def input_run(master, subckts, pins):
    corner, voltage, temperature = CORNERS[1]
    subckt, internal = cell_subckt(subckts, master)
    lines = [deck_header(f"{master} input capacitance, {corner}", corner, voltage, temperature), subckt]
    lines.append("Vs vdd 0 DC {supply}")
    lines.append("Va a 0 DC 0 AC 1")
    nodes = {"VDD": "vdd", "VSS": "0", "A": "a", "Y": "y"}
    lines.append(f"X0 {' '.join(nodes[pin] for pin in pins)} {master}")
    lines += [f".nodeset v({node})=0" for node in ["y"] + [f"x0.{node}" for node in internal]]
    lines.append(".control")
    for index in range(INPUT_SWEEP_POINTS):
        bias = voltage * index / (INPUT_SWEEP_POINTS - 1)
        lines.append(f"alter va dc = {bias:.6f}")
        lines.append("op")
        lines.append(OP_DUMP)
        lines.append(f"ac lin 1 {FREQUENCIES[0][1]:g} {FREQUENCIES[0][1]:g}")
        lines.append(f"let cin_{index} = imag(i(va))\nprint cin_{index}")
    lines += [".endc", ".end", ""]
    path = os.path.join(work, "input", f"{master}.cir")
    values, error = run_deck(path, "\n".join(lines), voltage)
    if error:
        return None, error
    samples = []
    for index in range(INPUT_SWEEP_POINTS):
        name = f"cin_{index}"
        if name not in values:
            return None, f"{path}: bias point {index} has no result"
        samples.append(-values[name] / (2 * math.pi * FREQUENCIES[0][1]) * 1e15)

    # Trapezoid over the bias equals the charge of a slow swing per volt
    swing = sum((samples[index] + samples[index + 1]) / 2 for index in range(len(samples) - 1)) / (len(samples) - 1)
    rails = (samples[0] + samples[-1]) / 2
    return (swing, rails), None


# Inputs
try:
    subprocess.run([args.ngspice, "--version"], capture_output=True, check=True, timeout=60)
except (OSError, subprocess.SubprocessError) as error:
    raise SystemExit(f"cannot run ngspice: {error}")

masters_in_def = read_def(args.def_file)
masters = sorted({master for master in masters_in_def if not SKIPPED.match(master)} | set(DECAPS))
netlist_suffix = "sp" if args.netlist == "extracted" else "cdl"
work = os.path.join(args.work, args.netlist)
models = derive_models(work)

lefs = {}
netlists = {}
for flavour in FLAVOURS:
    lefs.update(read_lef(os.path.join(args.lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")))
    netlists[flavour] = read_netlist(os.path.join(args.netlists, f"asap7sc7p5t_28_{flavour}.{netlist_suffix}"))

cells = {}
for master in masters:
    flavour = flavour_of(master)
    if flavour is None:
        fail(f"{master}: not an ASAP7 7.5-track cell")
        continue
    if master not in lefs or master not in netlists[flavour]:
        fail(f"{master}: missing from the LEF or the {args.netlist} netlist")
        continue
    lef_pins = lefs[master]["pins"]
    netlist_pins = netlists[flavour][master]["pins"]
    if {pin.upper() for pin in lef_pins} != {pin.upper() for pin in netlist_pins}:
        fail(f"{master}: LEF pins {sorted(lef_pins)} differ from netlist pins {netlist_pins}")
        continue
    by_upper = {pin.upper(): pin for pin in lef_pins}
    netlist_pins = [by_upper[pin.upper()] for pin in netlist_pins]
    signals = {pin: info for pin, info in lef_pins.items() if info["use"] not in ("POWER", "GROUND")}
    inputs = sorted(pin for pin, info in signals.items() if info["direction"] == "INPUT")
    others = [pin for pin, info in signals.items() if info["direction"] not in ("INPUT", "OUTPUT")]
    if others or "VDD" not in lef_pins or "VSS" not in lef_pins:
        fail(f"{master}: unexpected pins {others or sorted(lef_pins)}")
        continue
    width, height = lefs[master]["size"]

    # Every input state up to 4 inputs, else a fixed sample
    total = 2 ** len(inputs)
    if len(inputs) <= ALL_STATES_LIMIT:
        states = list(range(total))
        label = f"all {total}"
    else:
        states = sorted(random.Random(f"{args.seed}:{master}").sample(range(total), SAMPLED_STATES))
        label = f"{SAMPLED_STATES} of {total}"
    if SEQUENTIAL.match(master):
        label += " latched at power-up"
    subckt, internal = cell_subckt(netlists[flavour], master)
    cells[master] = {"flavour": flavour, "inputs": inputs, "netlist_pins": netlist_pins, "states": states,
                     "label": label, "area": width * height, "subckt": subckt, "internal": internal}

# Simulations
results = {}
input_results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    futures = {}
    for master, cell in cells.items():
        for corner, voltage, temperature in CORNERS:
            future = pool.submit(quiet_run, master, cell, cell["states"], corner, voltage, temperature)
            futures[future] = (master, corner)
    for master, _ in INPUT_CHECKS:
        flavour = flavour_of(master)
        future = pool.submit(input_run, master, netlists[flavour], netlists[flavour][master]["pins"])
        futures[future] = (master, "input")
    for future in concurrent.futures.as_completed(futures):
        master, corner = futures[future]
        value, error = future.result()
        if error:
            fail(error)
        elif corner == "input":
            input_results[master] = value
        else:
            results[(master, corner)] = value

# Metastable latches show as a leakage far above the cell's other states
for (master, corner), result in sorted(results.items()):
    leakage = sorted(result["leakage"])
    median = leakage[len(leakage) // 2]
    if leakage[-1] > 20 * median and leakage[-1] > 100:
        fail(f"{master} {corner}: one state leaks {leakage[-1]:.1f} nW against a median of {median:.1f} nW")

# Input check
print("Input capacitance at TT, slow full swing (rails only in brackets):")
for master, liberty in INPUT_CHECKS:
    if master not in input_results:
        fail(f"{master}: no input capacitance")
        continue
    swing, rails = input_results[master]
    error = swing / liberty - 1
    verdict = "ok" if abs(error) <= INPUT_TOLERANCE else "FAIL"
    print(f"  {master:22s} {swing:7.3f} fF ({rails:.3f})  Liberty {liberty:.3f} fF  {error:+.0%}  {verdict}")
    if abs(error) > INPUT_TOLERANCE:
        fail(f"{master}: input capacitance {swing:.3f} fF is {error:+.0%} from Liberty's {liberty} fF")

if failures:
    print(f"{len(failures)} failure(s), {args.output} not written", file=sys.stderr)
    sys.exit(1)

# Table
rows = []
corner_order = [corner for corner, _, _ in CORNERS]
for master in masters:
    for corner in corner_order:
        result = results[(master, corner)]
        count = len(result["leakage"])
        rows.append([
            master, corner, cells[master]["label"],
            f"{sum(result['100mhz']) / count:.4g}", f"{sum(result['1ghz']) / count:.4g}",
            f"{sum(result['leakage']) / count:.4g}", f"{cells[master]['area']:.5g}",
        ])
with open(args.output, "w", newline="") as handle:
    handle.write("# Generated by scripts/cell_capacitance.py, do not edit. "
                 f"ngspice on the kit's {args.netlist} netlists, VDD to VSS at rest with inputs tied to the rails "
                 f"and outputs open, sequential cells as latched after a supply ramp, C in fF, leakage in nW, "
                 f"area in um2, state sample seed {args.seed}\n")
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["master", "corner", "states", "c_quiet_ff_100mhz", "c_quiet_ff_1ghz", "leakage_nw", "area_um2"])
    writer.writerows(rows)

# Summary
flatness = max(abs(float(row[4]) / float(row[3]) - 1) for row in rows)
print(f"{len(masters)} masters, {len(rows)} rows, worst 1 GHz against 100 MHz difference {flatness:.2%}")

print("Decap cells (fF/um2 at 100 MHz, leakage nW/um2):")
for master in DECAPS:
    area = cells[master]["area"]
    parts = []
    for corner in corner_order:
        result = results[(master, corner)]
        parts.append(f"{corner} {result['100mhz'][0] / area:6.2f} {result['leakage'][0] / area:7.2f}")
    print(f"  {master:22s} {area:6.4f} um2  " + "   ".join(parts))

design_total = 0.0
for master, count in masters_in_def.items():
    if master in cells:
        result = results[(master, "TT")]
        design_total += count * sum(result["100mhz"]) / len(result["100mhz"])
print(f"Quiet capacitance of the cells in {args.def_file} at TT: {design_total / 1000:.1f} pF")
print(f"Wrote {args.output} in {time.time() - start:.0f} s")
