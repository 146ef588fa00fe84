"""GDS of a final DEF, with the cells' and blocks' own layouts merged in."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cell name patterns that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The reader resolves relative LEF paths from the DEF's folder, and a LEF
    # that it cannot find only costs a warning and every via
    for path in [args.def_file, args.layer_map] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: no file {path}")
    args.lef = [os.path.abspath(path) for path in args.lef]

    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # Every cell comes from its own GDS, so the DEF gives only empty cells
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Cells already laid out keep their layout, so a block's copies of the
    # standard cells fall back on the kit's
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, merge)
        print(f"gds: merged {gds}")

    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.is_top():
            cell.prune_cell()

    missing = []
    blank = []
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
                blank.append(cell.name)
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:8])}")

    # No time stamps, so that a rebuild from the same database gives the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {len(used) - 1} cells under {args.top}, without layout: {', '.join(sorted(blank)) or 'none'}")
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
