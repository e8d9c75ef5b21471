#!/usr/bin/env python3
"""Compare two timing models of slider_decap table by table: how many of the values tables differ, and by how much.

Both files must hold the same tables in the same order (the same pins and
arcs); otherwise it stops with an error. It reads only; the figures are for
the integration notes.
"""

import argparse
import re
import sys

TABLE = re.compile(r"values\s*\(([^;]*)\)\s*;", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def tables(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    found = [[float(value) for value in NUMBER.findall(match.group(1))] for match in TABLE.finditer(text)]
    if not found:
        sys.exit(f"{path}: no values tables")
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    return found, unit.group(1) if unit else "?"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, unit = tables(args.first)
    second, other_unit = tables(args.second)
    if len(first) != len(second) or unit != other_unit:
        sys.exit(f"different structure: {len(first)} and {len(second)} tables, time units {unit} and {other_unit}")
    differing = 0
    largest = 0.0
    for index, (old, new) in enumerate(zip(first, second)):
        if len(old) != len(new):
            sys.exit(f"table {index} has {len(old)} and {len(new)} values")
        if old != new:
            differing += 1
            largest = max(largest, max(abs(a - b) for a, b in zip(old, new)))
    print(f"{args.first} -> {args.second}: {len(first)} tables, {differing} differ, largest change {largest:g} (time unit {unit})")


if __name__ == "__main__":
    main()
