#!/usr/bin/env python3
import argparse
import re

from check_def import CELL_LEFS, PHYSICAL, CheckError, Def, fail, read_lef_sizes, run

# the specification's Vt mix: SLVT at most 32% of a level's cells, counted in instances
LIMIT_PCT = 32.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(CELL_LEFS)
    layout = Def(args.def_file)
    counts = {"R": 0, "L": 0, "SL": 0}
    areas = {"R": 0.0, "L": 0.0, "SL": 0.0}
    for name, master, place in layout.components:
        match = re.match(r"^(.+)_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            continue
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size of {master}")
        vt = match.group(2)
        width, height = sizes[master]
        counts[vt] += 1
        areas[vt] += width * height

    cells = sum(counts.values())
    if cells == 0:
        raise CheckError(f"no standard cells in {args.def_file}")
    share = 100.0 * counts["SL"] / cells
    area_share = 100.0 * areas["SL"] / sum(areas.values())
    print(f"check_vt: {args.level} SLVT {share:.2f}% of {cells} cells ({counts['SL']} SLVT, "
          f"{counts['L']} LVT, {counts['R']} RVT), {area_share:.2f}% of cell area, limit {LIMIT_PCT:.0f}%")
    if share > LIMIT_PCT:
        fail("check_vt", f"{args.level} SLVT share {share:.2f}% over {LIMIT_PCT:.0f}%")
    print("check_vt: pass")


if __name__ == "__main__":
    run("check_vt", main)
