#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of slider_decap: which masks a metal fix changes.

Each GDS layer and datatype of either file is flattened from the top cell and
the two are compared by XOR. The report gives, per layer, the name from the
platform's layer properties, the polygon counts, and the area and count of
the XOR; a drawing layer (datatype 0) with any XOR area is a changed mask.
With --held, every drawing layer that is not named by --may-change must have
no XOR area, or the script fails. A layer that has no name in the layer
properties, or a file that cannot be read, fails too.
"""

import argparse
import multiprocessing
import re
import sys
import time

import klayout.db as db


def layer_names(lyp, lyt, extra):
    """(layer, datatype) -> name, from the layer properties, the technology's layer map and --name."""
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", open(lyp).read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    if not names:
        sys.exit(f"{lyp}: no layer names")
    if lyt:
        for match in re.finditer(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", open(lyt).read()):
            names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
    for entry in extra:
        match = re.fullmatch(r"(\d+)/(\d+)=(.+)", entry)
        if not match:
            sys.exit(f"--name {entry}: not LAYER/DATATYPE=NAME")
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return names


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


LAYOUTS = {}


def open_layouts(start, final):
    LAYOUTS["start"] = load(start)
    LAYOUTS["final"] = load(final)


def compare(key):
    """Polygon counts, XOR area in um2 and XOR polygon count of one layer."""
    layer, datatype = key
    regions = []
    for name in ("start", "final"):
        layout, top = LAYOUTS[name]
        index = layout.find_layer(layer, datatype)
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index)))
    difference = regions[0] ^ regions[1]
    dbu = LAYOUTS["start"][0].dbu
    return regions[0].count(), regions[1].count(), difference.area() * dbu * dbu, difference.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("start", help="GDS of the start revision")
    parser.add_argument("final", help="GDS of the fixed revision")
    parser.add_argument("--lyp", required=True, help="the platform's layer properties, for the names")
    parser.add_argument("--lyt", help="the platform's KLayout technology, for names that its layer map adds")
    parser.add_argument("--name", action="append", default=[], help="LAYER/DATATYPE=NAME for a layer that neither names")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    parser.add_argument("--report", required=True)
    parser.add_argument("--held", action="store_true", help="fail if a drawing layer outside --may-change differs")
    parser.add_argument("--may-change", default="", help="names of the drawing layers that may change, comma separated")
    args = parser.parse_args()

    names = layer_names(args.lyp, args.lyt, args.name)
    open_layouts(args.start, args.final)
    start, final = LAYOUTS["start"][0], LAYOUTS["final"][0]
    if abs(start.dbu - final.dbu) > 1e-12:
        sys.exit(f"database units differ: {start.dbu} and {final.dbu}")
    keys = sorted({(info.layer, info.datatype) for layout in (start, final) for info in
                   (layout.get_info(index) for index in layout.layer_indexes())})
    may_change = {name for name in args.may_change.split(",") if name}
    began = time.time()
    # Drawing layers, the large ones, first, so that the workers end together
    order = sorted(keys, key=lambda key: (key[1] != 0, key))
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        results = dict(zip(order, pool.map(compare, order, chunksize=1)))
    rows, changed_masks, broken, unnamed = [], [], [], []
    for layer, datatype in keys:
        name = names.get((layer, datatype))
        if name is None:
            unnamed.append(f"{layer}/{datatype}")
            name = "?"
        before, after, area, count = results[(layer, datatype)]
        rows.append((layer, datatype, name, before, after, area, count))
        if datatype == 0 and area > 0:
            mask = name.split()[0]
            changed_masks.append(mask)
            if args.held and mask not in may_change:
                broken.append(mask)
    with open(args.report, "w") as report:
        report.write(f"# {args.start} -> {args.final}, flattened layer by layer, {time.time() - began:.0f} s\n")
        report.write("# layer datatype, name, polygons before and after, XOR area um2, XOR polygons\n")
        for layer, datatype, name, before, after, area, count in rows:
            report.write(f"{layer:>3}/{datatype:<3} {name:<22} {before:>9} {after:>9} {area:>12.4f} {count:>7}\n")
        report.write(f"masks changed: {' '.join(changed_masks) if changed_masks else 'none'}\n")
        if args.held:
            report.write(f"masks allowed to change: {' '.join(sorted(may_change)) or 'none'}\n")
            report.write(f"held masks changed: {' '.join(broken) if broken else 'none'}\n")
        if unnamed:
            report.write(f"layers without a name: {' '.join(unnamed)}\n")
    print(open(args.report).read(), end="")
    if unnamed:
        sys.exit(f"FAIL  layers without a name in {args.lyp}: {' '.join(unnamed)}")
    if broken:
        sys.exit(f"FAIL  held masks changed: {' '.join(broken)}")
    print("PASS  masks compared" + (", held masks unchanged" if args.held else ""))


if __name__ == "__main__":
    main()
