"""Toggle counts of a VCD file over a window of time, written as SAIF on the pins of a flat netlist."""

import re

ZERO, ONE, UNKNOWN = 0, 1, 2
SCALE_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
LEVEL = {"0": ZERO, "1": ONE}


def read_header(source):
    header = []
    for line in source:
        header.append(line)
        if "$enddefinitions" in line:
            break
    return " ".join(header)


def count_toggles(vcd_path, scope, from_ns, to_ns):
    """Time at 0, 1 and X (ns) and 0-1 toggles of every bit under the scope, between the two times."""
    with open(vcd_path) as source:
        text = read_header(source)
        timescale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
        unit_ns = int(timescale.group(1)) * SCALE_PS[timescale.group(2)] / 1e3 if timescale else 1.0
        path = []
        bits_of = {}
        for token in re.finditer(r"\$scope\s+\w+\s+(\S+)\s+\$end|\$upscope\s+\$end|"
                                 r"\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end", text):
            if token.group(1):
                path.append(token.group(1))
            elif token.group(0).startswith("$upscope"):
                path.pop()
            elif "/".join(path) == scope:
                width, code, name = int(token.group(2)), token.group(3), token.group(4).lstrip("\\")
                if width == 1 and token.group(5) is None:
                    names = [name]
                else:
                    msb = int(token.group(5)) if token.group(5) else width - 1
                    lsb = int(token.group(6)) if token.group(6) else msb - width + 1
                    step = -1 if msb >= lsb else 1
                    names = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                bits_of.setdefault(code, []).extend(names)

        start = from_ns / unit_ns
        end = to_ns / unit_ns
        # Each bit: value, time of its last change, time at 0, 1 and X, toggles
        records = {}
        state = {}
        for code, names in bits_of.items():
            state[code] = []
            for name in names:
                record = records.get(name)
                if record is None:
                    record = records[name] = [UNKNOWN, start, 0.0, 0.0, 0.0, 0]
                state[code].append(record)
        now = 0.0
        counting = False

        for line in source:
            first = line[:1]
            if first == "#":
                now = float(line[1:])
                if now > end:
                    break
                counting = now > start
                clamped = now if counting else start
            elif first in ("0", "1", "x", "z", "X", "Z"):
                bits = state.get(line[1:].strip())
                if bits is None:
                    continue
                new = LEVEL.get(first, UNKNOWN)
                for record in bits:
                    old = record[0]
                    if new != old:
                        record[2 + old] += clamped - record[1]
                        record[1] = clamped
                        if counting and old != UNKNOWN and new != UNKNOWN:
                            record[5] += 1
                        record[0] = new
            elif first in ("b", "B"):
                value, code = line[1:].split()
                bits = state.get(code)
                if bits is None:
                    continue
                value = value.rjust(len(bits), "0" if value[0] in "01" else value[0])[-len(bits):]
                for record, digit in zip(bits, value):
                    new = LEVEL.get(digit, UNKNOWN)
                    old = record[0]
                    if new != old:
                        record[2 + old] += clamped - record[1]
                        record[1] = clamped
                        if counting and old != UNKNOWN and new != UNKNOWN:
                            record[5] += 1
                        record[0] = new

    for record in records.values():
        record[2 + record[0]] += end - record[1]
        record[1] = end
    return records, unit_ns


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def entry(pin, record):
    return f"({escape(pin)} (T0 {record[2]:.0f}) (T1 {record[3]:.0f}) (TX {record[4]:.0f}) (TC {record[5]}) (IG 0))"


def write_saif(path, scope, duration, unit_ns, ports, instances, generator):
    """ports: [(port bit, record)]; instances: {instance: [(pin, record)]}."""
    levels = scope.split("/")
    with open(path, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                  f'(PROGRAM_NAME "{generator}")\n(DIVIDER / )\n'
                  f'(TIMESCALE {unit_ns * 1e3:g} ps)\n(DURATION {duration:.0f})\n')
        for level in levels:
            out.write(f"(INSTANCE {escape(level)}\n")
        out.write("(NET\n" + "\n".join(entry(pin, record) for pin, record in ports) + "\n)\n")
        for instance, pins in instances.items():
            out.write(f"(INSTANCE {escape(instance)}\n(NET\n"
                      + "\n".join(entry(pin, record) for pin, record in pins) + "\n)\n)\n")
        out.write(")\n" * len(levels) + ")\n")
