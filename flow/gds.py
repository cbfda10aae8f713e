import argparse
import glob
import os
import re
import sys

import klayout.db as db


def fixed_options():
    """GDS without the time of writing in its headers, so that the same layout gives the same bytes"""
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="*", default=[])
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the platform's layer map and pin datatype; LEF paths are given in full, because the
    # technology file names them relative to the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # the LEF shapes of the cells give way to their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    cell_layouts = list(args.gds) or sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds")))
    for path in cell_layouts:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = []
    empty = []
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                errors.append(f"cell {cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed")
    if errors:
        sys.exit("gds: " + "\n".join(errors))

    merged.write(args.out, fixed_options())
    print(f"gds: {args.out}, {merged.cells()} cells; without layout: {' '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
