import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--copy", help="folder of a patched copy of the sources, which the files are read from")
    parser.add_argument("--add", action="append", default=[], help="a file of the copy that its patches add to the level")
    args = parser.parse_args()

    with open(args.source) as file:
        design = json.load(file)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"eco_design: {args.source} has {len(clocks)} clocks named {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # the revision after the timing ECO differs from the frozen one only in the core clock, and the
    # fix revision also in the patched copy of its RTL and bench
    if args.copy:
        design["files"] = [f"{args.copy}/{path}" for path in design["files"] + args.add]
        bench = design["bench"]
        bench["files"] = [f"{args.copy}/{path}" for path in bench["files"]]
        design["model"] = f"{args.copy}/{design['model']}"
    written = {"comment": f"written by scripts/eco_design.py from {args.source}; edit that file instead"}
    written.update(design)
    with open(args.target, "w") as file:
        json.dump(written, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
