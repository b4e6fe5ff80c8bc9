#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="*", default=[], help="cell and macro layouts")
    parser.add_argument("--allow-empty", nargs="*", default=[],
                        help="patterns of cells that may stay empty, because the kit ships no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH LAYERS FROM THE TECHNOLOGY
    # LEF paths are made absolute, because the reader takes relative ones from the DEF's folder
    # and drops the vias it cannot find with a warning only.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds_merge: no cell %s in %s" % (args.top, args.def_file))

    # CELL LAYOUTS
    # Cells that the DEF places stand as empty ghost cells until a layout fills them. A name that
    # is already filled keeps its first layout, so the kit's cells inside a block's GDS, which
    # are the same, are not doubled.
    for path in args.gds:
        before = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, gds_options)
        added = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()} - before
        print("gds_merge: %s gave %d cells" % (path, len(added)))

    # Only what the top uses stays.
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in used:
            layout.delete_cell(index)

    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.allow_empty):
                sys.exit("gds_merge: no layout for %s" % cell.name)
            cell.ghost_cell = False
            empty.append(cell.name)
    for name in sorted(empty):
        print("gds_merge: %s stays an empty cell" % name)

    layout.write(args.out)
    print("gds_merge: %s, %d cells" % (args.out, layout.cells()))


if __name__ == "__main__":
    main()
