#!/usr/bin/env python3
"""Holds a routing summary to zero: no overflow, no router DRC violation, no negative slack, and with
--electrical no slew, load or fanout violator,
unless signoff/pending lists the miss under the project's own key."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("summary", help="the routing stage's summary, reports/4_route.txt")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--electrical", action="store_true", help="the summary must also count no slew, load or fanout violator")
parser.add_argument("--no-timing", action="store_true",
                    help="hold the summary to routing alone, for a stage whose timing a later stage mends")
args = parser.parse_args()

# Pending rows of the project's own checks have keys without a colon
listed = {}
try:
    for line in open(args.pending):
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            listed[words[0]] = words[1].strip() if len(words) > 1 else ""
except FileNotFoundError:
    pass

figures = {}
timing = {}
for line in open(args.summary):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    found = re.match(r"(\w+)\s+(\w+)\s+setup WNS\s+(\S+)\s+TNS\s+(\S+)\s+hold WNS\s+(\S+)\s+TNS\s+(\S+)", line)
    if found:
        stage, corner, setup, _, hold, _ = found.groups()
        timing[(stage, corner)] = (float(setup), float(hold))
    elif len(words) == 2:
        figures[words[0]] = float(words[1])
    else:
        sys.exit(f"FAIL  unread line in {args.summary}: {line.strip()}")

items = []
for name in ("overflow", "drc_violations") + (("electrical_violations",) if args.electrical else ()):
    if name not in figures:
        sys.exit(f"FAIL  {args.summary} has no {name}")
    items.append((f"route_{name}", figures[name] == 0, f"{name} {figures[name]:.0f}"))
routed = {corner: values for (stage, corner), values in timing.items() if stage == "routed"}
if not routed:
    sys.exit(f"FAIL  {args.summary} has no routed timing")
if not args.no_timing:
    for corner, (setup, hold) in sorted(routed.items()):
        items.append((f"route_setup_{corner}", setup >= 0, f"setup WNS {setup:.1f} ps at the {corner} corner"))
        items.append((f"route_hold_{corner}", hold >= 0, f"hold WNS {hold:.1f} ps at the {corner} corner"))

# A stage that times as sign-off does, one corner and mode a session, gives
# those worst slacks too, and they count like the rest
for name, value in sorted(figures.items()):
    found = re.match(r"signoff_(setup|hold)_(\w+)_ps$", name)
    if found and not args.no_timing:
        items.append((f"route_{name}", value >= 0, f"{found.group(1)} WNS {value:.1f} ps as sign-off times it, {found.group(2)}"))

failed = 0
for key, good, text in items:
    if good:
        print(f"PASS     {key}: {text}")
        if key in listed:
            print(f"FAIL     {key}: listed in {args.pending} but met; remove the row")
            failed += 1
    elif key in listed:
        print(f"PENDING  {key}: {text} ({listed[key]})")
    else:
        print(f"FAIL     {key}: {text}, not listed in {args.pending}")
        failed += 1
sys.exit(1 if failed else 0)
