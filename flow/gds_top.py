import argparse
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
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--block", nargs="+", default=[], metavar="NAME=GDS", help="hardened blocks and their layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given in full, because the technology file names them relative to the DEF's folder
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

    # the LEF shapes of cells and blocks give way to their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
    library_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty()}

    allowed = re.compile(args.allow_empty) if args.allow_empty else None

    # a block's layout comes in under its own name; its copies of the standard cells are emptied so
    # that the kit's layouts stand once, the macros without layout keep their names, and its other
    # cells are renamed so that none merges with a cell of the top's own
    errors = []
    for entry in args.block:
        name, path = entry.split("=", 1)
        if layout.cell(name) is None:
            errors.append(f"block {name} is not placed in {args.top}")
            continue
        block = db.Layout()
        block.read(path)
        if block.cell(name) is None:
            errors.append(f"{path} has no cell {name}")
            continue
        if abs(block.dbu - layout.dbu) > 1e-12:
            errors.append(f"{path} has a database unit of {block.dbu}, the top {layout.dbu}")
            continue
        for cell in list(block.each_cell()):
            if cell.name == name:
                continue
            if cell.name in library_cells:
                cell.clear()
            elif allowed and allowed.fullmatch(cell.name):
                continue
            else:
                cell.name = f"{name}_{cell.name}"
        staged = f"{args.out}.{name}.gds"
        block.write(staged, fixed_options())
        layout.read(staged)
        os.remove(staged)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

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
