import argparse
import math
import re
import sys

# bumps above the block (Specification, Power): 16 um squares, each rail on a 50 um grid, VSS offset
# from VDD by 25 um in x and y; the grid is aligned so that every bump lies over one M9 strap of each rail
BUMP = 16.0
PITCH = 50.0
OFFSET = 25.0
STEP = 4.0


def m9_straps(def_file):
    """x centre, width and y extent of each M9 strap, by net"""
    straps = {}
    net = None
    units = None
    in_special = False
    with open(def_file) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if wire and net:
                    width, x, y_low, _, y_high = wire.groups()
                    straps.setdefault(net, set()).add((int(x) / units, int(width) / units, int(y_low) / units, int(y_high) / units))
    if units is None:
        sys.exit(f"bumps: no units in {def_file}")
    return {net: sorted(found) for net, found in straps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    straps = m9_straps(args.def_file)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bumps: no M9 straps of {net} in {args.def_file}")

    # the bump columns stand midway between a VDD strap and the VSS strap next to it
    first_vdd = straps["VDD"][0][0]
    first_vss = min((x for x, _, _, _ in straps["VSS"] if x > first_vdd), default=None)
    if first_vss is None:
        sys.exit("bumps: no VSS strap east of the first VDD strap")
    column = (first_vdd + first_vss) / 2 % PITCH
    y_low = min(strap[2] for net in straps for strap in straps[net])
    y_high = max(strap[3] for net in straps for strap in straps[net])
    row = (y_low + y_high) / 2 % PITCH
    origins = {"VDD": (column, row), "VSS": (column + OFFSET, row + OFFSET)}

    print("# supply feed points, written by flow/bumps_top.py from the routed DEF: the bumps above the block,")
    print("# 16 um squares on a 50 um grid of each rail with VSS offset by 25 um in x and y, each feeding its")
    print("# rail's M9 strap under it at points at most 4 um apart (Specification, Power)")
    print("[power]")
    for net, (x_origin, y_origin) in origins.items():
        print(f"sources.{net} = [")
        count = 0
        for j in range(-2, int(y_high // PITCH) + 3):
            bump_y = y_origin + PITCH * j
            for i in range(-2, int(max(x for x, _, _, _ in straps[net]) // PITCH) + 3):
                bump_x = x_origin + PITCH * i
                points = []
                for x, width, low, high in straps[net]:
                    if abs(x - bump_x) > (BUMP - width) / 2:
                        continue
                    # sign-off feeds a square of the strap's width at each point, so the squares
                    # stay inside the bump
                    reach = (BUMP - width) / 2
                    steps = max(1, math.ceil(2 * reach / STEP))
                    for k in range(steps + 1):
                        y = bump_y - reach + 2 * reach * k / steps
                        if low + width / 2 <= y <= high - width / 2:
                            points.append(f'["M9", {x:.2f}, {y:.2f}]')
                if points:
                    print("    " + ", ".join(points) + ",")
                    count += 1
        print("]")
        if count == 0:
            sys.exit(f"bumps: no bump of {net} lies over its straps")


if __name__ == "__main__":
    main()
