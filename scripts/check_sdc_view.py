#!/usr/bin/env python3
"""Holds a hand-off SDC view to standing alone, and its read-back on the hand-off netlist to no warning."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc", help="the SDC view")
parser.add_argument("log", help="log of flow/read_sdc_view.tcl on that view")
args = parser.parse_args()

problems = []

# The view itself
SOURCE = re.compile(r"(?:^|[\s\[;{])source\s")
OUTSIDE = re.compile(r"/opt/")
try:
    lines = open(args.sdc).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL  cannot read {args.sdc}: {error.strerror}")
if not any(line.split()[:1] == ["create_clock"] for line in lines):
    problems.append(f"{args.sdc} creates no clock")
for number, line in enumerate(lines, 1):
    if SOURCE.search(line):
        problems.append(f"{args.sdc}:{number} sources a file: {line.strip()[:100]}")
    if OUTSIDE.search(line):
        problems.append(f"{args.sdc}:{number} names a path in /opt: {line.strip()[:100]}")

# The read-back, between the session's markers
try:
    log = open(args.log).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL  cannot read {args.log}: {error.strerror}")
target = os.path.realpath(args.sdc)
start = end = None
for number, line in enumerate(log):
    found = re.fullmatch(r"(Reading|Read) SDC view (\S+)", line.strip())
    if found and os.path.realpath(found.group(2)) == target:
        if found.group(1) == "Reading":
            start = number
        else:
            end = number
if start is None:
    problems.append(f"{args.log} does not read {args.sdc}")
else:
    if end is None or end < start:
        problems.append(f"{args.log} stops inside the read of {args.sdc}")
        end = len(log)
    for line in log[start + 1:end]:
        if re.search(r"\b(warning|error)\b", line, re.I):
            problems.append(f"read-back: {line.strip()[:160]}")

if problems:
    for problem in problems:
        print(f"FAIL  {problem}")
    sys.exit(1)
print(f"PASS  {args.sdc} stands alone and reads back without a warning ({len(lines)} lines)")
