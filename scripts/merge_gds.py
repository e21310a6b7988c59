#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the platform's layer map, and merge the kit's cell layouts under its instances."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--technology", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--black-box", action="append", default=[], help="cells that stay empty, as a glob")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the platform's reader settings carry its layer map for LEF and DEF
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF holds no cell {args.top}")

    # cell layouts into the placeholders of the same name
    for path in args.gds:
        layout.read(path)

    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.child_cells() or not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            print(f"merge_gds: {cell.name} stays a black box")
            continue
        empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # the kit's files bring cells that the design does not place
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.is_top() and cell.cell_index() != top.cell_index()]
    layout.delete_cells(unused)
    layout.write(args.output)
    print(f"merge_gds: wrote {args.output}, top {args.top}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
