#!/usr/bin/env python3
"""Copy of a DEF with the decap cells of some tiles (8 by 4 over the core) taken out, for bad cases."""
import re, sys

source, target, tiles = sys.argv[1], sys.argv[2], sys.argv[3:]
size = 34560
corners = [(2160 + int(tile.split(",")[0]) * size, 2160 + int(tile.split(",")[1]) * size) for tile in tiles]
lines = open(source).read().split("\n")
kept, removed = [], 0
for line in lines:
    match = re.match(r"\s*-\s+\S+\s+(DECAPx(\d+)_\S+).*(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
    if match:
        width = 54 * int(match.group(2))
        x, y = int(match.group(3)) + width // 2, int(match.group(4)) + 135
        if any(low_x <= x < low_x + size and low_y <= y < low_y + size for low_x, low_y in corners):
            removed += 1
            continue
    kept.append(line)
text = "\n".join(kept)
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - removed} ;", text, count=1, flags=re.M)
open(target, "w").write(text)
print(f"{removed} decap cells of tiles {' '.join(tiles)} taken out")
