#!/usr/bin/env python3
"""Endpoint slack of two sign-off timing tables (the sign-off command's sta.tsv) of slider_decap, compared endpoint by endpoint.

For each kind of check (setup, hold, output, recovery) it counts the endpoints
that got worse or better by over 0.5 ps, lists the largest losses, and does
the same for the endpoints that had under --tight-ps of slack before, which
are the ones that a change could push below zero. It reads only; it passes
no judgement on the figures.
"""

import argparse
import sys

STEP = 0.0005  # ns: changes smaller than this are taken as none


def read(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            try:
                value = float(fields[-3])
            except (IndexError, ValueError):
                sys.exit(f"{path}: unparsed slack line: {line.strip()}")
            if len(fields) < 6:
                sys.exit(f"{path}: unparsed slack line: {line.strip()}")
            table[(" ".join(fields[1:-3]), fields[-2])] = (value, fields[-1])
    if not table:
        sys.exit(f"{path}: no slack lines")
    return table


def show(title, deltas, top):
    worse = [entry for entry in deltas if entry[0] < -STEP]
    better = [entry for entry in deltas if entry[0] > STEP]
    print(f"  {title}: {len(deltas)} endpoints, worse by over 0.5 ps {len(worse)}, better {len(better)}")
    for delta, endpoint, old, new, start in worse[:top]:
        print(f"    {delta * 1000:+7.1f} ps  {old * 1000:+8.1f} -> {new * 1000:+8.1f}  {endpoint}  from {start}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before", help="sta.tsv of the start layout")
    parser.add_argument("after", help="sta.tsv of the changed layout, same mode and corner")
    parser.add_argument("--top", type=int, default=5, help="losses listed in each group")
    parser.add_argument("--tight-ps", type=float, default=30.0, help="slack before, in ps, under which an endpoint counts as tight")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    for kind in sorted({key[0] for key in after}):
        keys = [key for key in after if key[0] == kind]
        common = [key for key in keys if key in before]
        lost = [key for key in before if key[0] == kind and key not in after]
        deltas = sorted((after[key][0] - before[key][0], key[1], before[key][0], after[key][0], after[key][1]) for key in common)
        worst_before = min((before[key][0] for key in before if key[0] == kind), default=None)
        worst_after = min(after[key][0] for key in keys)
        print(f"{kind}: {len(keys) - len(common)} endpoints new, {len(lost)} gone; worst "
              f"{'-' if worst_before is None else f'{worst_before * 1000:+.1f}'} -> {worst_after * 1000:+.1f} ps")
        show("all", deltas, args.top)
        show(f"under {args.tight_ps:g} ps before", [entry for entry in deltas if entry[2] * 1000 < args.tight_ps], args.top)


if __name__ == "__main__":
    main()
