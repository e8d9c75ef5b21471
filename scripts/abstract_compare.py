#!/usr/bin/env python3
"""Compare two abstracts (LEF) of slider_decap where the chip sees them: outline, pins and routing blockages."""

import argparse
import re
import sys

ROUTING = re.compile(r"^(M[1-9]|V[1-8])$")


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error.strerror}")
    size = None
    pins = {}
    blockages = {}
    section = None
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            section, pin, layer = "pin", words[1], None
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif key == "OBS":
            section, layer = "obs", None
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif key == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if layer is None:
                sys.exit(f"FAIL  {path} line {number}: a shape with no layer")
            shape = (layer, *(round(float(value), 4) for value in words[1:5]))
            if section == "pin":
                pins[pin]["shapes"].append(shape)
            elif section == "obs":
                blockages.setdefault(layer, []).append(shape)
    if size is None or not pins:
        sys.exit(f"FAIL  {path}: no outline or no pins")
    return size, pins, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the revision in place")
    parser.add_argument("candidate", help="abstract of the revision that must drop in")
    args = parser.parse_args()

    ref_size, ref_pins, ref_blockages = read_abstract(args.reference)
    size, pins, blockages = read_abstract(args.candidate)
    problems = []
    if size != ref_size:
        problems.append(f"outline {size[0]} x {size[1]} um, not {ref_size[0]} x {ref_size[1]}")
    for name in sorted(set(ref_pins) | set(pins)):
        if name not in pins:
            problems.append(f"pin {name} missing")
        elif name not in ref_pins:
            problems.append(f"pin {name} is new")
        elif pins[name]["direction"] != ref_pins[name]["direction"] or pins[name]["use"] != ref_pins[name]["use"]:
            problems.append(f"pin {name} is {pins[name]['direction']} {pins[name]['use']}")
        elif sorted(pins[name]["shapes"]) != sorted(ref_pins[name]["shapes"]):
            problems.append(f"pin {name} has other shapes")
    seen = sorted(layer for layer in set(ref_blockages) | set(blockages) if ROUTING.match(layer))
    for layer in seen:
        if sorted(blockages.get(layer, [])) != sorted(ref_blockages.get(layer, [])):
            problems.append(f"blockages on {layer} differ")
    others = sorted(layer for layer in set(ref_blockages) | set(blockages)
                    if not ROUTING.match(layer) and sorted(blockages.get(layer, [])) != sorted(ref_blockages.get(layer, [])))

    print(f"compared {args.candidate} with {args.reference}: outline, {len(ref_pins)} pins, "
          f"blockages on {', '.join(seen)}")
    if others:
        print(f"note  blockages on layers that the chip does not route differ: {', '.join(others)}")
    if problems:
        print(f"FAIL  {len(problems)} differences where the chip sees the block")
        for problem in problems[:20]:
            print(f"FAIL    {problem}")
        sys.exit(1)
    print("PASS  outline, pins and routing blockages are the same")


if __name__ == "__main__":
    main()
