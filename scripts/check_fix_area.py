#!/usr/bin/env python3
import argparse
import re

from check_def import CELL_LEFS, MACRO_LEFS, PHYSICAL, CheckError, Def, fail, read_lef_sizes, read_site_sizes, run
from check_utilization import HIGH_PCT

# cells added or moved by all rounds together, as a share of the partition's instances
CHANGE_GOAL_PCT = 4.0


def patch_list(text, name, fields):
    match = re.search(r"^set %s (.*)$" % name, text, flags=re.M)
    if not match:
        raise CheckError(f"the patch sets no {name}")
    item = r"\{" + r" ".join([r"\{([^{}]*)\}"] * fields) + r"\}"
    return re.findall(item, match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="routed DEF that the round starts from")
    parser.add_argument("--patch", required=True, help="the round's patch")
    parser.add_argument("--frozen", required=True, help="routed DEF of the frozen layout")
    parser.add_argument("--limit-pct", type=float, default=HIGH_PCT, help="utilization that the round must stay under")
    parser.add_argument("--change-goal-pct", type=float, default=CHANGE_GOAL_PCT, help="cells added over all rounds")
    args = parser.parse_args()

    sizes = read_lef_sizes(CELL_LEFS + MACRO_LEFS)
    sites = read_site_sizes(CELL_LEFS[0])
    layout = Def(args.layout)
    left, bottom, right, top = layout.core(sites)
    core_area = (right - left) * (top - bottom)

    # utilization as the partition's own check counts it: cells, taps and macros over the core
    masters = {}
    used_area = 0.0
    for name, master, _ in layout.components:
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size of {master} ({name})")
        masters[name] = master
        used_area += sizes[master][0] * sizes[master][1]
    before = 100.0 * used_area / core_area
    room = (args.limit_pct - before) / 100.0 * core_area
    print(f"check_fix_area: {args.layout} at {before:.2f}% of a core of {core_area:.0f} um2, limit {args.limit_pct:.2f}%, "
          f"room {room:.2f} um2")

    with open(args.patch) as file:
        text = file.read()
    cells = patch_list(text, "fix_cells", 2)
    removed = patch_list(text, "fix_removed", 1)
    if not cells:
        raise CheckError(f"{args.patch} adds no cell")
    added_area = 0.0
    for name, master in cells:
        if master not in sizes:
            raise CheckError(f"no LEF size of {master} ({name})")
        added_area += sizes[master][0] * sizes[master][1]
    removed_area = 0.0
    for name in removed:
        if name not in masters:
            raise CheckError(f"the patch removes {name}, which {args.layout} does not hold")
        removed_area += sizes[masters[name]][0] * sizes[masters[name]][1]
    net_area = added_area - removed_area
    after = 100.0 * (used_area + net_area) / core_area
    print(f"check_fix_area: the patch adds {len(cells)} cells ({added_area:.2f} um2) and removes {len(removed)} "
          f"({removed_area:.2f} um2), {net_area:+.2f} um2, so the partition goes to {after:.2f}% before repair")

    # the frozen layout's instances are those that sign-off counts: no physical cells and no macros
    def instances(components):
        return {name for name, master, _ in components if not PHYSICAL.match(master) and not master.startswith("fakeram")}
    frozen = instances(Def(args.frozen).components)
    present = instances(layout.components)
    earlier = present - frozen
    removed_earlier = earlier & set(removed)
    added = len(earlier) - len(removed_earlier) + len(cells)
    total = len(present) - len(removed) + len(cells)
    change = 100.0 * added / total
    print(f"check_fix_area: cells added in every round so far {len(earlier)}, with this patch {added} of {total} "
          f"instances ({change:.2f}%, goal {args.change_goal_pct:.2f}%), none moved")

    if net_area >= room:
        fail("check_fix_area", f"the patch's {net_area:+.2f} um2 is over the room of {room:.2f} um2 "
             f"({after:.2f}% against {args.limit_pct:.2f}%)")
    if change > args.change_goal_pct:
        fail("check_fix_area", f"{change:.2f}% of the instances added is over the change goal of {args.change_goal_pct:.2f}%")
    print("check_fix_area: pass")


if __name__ == "__main__":
    run("check_fix_area", main)
