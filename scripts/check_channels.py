#!/usr/bin/env python3
import argparse

from check_def import CheckError, Def, fail, read_lef_sizes, run

# the specification's Floorplan: channels of 8 um between the partitions, at most 10 um
LIMIT_UM = 10.0
PLANNED_UM = 8.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--partition-lef", required=True)
    args = parser.parse_args()

    width, height = read_lef_sizes([args.partition_lef])["psc_port"]
    layout = Def(args.def_file)
    partitions = sorted((place[0], name, place) for name, master, place in layout.components
                        if master == "psc_port")
    if len(partitions) != 4 or any(place is None for x, name, place in partitions):
        raise CheckError(f"expected 4 placed psc_port instances, found {len(partitions)}")

    failures = []
    channels = []
    for (x, name, place), (next_x, next_name, next_place) in zip(partitions, partitions[1:]):
        for instance, orient in ((name, place[2]), (next_name, next_place[2])):
            if orient not in ("N", "FN", "S", "FS"):
                failures.append(f"{instance} is turned ({orient}), so its width is not the abstract's")
        if place[1] != next_place[1]:
            failures.append(f"{name} and {next_name} are not in one row")
        gap = layout.um(next_x) - (layout.um(x) + width)
        channels.append(f"{name}-{next_name} {gap:.3f}")
        if gap < 0:
            failures.append(f"{name} and {next_name} overlap by {-gap:.3f} um")
        elif gap > LIMIT_UM:
            failures.append(f"channel {name}-{next_name} of {gap:.3f} um over {LIMIT_UM:.0f} um")

    widest = max(layout.um(b[0]) - layout.um(a[0]) - width for a, b in zip(partitions, partitions[1:]))
    print(f"check_channels: widest {widest:.3f} um ({', '.join(channels)} um), partition {width:.3f} x {height:.3f} um, "
          f"planned {PLANNED_UM:.0f} um, limit {LIMIT_UM:.0f} um")
    if failures:
        fail("check_channels", "; ".join(failures))
    print("check_channels: pass")


if __name__ == "__main__":
    run("check_channels", main)
