import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the GDS of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells, macros and hardened blocks")
    parser.add_argument("--allow-empty", nargs="*", default=[], metavar="PATTERN",
                        help="cells that may stay empty, because they have a LEF but no GDS")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to where the flow runs, and the reader would also
    # pick up any LEF beside the DEF. Both are replaced by the given list, in absolute paths, so
    # that the vias come out wherever the DEF lies.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    # Cells stay empty here and take their layout from the GDS below.
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout, technology


def fill_cells(layout, args):
    """Reads each GDS into the layout. Its cells fill the empty cells of the same name, and
    cells that share a name, such as a cell used both here and inside a block, stay one cell."""
    top = layout.top_cell()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, options)

    # Library cells that nothing places are dropped again.
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in used:
            cell.prune_subcells()
            layout.delete_cell(cell.cell_index())

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    for name in empty:
        if name not in missing:
            print(f"gds_merge: {name} has no GDS and stays an empty cell")
    return missing


def main():
    args = parse()
    layout, technology = read_def(args)
    if layout.top_cell() is None:
        sys.exit(f"gds_merge: no top cell in {args.def_file}")
    missing = fill_cells(layout, args)
    if missing:
        sys.exit("gds_merge: no GDS for " + ", ".join(missing))

    top = layout.top_cell()
    options = technology.save_layout_options
    options.format = "GDS2"
    layout.write(args.out, options)
    print(f"gds_merge: {args.out}: {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
