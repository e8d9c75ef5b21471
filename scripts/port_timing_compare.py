#!/usr/bin/env python3
"""Compare two Liberty timing models of slider_decap at the ports, arc by arc."""

import argparse
import re
import sys
from collections import defaultdict

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1e3}
TIME_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)|(.)', re.S)


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# Liberty reader

def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(4) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path}:{line}: unexpected character {match.group(4)!r}")
        token = match.group(1) or match.group(2) or match.group(3)
        if token:
            tokens.append((token, match.start()))
    return tokens


def parse(text, path):
    tokens = tokenize(text, path)
    top = Group("", [])
    stack = [top]
    position = 0

    def fail(message, index):
        offset = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        raise Failure(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def token(index):
        if index >= len(tokens):
            fail("unexpected end of file", index)
        return tokens[index][0]

    while position < len(tokens):
        name = token(position)
        if name == "}":
            if len(stack) == 1:
                fail("unbalanced }", position)
            stack.pop()
            position += 1
            continue
        if name in "{}();:,":
            fail(f"unexpected {name!r}", position)
        following = token(position + 1)
        if following == ":":
            value = token(position + 2)
            stack[-1].simple[name] = unquote(value)
            position += 3
        elif following == "(":
            args = []
            position += 2
            while token(position) != ")":
                if token(position) != ",":
                    args.append(unquote(token(position)))
                position += 1
            position += 1
            if position < len(tokens) and token(position) == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
                continue
            stack[-1].complex[name].append(args)
        else:
            fail(f"expected ':' or '(' after {name!r}", position + 1)
        if position < len(tokens) and token(position) == ";":
            position += 1
    if len(stack) != 1:
        fail(f"group {stack[-1].kind}({','.join(stack[-1].args)}) is not closed", len(tokens))
    return top


def unit_scale(text, units, what, path):
    match = re.fullmatch(r"\s*([0-9.]+(?:[eE][-+]?\d+)?)\s*([A-Za-z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise Failure(f"{path}: {what} {text!r} can't be converted")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(args, path, where):
    try:
        return [float(field) for arg in args for field in arg.replace(",", " ").split()]
    except ValueError:
        raise Failure(f"{path}: non-numeric values in {where}") from None


# Model of one file

class Model:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"{path}: can't be read ({error.strerror})") from None
        except UnicodeDecodeError:
            raise Failure(f"{path}: can't be read (not a text file)") from None

        libraries = parse(text, path).children("library")
        if len(libraries) != 1:
            raise Failure(f"{path}: expected one library group, found {len(libraries)}")
        library = libraries[0]

        if "time_unit" not in library.simple:
            raise Failure(f"{path}: no time_unit in the library header")
        self.time_unit = library.simple["time_unit"]
        self.time_scale = unit_scale(self.time_unit, TIME_UNITS, "time_unit", path)
        load_units = library.complex.get("capacitive_load_unit")
        if load_units and len(load_units[-1]) == 2:
            self.capacitance_unit = "".join(load_units[-1])
            self.capacitance_scale = unit_scale(self.capacitance_unit, CAPACITANCE_UNITS, "capacitive_load_unit", path)
        else:
            self.capacitance_unit = None
            self.capacitance_scale = None

        self.templates = {}
        for template in library.children("lu_table_template"):
            if not template.args:
                raise Failure(f"{path}: lu_table_template without a name")
            variables = [template.simple.get(f"variable_{axis}") for axis in (1, 2, 3)]
            indices = [template.complex.get(f"index_{axis}") for axis in (1, 2, 3)]
            self.templates[template.args[0]] = [(variable, numbers(index[-1], path, f"template {template.args[0]}"))
                                                for variable, index in zip(variables, indices) if variable and index]

        cells = library.children("cell")
        named = [cell for cell in cells if cell.args and cell.args[0] == "slider_decap"]
        if named:
            cell = named[0]
        elif len(cells) == 1:
            cell = cells[0]
        else:
            raise Failure(f"{path}: no cell slider_decap among {len(cells)} cells")

        self.arcs = {}
        self.capacitances = {}
        for port, group in self.ports(cell):
            self.read_port(port, group)
        if not self.arcs:
            raise Failure(f"{path}: no timing groups in cell {cell.args[0] if cell.args else '?'}")

    def ports(self, cell):
        for group in cell.groups:
            if group.kind in ("pin", "bus", "bundle"):
                for name in group.args:
                    yield name, group
                for pin in group.children("pin"):
                    for name in pin.args:
                        yield name, pin

    def read_port(self, port, group):
        for attribute in CAPACITANCES:
            if attribute in group.simple and group.kind == "pin":
                if self.capacitance_scale is None:
                    raise Failure(f"{self.path}: pin {port} has a capacitance but the file has no capacitive_load_unit")
                value = numbers([group.simple[attribute]], self.path, f"{attribute} of {port}")[0]
                self.capacitances.setdefault(port, {})[attribute] = value * self.capacitance_scale

        # The extracted models give a pin's early and late arcs the same type and related pin and set
        # sdf_cond on the early one only, so sdf_cond and when are part of the key.
        for timing in group.children("timing"):
            attributes = timing.simple
            key = (port, " ".join(attributes.get("related_pin", "").split()),
                   attributes.get("timing_type", "combinational"), attributes.get("timing_sense", ""),
                   attributes.get("sdf_cond", ""), attributes.get("when", ""))
            occurrence = 1
            while key + (occurrence,) in self.arcs:
                occurrence += 1
            self.arcs[key + (occurrence,)] = {table.kind: self.read_table(table, port)
                                              for table in timing.groups if table.kind in TABLES}

    def read_table(self, table, port):
        where = f"{table.kind} of pin {port}"
        template = table.args[0] if table.args else "scalar"
        if template == "scalar":
            axes = []
        elif template in self.templates:
            axes = list(self.templates[template])
        else:
            raise Failure(f"{self.path}: {where} uses unknown template {template}")
        for axis in range(len(axes)):
            local = table.complex.get(f"index_{axis + 1}")
            if local:
                axes[axis] = (axes[axis][0], numbers(local[-1], self.path, where))

        grids = []
        for variable, index in axes:
            if variable in TIME_VARIABLES:
                scale = self.time_scale
            elif variable.endswith("capacitance") and self.capacitance_scale is not None:
                scale = self.capacitance_scale
            else:
                scale = 1.0
            grids.append([round(value * scale, 6) for value in index])

        values = numbers(table.complex.get("values", [[]])[-1], self.path, where)
        points = [()]
        for grid in grids:
            points = [point + (value,) for point in points for value in grid]
        if len(values) != len(points):
            raise Failure(f"{self.path}: {where} has {len(values)} values for a {'x'.join(str(len(grid)) for grid in grids) or '1'} grid")
        return dict(zip(points, (value * self.time_scale for value in values)))


# Comparison

def describe(key):
    port, related, timing_type, sense, condition, when, occurrence = key
    text = f"{port} <- {related or '-'} {timing_type}"
    if sense:
        text += f" {sense}"
    if condition:
        text += f" sdf_cond {condition}"
    if when:
        text += f" when {when}"
    if occurrence > 1:
        text += f" #{occurrence}"
    return text


def row_label(key):
    label = key[2]
    if key[4]:
        label += " (sdf_cond)"
    if key[5]:
        label += " (when)"
    return label


class Extremes:
    def __init__(self):
        self.count = 0
        self.values = 0
        self.total = 0.0
        self.absolute = 0.0
        self.up = (0.0, "-")
        self.down = (0.0, "-")

    def add(self, difference, port):
        self.values += 1
        self.total += difference
        self.absolute += abs(difference)
        if difference > self.up[0]:
            self.up = (difference, port)
        if difference < self.down[0]:
            self.down = (difference, port)


def compare(first, second):
    result = {
        "rows": defaultdict(Extremes),
        "worst": {},
        "largest": (0.0, None, None),
        "only_first": sorted(set(first.arcs) - set(second.arcs)),
        "only_second": sorted(set(second.arcs) - set(first.arcs)),
        "one_sided_tables": [],
        "regridded": 0,
        "disjoint": [],
        "tables": 0,
    }
    common = sorted(set(first.arcs) & set(second.arcs))
    if not common:
        raise Failure(f"no timing arc in common between {first.path} ({len(first.arcs)} arcs) "
                      f"and {second.path} ({len(second.arcs)} arcs)")
    result["common"] = common

    for key in common:
        port = key[0]
        row = result["rows"][row_label(key)]
        row.count += 1
        old_tables, new_tables = first.arcs[key], second.arcs[key]
        for name in TABLES:
            if (name in old_tables) != (name in new_tables):
                result["one_sided_tables"].append((key, name, "first" if name in old_tables else "second"))
                continue
            if name not in old_tables:
                continue
            old, new = old_tables[name], new_tables[name]
            # Tables on different index grids are compared only where the grids share a point, because
            # interpolating one of them would show differences that are not in either model.
            points = old.keys() & new.keys()
            if not points:
                result["disjoint"].append((key, name))
                continue
            result["tables"] += 1
            if len(points) != len(old) or len(points) != len(new):
                result["regridded"] += 1
            for point in points:
                difference = round(new[point] - old[point], 6)
                row.add(difference, port)
                if abs(difference) > abs(result["worst"].get(port, (0.0,))[0]):
                    result["worst"][port] = (difference, key, name)
                if abs(difference) > abs(result["largest"][0]):
                    result["largest"] = (difference, key, name)

    if not result["tables"]:
        raise Failure(f"the {len(common)} arcs in common share no table point, nothing was compared")

    capacitance_rows = defaultdict(Extremes)
    for port in sorted(first.capacitances.keys() & second.capacitances.keys()):
        for attribute in CAPACITANCES:
            if attribute in first.capacitances[port] and attribute in second.capacitances[port]:
                row = capacitance_rows[attribute]
                row.count += 1
                row.add(round(second.capacitances[port][attribute] - first.capacitances[port][attribute], 9), port)
    result["capacitance_rows"] = capacitance_rows
    result["pins_only_first"] = sorted(first.capacitances.keys() - second.capacitances.keys())
    result["pins_only_second"] = sorted(second.capacitances.keys() - first.capacitances.keys())
    return result


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                       for column, (cell, width) in enumerate(zip(line, widths))).rstrip()
             for line in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def report(first, second, result, threshold):
    lines = [f"Port timing of slider_decap, {second.path} against {first.path}",
             f"Differences are the second model minus the first, in ps (time units {first.time_unit} and {second.time_unit}).",
             "",
             f"Arcs compared {len(result['common'])}, only in the first model {len(result['only_first'])}, "
             f"only in the second {len(result['only_second'])}.",
             f"Tables compared {result['tables']}, of which {result['regridded']} on different index grids "
             f"(compared at their common points only), {len(result['disjoint'])} with no common point.",
             ""]

    rows = []
    for label in sorted(result["rows"]):
        row = result["rows"][label]
        values = max(row.values, 1)
        rows.append([label, row.count, row.values, f"{row.up[0]:+.2f}", row.up[1], f"{row.down[0]:+.2f}", row.down[1],
                     f"{row.total / values:+.3f}", f"{row.absolute / values:.3f}"])
    lines += table(["timing_type", "arcs", "values", "up (ps)", "at pin", "down (ps)", "at pin", "mean (ps)", "mean |d| (ps)"], rows)

    lines += ["", "Pin capacitance, in fF:", ""]
    rows = []
    for attribute in CAPACITANCES:
        row = result["capacitance_rows"].get(attribute)
        if row:
            rows.append([attribute, row.count, f"{row.up[0]:+.4f}", row.up[1], f"{row.down[0]:+.4f}", row.down[1],
                         f"{row.total / max(row.values, 1):+.5f}"])
    lines += table(["attribute", "pins", "up (fF)", "at pin", "down (fF)", "at pin", "mean (fF)"], rows)

    over = sorted(((value, port) for port, value in result["worst"].items() if abs(value[0]) > threshold),
                  key=lambda entry: (-abs(entry[0][0]), entry[1]))
    lines += ["", f"Pins whose worst difference exceeds {threshold:g} ps: {len(over)}"]
    if over:
        lines += [""] + table(["pin", "worst (ps)", "table", "arc"],
                              [[port, f"{difference:+.2f}", name, describe(key)] for (difference, key, name), port in over])

    for title, entries in (("Arcs only in the first model", result["only_first"]),
                           ("Arcs only in the second model", result["only_second"])):
        lines += ["", f"{title}: {len(entries)}"] + [f"  {describe(key)}" for key in entries]
    lines += ["", f"Tables present in one model only: {len(result['one_sided_tables'])}"]
    lines += [f"  {describe(key)} {name} (only in the {side})" for key, name, side in result["one_sided_tables"]]
    if result["disjoint"]:
        lines += ["", f"Tables without a common index point, not compared: {len(result['disjoint'])}"]
        lines += [f"  {describe(key)} {name}" for key, name in result["disjoint"]]
    if result["pins_only_first"] or result["pins_only_second"]:
        lines += ["", "Pins with a capacitance in one model only:"]
        lines += [f"  {port} (first)" for port in result["pins_only_first"]]
        lines += [f"  {port} (second)" for port in result["pins_only_second"]]

    difference, key, name = result["largest"]
    lines += ["", f"Largest difference {difference:+.2f} ps" + (f" at {describe(key)} {name}" if key else "")]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="Liberty model of the earlier revision")
    parser.add_argument("second", help="Liberty model of the later revision, same corner")
    parser.add_argument("--threshold", type=float, default=5.0, help="pins whose worst difference exceeds this many ps are listed (default 5)")
    parser.add_argument("--max-diff", type=float, metavar="PS", help="exit 1 if any compared value differs by more than PS")
    parser.add_argument("--report", metavar="FILE", help="also write the report to FILE")
    args = parser.parse_args()

    try:
        first, second = Model(args.first), Model(args.second)
        result = compare(first, second)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 2

    lines = report(first, second, result, args.threshold)
    status = 0
    largest = abs(result["largest"][0])
    if args.max_diff is not None:
        if largest > args.max_diff:
            lines.append(f"FAIL: largest difference {largest:.2f} ps exceeds --max-diff {args.max_diff:g} ps")
            status = 1
        else:
            lines.append(f"PASS: every compared value within {args.max_diff:g} ps")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        try:
            with open(args.report, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"FAIL: {args.report}: {error.strerror}")
            return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
