#!/usr/bin/env python3
"""Copy of a layout netlist for an equivalence check: physical-only cells out, listed output ports made internal."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--drop-cells", default=r"^(TAPCELL|FILLER|DECAP)\w*")
parser.add_argument("--internal-port", action="append", default=[])
parser.add_argument("--renames", help="file of 'INSTANCE REGISTER' lines: spare flops that a metal fix made into RTL registers")
args = parser.parse_args()

text = open(args.netlist).read()
dropped = re.compile(args.drop_cells)

# Statements end at ';', so split on it and keep the separators
statements = text.split(";")
kept = []
removed = 0
for statement in statements:
    words = statement.split()
    if words and dropped.match(words[0]):
        removed += 1
        continue
    kept.append(statement)
text = ";".join(kept)

# A spare flop takes the name of the register it now holds, so that the
# checker pairs the two by name rather than by a search
renamed = 0
if args.renames:
    for line in open(args.renames):
        words = line.split()
        if len(words) != 2 or words[0].startswith("#"):
            continue
        instance, register = words
        pattern = re.compile(r"(\s)" + re.escape(instance) + r"(\s*\()")
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"error: {instance} found {count} times in {args.netlist}")
        renamed += 1

# Listed outputs become wires
for port in args.internal_port:
    declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;")
    found = declaration.search(text)
    if not found:
        sys.exit(f"error: no output declaration of {port}")
    text = declaration.sub(lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)
    header_end = text.index(");")
    header = text[:header_end]
    cleaned = re.sub(r"(\(|,)\s*" + re.escape(port) + r"\s*(?=,|$)", r"\1", header)
    cleaned = re.sub(r",\s*,", ",", cleaned)
    cleaned = re.sub(r"\(\s*,", "(", cleaned)
    cleaned = re.sub(r",\s*$", "", cleaned)
    if cleaned == header:
        sys.exit(f"error: {port} is not in the module's port list")
    text = cleaned + text[header_end:]

open(args.output, "w").write(text)
print(f"{removed} physical-only cells dropped, {len(args.internal_port)} ports made internal, {renamed} spare flops renamed")
