#!/usr/bin/env python3
import argparse
import glob
import os
import re

# the kit ships its cell models for RVT only, and each file repeats the shared primitives; the copy
# for simulation takes each primitive once and adds the LVT and SLVT cells under their own names,
# since the three libraries share their functions
UNIT = re.compile(r"(primitive|module)\s+(\w+).*?\b(endprimitive|endmodule)\b", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) != 5:
        raise SystemExit(f"cell_models: expected 5 model files, found {len(sources)}")
    primitives = {}
    cells = {}
    for path in sources:
        for match in UNIT.finditer(open(path).read()):
            kind, name = match.group(1), match.group(2)
            target = primitives if kind == "primitive" else cells
            target.setdefault(name, match.group(0))
    if not any(name.startswith("SDFHx1_") for name in cells):
        raise SystemExit("cell_models: no scan flop among the models")

    with open(args.out, "w") as file:
        file.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            file.write(text + "\n")
        for name, text in cells.items():
            file.write("`celldefine\n" + text + "\n`endcelldefine\n")
            for vt in ("L", "SL"):
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text, count=1)
                file.write("`celldefine\n" + renamed + "\n`endcelldefine\n")
    print(f"cell_models: {len(cells)} cells in three thresholds, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
