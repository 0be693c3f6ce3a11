#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, keeping the memories as black boxes."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and memories")
    parser.add_argument("--gds", action="append", required=True, help="a cell library's GDS")
    parser.add_argument("--black-box", action="append", default=[], help="pattern of cells that stay empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the technology's layer map
    # The LEF paths are given whole, since the technology file's own paths count from the
    # folder of the DEF and a missed LEF only warns, losing the vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {args.top}")

    # cell layouts fill the DEF's empty cells of the same name
    for path in args.gds:
        layout.read(path)

    # only what the design uses
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.is_top():
            layout.delete_cell_rec(cell.cell_index())

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.bbox().empty():
            empty.append(cell.name)
    boxes = [re.compile(pattern) for pattern in args.black_box]
    missing = [name for name in empty if not any(box.fullmatch(name) for box in boxes)]
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")
    for index in top.called_cells():
        layout.cell(index).ghost_cell = False

    layout.write(args.out)
    print(f"gds: {args.out}, {len(used)} cells, black boxes {', '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
