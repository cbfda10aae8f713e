#!/usr/bin/env python3
import argparse
import re

from check_def import CELL_LEFS, MACRO_LEFS, CheckError, Def, fail, read_lef_sizes, read_site_sizes, run

# the specification's partition utilization is 56% (cells, taps and macros over the core) and
# states no tolerance, so the measured figure must round to it at that precision
TARGET_PCT = 56.0
LOW_PCT = TARGET_PCT - 0.5
HIGH_PCT = TARGET_PCT + 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    sizes = read_lef_sizes(CELL_LEFS + MACRO_LEFS)
    sites = read_site_sizes(CELL_LEFS[0])
    layout = Def(args.def_file)
    left, bottom, right, top = layout.core(sites)
    core_area = (right - left) * (top - bottom)

    cell_area = 0.0
    macro_area = 0.0
    for name, master, place in layout.components:
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size of {master} ({name})")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
        else:
            cell_area += width * height
    if cell_area == 0 or macro_area == 0:
        raise CheckError(f"no cells or no macros in {args.def_file}")

    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"check_utilization: {utilization:.2f}% (cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {right - left:.2f} x {top - bottom:.2f} um), target {TARGET_PCT:.0f}%, "
          f"allowed {LOW_PCT:.1f} to {HIGH_PCT:.1f}")
    if not LOW_PCT <= utilization < HIGH_PCT:
        fail("check_utilization", f"utilization {utilization:.2f}% is not {TARGET_PCT:.0f}%")
    print("check_utilization: pass")


if __name__ == "__main__":
    run("check_utilization", main)
