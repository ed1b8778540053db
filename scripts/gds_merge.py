#!/usr/bin/env python3
"""Stream a routed DEF into GDS, with the kit's cell and macro layouts as instances."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, with its layer map beside it")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The technology's layer map and LEF list count from the DEF's folder, so they are
    # named here in full, or the signal vias would go missing.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    layer_map = options.lefdef_config.map_file
    if layer_map and not os.path.isabs(layer_map):
        options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), layer_map)
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds merge: no cell {args.top} in {args.def_file}")
        return 1

    # the abstracts from LEF give way to the drawn cells
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # every placed cell needs a layout of its own
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"gds merge: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
        return 1

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    output.write(args.output)
    print(f"gds merge: {args.output}, {len(list(top.each_inst()))} instances in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
