#!/usr/bin/env python3
"""Endpoint slacks of the flow's timing (scripts/timing_correlation.tcl) against sign-off's sta.tsv files.

For each mode, the worst setup endpoints at SS and the worst hold endpoints
at FF by sign-off's slack are looked up in the flow's tables, and the
differences are printed as reStructuredText tables.
"""

import argparse
import os
import sys

LISTS = [("func", "SS", "max"), ("shift", "SS", "max"), ("func", "FF", "min"), ("shift", "FF", "min")]
SIDE_NAMES = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"timing_correlation: {message}", file=sys.stderr)
    sys.exit(1)


def open_table(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def read_signoff(path, side):
    """Worst slack in ps of each endpoint on one side, from sign-off's slack lines."""
    slacks = {}
    with open_table(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: unparsed slack line: {line.strip()}")
            try:
                slack = float(fields[-3]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: unparsed slack: {line.strip()}")
            if fields[1] != side:
                continue
            endpoint = fields[-2]
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"{path}: no {SIDE_NAMES[side]} slack lines")
    return slacks


PORT_STARTS = {}


def is_pin(name):
    return "/" in name


def read_flow(path, mode, corner, side):
    """Worst slack in ps of each endpoint, from a table of scripts/timing_correlation.tcl."""
    slacks = {}
    header = False
    with open_table(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "mode":
                header = True
                continue
            if len(fields) != 7 or (fields[0], fields[1], fields[2]) != (mode, corner, side):
                fail(f"{path}:{number}: unparsed line, expected mode {mode}, corner {corner}, side {side}: {line.strip()}")
            try:
                slack = float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack: {line.strip()}")
            endpoint = fields[4]
            if endpoint not in slacks or slack < slacks[endpoint]:
                PORT_STARTS[(mode, corner, SIDE_NAMES[side], endpoint)] = not is_pin(fields[6])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not header or not slacks:
        fail(f"{path}: no header or no endpoints")
    return slacks


def compare(signoff, flow, count):
    worst = sorted(signoff, key=lambda endpoint: (signoff[endpoint], endpoint))[:count]
    missing = [endpoint for endpoint in worst if endpoint not in flow]
    rows = [(endpoint, signoff[endpoint], flow[endpoint], flow[endpoint] - signoff[endpoint])
            for endpoint in worst if endpoint in flow]
    return rows, missing


def list_table(header, rows):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for index, row in enumerate([header] + rows):
        for column, cell in enumerate(row):
            print(f"   {'*' if column == 0 else ' '} - {cell}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", help="folder of the flow's tables (func_SS.tsv, shift_SS.tsv, func_FF.tsv, shift_FF.tsv)")
    parser.add_argument("signoff", help="sign-off's timing folder, holding func/SS/sta.tsv and the like")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints of each list by sign-off's slack")
    parser.add_argument("--limit-ps", type=float, help="largest difference allowed; exit 1 above it")
    parser.add_argument("--title", default="Flow against sign-off", help="title of the summary table")
    parser.add_argument("--summary", action="store_true", help="print the summary table only")
    parser.add_argument("--lists", default="func:setup,shift:setup,func:hold,shift:hold",
                        help="lists compared, as MODE:setup (at SS) or MODE:hold (at FF), comma-separated")
    parser.add_argument("--pending", help="file of open items; a row KEY_ports lets port paths over the limit stand as "
                        "listed, and a row KEY_ends the other ends that it names")
    parser.add_argument("--key", default="timing_correlation", help="the key of this comparison's rows in --pending")
    args = parser.parse_args()
    shown = args.limit_ps if args.limit_ps is not None else 1.0

    summary = []
    over = []
    absent = []
    largest = 0.0
    chosen = []
    for item in args.lists.split(","):
        mode, _, check = item.strip().partition(":")
        found = [entry for entry in LISTS if entry[0] == mode and SIDE_NAMES[entry[2]] == check]
        if not found:
            fail(f"unknown list {item!r}; lists are {', '.join(f'{m}:{SIDE_NAMES[s]}' for m, c, s in LISTS)}")
        chosen += found
    for mode, corner, side in chosen:
        signoff = read_signoff(os.path.join(args.signoff, mode, corner, "sta.tsv"), side)
        flow = read_flow(os.path.join(args.flow, f"{mode}_{corner}.tsv"), mode, corner, side)
        rows, missing = compare(signoff, flow, args.count)
        absent += [(mode, corner, SIDE_NAMES[side], endpoint) for endpoint in missing]
        if not rows:
            summary.append([mode, f"{SIDE_NAMES[side]} at {corner}", 0, "", "", "", "", "", len(missing)])
            continue
        differences = [abs(row[3]) for row in rows]
        largest = max(largest, max(differences))
        beyond = [row for row in rows if abs(row[3]) > shown]
        over += [(mode, corner, SIDE_NAMES[side]) + row for row in beyond]
        summary.append([mode, f"{SIDE_NAMES[side]} at {corner}", len(rows),
                        f"{min(row[1] for row in rows):.2f}", f"{min(row[2] for row in rows):.2f}",
                        f"{max(differences):.2f}", f"{sum(differences) / len(differences):.2f}", len(beyond), len(missing)])

    print(args.title)
    print("~" * len(args.title))
    print()
    list_table(["mode", "check", "endpoints", "sign-off worst (ps)", "flow worst (ps)", "largest difference (ps)",
                "mean difference (ps)", f"over {shown:g} ps", "absent from flow"], summary)
    if over and not args.summary:
        title = f"Endpoints over {shown:g} ps"
        print(title)
        print("~" * len(title))
        print()
        list_table(["mode", "check", "endpoint", "sign-off (ps)", "flow (ps)", "flow less sign-off (ps)"],
                   [[mode, f"{check} at {corner}", f"``{endpoint}``", f"{slack:.2f}", f"{mine:.2f}", f"{difference:+.2f}"]
                    for mode, corner, check, endpoint, slack, mine, difference in sorted(over, key=lambda row: -abs(row[-1]))])
    failed = False
    for mode, corner, check, endpoint in absent:
        print(f"timing_correlation: {endpoint} ({mode}, {check} at {corner}) is absent from the flow's table", file=sys.stderr)
        failed = True
    # A port path is an end at an output port or a path from an input port.
    # Where the open items list this comparison's port paths, those stand as
    # listed and every other end must still be within the limit.
    # Other ends stand as listed only where a KEY_ends row names each of them.
    listed = None
    listed_ends = None
    if args.pending:
        try:
            for line in open(args.pending):
                words = line.split(None, 1)
                if words and words[0] == f"{args.key}_ports":
                    listed = words[1].strip() if len(words) > 1 else ""
                if words and words[0] == f"{args.key}_ends":
                    listed_ends = words[1].strip() if len(words) > 1 else ""
        except OSError as error:
            fail(f"{args.pending}: {error.strerror}")
    if args.limit_ps is not None:
        beyond = [row for row in over if abs(row[-1]) > args.limit_ps]
        ports = [row for row in beyond if not is_pin(row[3]) or PORT_STARTS.get((row[0], row[1], row[2], row[3]))]
        others = [row for row in beyond if row not in ports]
        if listed is not None:
            for mode, corner, check, endpoint, slack, mine, difference in ports:
                print(f"PENDING  {endpoint} ({mode}, {check} at {corner}): {difference:+.2f} ps, a port path ({listed})")
            if not ports:
                print(f"timing_correlation: {args.key}_ports is listed in {args.pending} but no port path is over "
                      f"{args.limit_ps:g} ps; remove the row", file=sys.stderr)
                failed = True
            beyond = others
        if listed_ends is not None:
            names = set(listed_ends.replace(",", " ").split())
            named = [row for row in beyond if row[3] in names]
            for mode, corner, check, endpoint, slack, mine, difference in named:
                print(f"PENDING  {endpoint} ({mode}, {check} at {corner}): {difference:+.2f} ps, listed ({listed_ends})")
            if not named:
                print(f"timing_correlation: {args.key}_ends is listed in {args.pending} but no end that it names is over "
                      f"{args.limit_ps:g} ps; remove the row", file=sys.stderr)
                failed = True
            beyond = [row for row in beyond if row not in named]
        if beyond:
            worst = max(abs(row[-1]) for row in beyond)
            print(f"timing_correlation: largest difference {worst:.2f} ps is over the limit of {args.limit_ps:g} ps", file=sys.stderr)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
