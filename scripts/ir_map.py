#!/usr/bin/env python3
"""Draws the static drop of one supply, from sign-off's voltage table, as a PNG heat map."""

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="sign-off's ir/NET.voltage.csv")
parser.add_argument("--out", required=True)
parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the voltage itself")
parser.add_argument("--bin", type=float, default=1.0, help="square of the map in um")
parser.add_argument("--scale", type=int, default=3, help="pixels per square")
args = parser.parse_args()

# Worst drop in each square
worst = {}
width = height = 0.0
rows = 0
with open(args.voltages) as table:
    for row in csv.DictReader(table):
        x = float(row["X location"])
        y = float(row["Y location"])
        voltage = float(row["Voltage"])
        drop = voltage if args.ground else args.supply - voltage
        key = (int(x / args.bin), int(y / args.bin))
        worst[key] = max(worst.get(key, drop), drop)
        width = max(width, x)
        height = max(height, y)
        rows += 1
if not rows:
    sys.exit(f"FAIL  no voltages in {args.voltages}")
highest = max(worst.values())
lowest = min(worst.values())
if highest <= 0:
    sys.exit(f"FAIL  no drop in {args.voltages}")


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# Image, north up, with a colour bar below from no drop to the worst
columns = int(width / args.bin) + 1
lines = int(height / args.bin) + 1
bar = 6
pixels_x = columns * args.scale
pixels_y = (lines + bar + 2) * args.scale
raw = bytearray()
for line in range(pixels_y):
    raw.append(0)
    square_y = lines - 1 - line // args.scale
    for pixel in range(pixels_x):
        square_x = pixel // args.scale
        if square_y >= 0:
            drop = worst.get((square_x, square_y))
            rgb = (0, 0, 0) if drop is None else colour(max(drop, 0.0) / highest)
        elif square_y < -2:
            rgb = colour(square_x / max(columns - 1, 1))
        else:
            rgb = (0, 0, 0)
        raw.extend(rgb)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", pixels_x, pixels_y, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
with open(args.out, "wb") as image:
    image.write(png)
print(f"{rows} terminals, drop {lowest * 1000:.2f} to {highest * 1000:.2f} mV "
      f"({100 * highest / args.supply:.2f}% of {args.supply} V); colour bar 0 to {highest * 1000:.2f} mV; wrote {args.out}")
