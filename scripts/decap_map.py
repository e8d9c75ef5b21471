#!/usr/bin/env python3
"""Draws the decap cells of a layout over its tiles, and holds each tile's decap to its derived need."""

import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--report", required=True, help="the routing stage's decap table by tile")
parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of cells and SRAMs")
parser.add_argument("--out", help="PNG map")
parser.add_argument("--scale", type=int, default=3, help="pixels per um")
parser.add_argument("--core-margin", type=float, default=2.16, help="um from the die's edge to the core's")
args = parser.parse_args()


def fail(message, status=2):
    print(f"FAIL  {message}")
    sys.exit(status)


# Tile table
tiles = {}
try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.report}: {error}")
header = None
short_line = None
for line in lines:
    words = line.split()
    if not words or line.startswith("#"):
        continue
    if words[0] == "tile":
        header = words
    elif words[0] == "tiles_short":
        short_line = words
    elif header and re.fullmatch(r"\d+,\d+", words[0]):
        if len(words) != len(header):
            fail(f"unparsed line in {args.report}: {line}")
        tiles[words[0]] = dict(zip(header[1:], map(float, words[1:])))
if header is None or not tiles or short_line is None:
    fail(f"no tile table in {args.report}")

# Cell and SRAM sizes
sizes = {}
for path in args.lef:
    master = None
    for line in open(path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            master = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and master:
            sizes[master] = (float(match.group(1)), float(match.group(2)))

# Decap cells and SRAMs of the layout
units = None
die = None
decaps = []
macros = []
in_components = False
with open(args.def_file) as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if not match:
                continue
            master = match.group(2)
            place = (int(match.group(3)), int(match.group(4)), match.group(5))
            if master.startswith("DECAP"):
                decaps.append((master, *place))
            elif master.startswith("fake"):
                macros.append((master, *place))
if units is None or die is None:
    fail(f"no UNITS or DIEAREA in {args.def_file}")

# Decap against the need of each tile
for tile, row in tiles.items():
    if "decap_need" not in row or "decap_pF" not in row:
        fail(f"no decap_need or decap_pF column in {args.report}")
    row["served"] = row["decap_pF"] + row.get("shared_pF", 0.0)
short = [tile for tile, row in tiles.items() if row["served"] < row["decap_need"]]
need = sum(row["decap_need"] for row in tiles.values())
placed = sum(row["served"] for row in tiles.values())
print(f"decap {placed:.1f} pF in {len(decaps)} cells against a need of {need:.1f} pF over {len(tiles)} tiles")
for tile in sorted(short):
    print(f"  tile {tile}: {tiles[tile]['served']:.2f} pF placed for it, {tiles[tile]['decap_need']:.2f} pF needed")

# Map
if args.out:
    width = int((die[2] - die[0]) / units * args.scale) + 1
    height = int((die[3] - die[1]) / units * args.scale) + 1
    pixels = [[(24, 24, 32)] * width for _ in range(height)]

    def fill(left, bottom, right, top, colour):
        for row in range(max(0, int(bottom * args.scale)), min(height, int(top * args.scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(left * args.scale)), min(width, int(right * args.scale) + 1)):
                line[column] = colour

    for master, x, y, orient in macros:
        if master not in sizes:
            fail(f"no size for {master}: give its LEF")
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        fill(x / units, y / units, x / units + size_x, y / units + size_y, (90, 90, 110))
    for master, x, y, orient in decaps:
        size_x, size_y = sizes.get(master, (0.2, 0.27))
        fill(x / units, y / units, x / units + size_x, y / units + size_y, (60, 220, 90))

    # Tile borders, red where a tile is short of its need
    columns = 1 + max(int(tile.split(",")[0]) for tile in tiles)
    rows = 1 + max(int(tile.split(",")[1]) for tile in tiles)
    core_left = core_bottom = args.core_margin
    core_width = (die[2] - die[0]) / units - 2 * core_left
    core_height = (die[3] - die[1]) / units - 2 * core_bottom
    for tile in tiles:
        column, row = map(int, tile.split(","))
        left = core_left + column * core_width / columns
        bottom = core_bottom + row * core_height / rows
        right = left + core_width / columns
        top = bottom + core_height / rows
        colour = (230, 60, 60) if tile in short else (200, 200, 200)
        fill(left, bottom, right, bottom + 0.2, colour)
        fill(left, top - 0.2, right, top, colour)
        fill(left, bottom, left + 0.2, top, colour)
        fill(right - 0.2, bottom, right, top, colour)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
    with open(args.out, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))
    print(f"map {args.out}, {width} x {height} pixels")

if short:
    fail(f"{len(short)} of {len(tiles)} tiles short of their decap need", 1)
print(f"PASS  decap at or above the need in all {len(tiles)} tiles")
