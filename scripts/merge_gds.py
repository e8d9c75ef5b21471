"""Stream a routed DEF to GDS with KLayout, the cells' layouts placed as instances.

The DEF is read with the LEF files and the layer map of the platform's
KLayout technology. Cells come in empty and are filled from the cell
libraries' GDS. Cells that match a black-box pattern, the SRAMs that have no
layout, stay empty; any other cell left without a layout is an error.
"""

import argparse
import fnmatch
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of a cell library")
    parser.add_argument("--black-box", action="append", default=[],
                        help="name pattern of cells that have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def read_options(arguments):
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF files relative to a folder of its own,
    # which would lose the vias of a DEF read from anywhere else.
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options, technology.dbu


def main():
    arguments = parse_arguments()
    options, dbu = read_options(arguments)

    layout = db.Layout()
    layout.dbu = dbu
    layout.read(arguments.def_file, options)
    top_cells = list(layout.each_top_cell())
    if len(top_cells) != 1:
        sys.exit(f"merge_gds: the DEF gives {len(top_cells)} top cells")
    top = layout.cell(top_cells[0])

    for gds in arguments.gds:
        layout.read(gds)

    # Library cells that the design does not use
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    missing = []
    black_boxes = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in arguments.black_box):
            cell.ghost_cell = False
            black_boxes.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

    layout.write(arguments.out)
    cells = sum(1 for _ in layout.each_cell())
    print(f"merge_gds: wrote {arguments.out}, top {top.name}, {cells} cells, "
          f"black boxes {', '.join(sorted(black_boxes)) or 'none'}")


if __name__ == "__main__":
    main()
