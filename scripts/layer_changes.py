#!/usr/bin/env python3
"""Wires and vias of each layer that differ between two routed DEFs of slider_decap, net by net."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def via_layers(text):
    """Cut layer of each via name, from the VIAS section and the names' own pattern."""
    layers = {}
    for match in re.finditer(r"-\s+(\S+).*?;", text, re.S):
        cut = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(V\d+|Pad)", match.group(0))
        if cut:
            layers[match.group(1)] = cut[0]
    return layers


def routes(path):
    """Per net, a multiset of (layer, shape) for every wire piece and via of its routing."""
    text = open(path).read()
    vias = {}
    start = text.find("\nVIAS ")
    if start >= 0:
        vias = via_layers(text[start:text.find("END VIAS", start)])
    start = text.find("\nNETS ")
    if start < 0:
        sys.exit(f"{path}: no NETS section")
    body = text[start:text.find("END NETS", start)]
    nets = {}
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        shapes = collections.Counter()
        for piece in re.split(r"\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\bNEW\b", statement)[1:]:
            tokens = piece.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            last = None
            for token_match in re.finditer(r"\(\s*([^)]*)\)|([A-Za-z_][\w\[\]]*)", piece[piece.find(layer) + len(layer):]):
                if token_match.group(1) is not None:
                    coords = token_match.group(1).split()
                    x = last[0] if coords[0] == "*" else coords[0]
                    y = last[1] if len(coords) > 1 and coords[1] == "*" else coords[1]
                    last = (x, y)
                    points.append(last)
                else:
                    word = token_match.group(2)
                    if word in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
                        shapes[(layer, f"{word} {piece.strip()}")] += 1
                        break
                    if last is not None:
                        shapes[(vias.get(word, word), f"via {word} {last}")] += 1
            for first, second in zip(points, points[1:]):
                shapes[(layer, f"wire {min(first, second)} {max(first, second)}")] += 1
        nets[name] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--report", required=True)
    parser.add_argument("--held", default="", help="layers that must not change, comma separated")
    args = parser.parse_args()

    before = routes(args.start)
    after = routes(args.final)
    changed = collections.defaultdict(set)
    for name in set(before) | set(after):
        old = before.get(name, collections.Counter())
        new = after.get(name, collections.Counter())
        for layer, _ in (old - new) + (new - old):
            changed[layer].add(name)
    held = [layer for layer in args.held.split(",") if layer]
    with open(args.report, "w") as report:
        report.write("# layer, nets whose wires or vias on it differ from the start\n")
        for layer in sorted(changed):
            names = sorted(changed[layer])
            report.write(f"{layer} {len(names)} {' '.join(names[:40])}{' ...' if len(names) > 40 else ''}\n")
        for layer in held:
            report.write(f"held {layer} {'unchanged' if layer not in changed else 'CHANGED'}\n")
    print(open(args.report).read(), end="")
    broken = [layer for layer in held if layer in changed]
    if broken:
        sys.exit(f"held layers changed: {' '.join(broken)}")


if __name__ == "__main__":
    main()
