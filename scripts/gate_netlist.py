"""Gate netlists of slider_decap for simulation: reading, cell models and simulator runs."""

import glob
import os
import re
import shlex
import subprocess
import time
from collections import defaultdict

KIT_SUFFIX = "_ASAP7_75t_R"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_L"
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")


class Results:
    """PASS and FAIL lines; a deliberate bad case shows its failures only."""

    def __init__(self, show_passes=True):
        self.failed = []
        self.show_passes = show_passes

    def report(self, name, ok, detail):
        if not ok or self.show_passes:
            print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)

    def note(self, text):
        if self.show_passes:
            print(f"NOTE  {text}", flush=True)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return re.sub(r"\s+", "", text[1:])
    return re.sub(r"\s+", "", text)


def net_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text.strip("{}").split(",") if part.strip()]
    return [net_name(text)] if text else []


class Netlist:
    """One flat module: ports, instances with their pin nets, and nets merged by assign."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.alias = {}
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.read_ports(keyword, statement)
            elif keyword in ("wire", "reg", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for bit_left, bit_right in zip(net_bits(left), net_bits(right)):
                    self.merge(bit_left, bit_right)
            else:
                self.read_instance(statement)
        self.pins = defaultdict(list)
        for name, (_, connections) in self.instances.items():
            for pin, nets in connections.items():
                for net in nets:
                    self.pins[self.net(net)].append((name, pin))

    def read_ports(self, direction, statement):
        match = re.match(r"\w+\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        for name in match.group(4).split(","):
            name = net_name(name)
            if match.group(1):
                self.ports[name] = (direction, int(match.group(2)), int(match.group(3)))
            else:
                self.ports[name] = (direction, None, None)

    def read_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: cannot read the statement '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)", pins):
            connections[pin] = net_bits(value)
        self.instances[net_name(name)] = (master, connections)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def merge(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[first] = second

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = 1 if lsb >= msb else -1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def masters(self):
        return sorted({master for master, _ in self.instances.values()})

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        return self.net(nets[0]) if nets else None


class CellModels:
    """The kit's RVT cell models renamed to the flavours that a netlist uses, with pin directions."""

    def __init__(self, kit_dir, project_models):
        self.modules = {}
        self.primitives = {}
        for path in sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))) + [os.path.join(kit_dir, "empty.v")]:
            with open(path) as source:
                text = source.read()
            for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
                self.modules.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
                self.primitives.setdefault(match.group(1), match.group(0))
        self.project_models = project_models
        self.directions = {}
        self.macros = set()
        self.clock_gate_text = None
        for path in project_models:
            with open(path) as source:
                text = source.read()
            if re.search(r"^module\s+" + CLOCK_GATE_MODEL + r"\b", text, re.M):
                self.clock_gate_text = text
            for match in re.finditer(r"^module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S | re.M):
                ports = re.findall(r"\b(input|output)\b[^,]*?(\w+)\s*(?:,|$)", match.group(2))
                self.directions[match.group(1)] = {name: kind for kind, name in ports}
                if match.group(1) != CLOCK_GATE_MODEL:
                    self.macros.add(match.group(1))

    def write(self, masters, path):
        """Write the models of these masters into one file, and return the masters that no model covers."""
        missing = []
        blocks = []
        for master in masters:
            if master in self.macros or master == CLOCK_GATE_MODEL:
                continue
            # Other sizes of the clock gate, which the tree's repair picks, behave as the project's model
            if master.startswith("ICG") and self.clock_gate_text:
                block = re.sub(r"^module\s+" + CLOCK_GATE_MODEL, f"module {master}", self.clock_gate_text, count=1, flags=re.M)
                blocks.append(block)
                self.directions[master] = dict(self.directions[CLOCK_GATE_MODEL])
                continue
            match = CELL_NAME.match(master)
            kit_name = match.group(1) + KIT_SUFFIX if match else None
            if master.startswith("ICG") or kit_name not in self.modules:
                missing.append(master)
                continue
            block = re.sub(r"^module\s+\w+", f"module {master}", self.modules[kit_name], count=1)
            blocks.append(block)
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]*);", block, re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            self.directions[master] = directions
        with open(path, "w") as out:
            out.write("`timescale 1ns/10ps\n`celldefine\n\n")
            out.write("\n\n".join(blocks + list(self.primitives.values())))
            out.write("\n\n`endcelldefine\n")
        return missing

    def outputs(self, master):
        return [pin for pin, kind in self.directions.get(master, {}).items() if kind == "output"]


def is_register(models, master):
    pins = models.directions.get(master, {})
    return "CLK" in pins and ("QN" in pins or "Q" in pins)


def drivers_and_loads(netlist, models):
    drivers = {}
    loads = defaultdict(list)
    for net, members in netlist.pins.items():
        for instance, pin in members:
            master = netlist.instances[instance][0]
            if models.directions.get(master, {}).get(pin) == "output":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return drivers, loads


def clock_domain(netlist, models, loads, port):
    """Registers whose clock pin the port reaches through any cells but registers and SRAMs."""
    found = set()
    seen = set()
    queue = [netlist.net(port)]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            master = netlist.instances[instance][0]
            if is_register(models, master):
                if pin == "CLK":
                    found.add(instance)
                continue
            if master in models.macros:
                continue
            queue.extend(netlist.pin_net(instance, output) for output in models.outputs(master)
                         if netlist.pin_net(instance, output))
    return found


def simulate(template, top, sources, log_path):
    """Run the simulator command template on a bench; return its exit code, run time and output."""
    command = template.replace("{top}", top).replace("{sources}", " ".join(shlex.quote(path) for path in sources))
    start = time.time()
    with open(log_path, "w") as log:
        log.write(f"# {command}\n")
        log.flush()
        code = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT, executable="/bin/bash")
    with open(log_path) as log:
        return code, time.time() - start, log.read()


def first_lines(text, count=10):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("# ")]
    return "\n".join(lines[:count])
