#!/usr/bin/env python3
"""Holds the SLVT share of a layout's cells to the cap of the requirements."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF", help="the level's final DEF")
parser.add_argument("--name", default="", help="the revision, for the report line")
parser.add_argument("--max-pct", type=float, default=28.0, help="largest SLVT share of cells, in percent")
parser.add_argument("--macro", action="append", default=[], help="a macro of the design, which is not a cell")
args = parser.parse_args()

# Cells are counted as B0's ECO check counts them: standard cells of the
# kit in any threshold flavour, spares and ties included. Taps, fill and
# decap carry no logic and the SRAMs are macros, so none of them counts on
# either side of the share.
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NOT_CELLS = ("TAPCELL", "FILLER", "DECAP")
STATEMENT = re.compile(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+[A-Z]+[^+]*)*)", re.S)


def fail(text):
    print(f"FAIL  slvt_share: {text}")
    sys.exit(1)


# COMPONENTS section
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"{args.def_file} can't be read ({error.strerror})")
text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
if not section:
    fail(f"{args.def_file} has no COMPONENTS section")

# Every statement must be a component with its master
masters = []
for statement in section.group(2).split(";"):
    statement = statement.strip()
    if not statement:
        continue
    found = STATEMENT.fullmatch(statement)
    if not found:
        fail(f"unread statement in the COMPONENTS of {args.def_file}: {' '.join(statement.split())[:120]}")
    masters.append(found.group(2))
if len(masters) != int(section.group(1)):
    fail(f"{args.def_file} declares {section.group(1)} components, {len(masters)} read")

# Cells and SLVT cells
cells = 0
slvt = 0
for master in masters:
    flavour = CELL.search(master)
    if not flavour:
        if master not in args.macro:
            fail(f"{master} in {args.def_file} is neither a cell of the kit nor a macro of the design")
        continue
    if master.startswith(NOT_CELLS):
        continue
    cells += 1
    slvt += flavour.group(1) == "SL"
if cells == 0:
    fail(f"no cells in {args.def_file}")

share = 100.0 * slvt / cells
name = f"{args.name} " if args.name else ""
good = share <= args.max_pct
print(f"{'PASS' if good else 'FAIL'}  slvt_share: {name}{slvt} SLVT of {cells} cells, {share:.2f}% "
      f"(at most {args.max_pct:g}%), {args.def_file}")
sys.exit(0 if good else 1)
