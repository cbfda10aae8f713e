import argparse
import re
import sys

from check_def import PHYSICAL, Def

HEAD = ("# written by scripts/fix_removed.py from the cells of the frozen layout that the functional ECO's rounds removed;\n"
        "# make check-fix-removed fails while it differs from the union of the rounds' lists\n")


def render(names):
    lines = [HEAD, "[frozen]", "except = ["]
    lines += [f'    "{name}",' for name in names]
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", nargs="+", help="each round's list, one cell a line, in round order")
    parser.add_argument("--frozen", required=True, help="the frozen layout that sign-off's frozen check starts from")
    parser.add_argument("--toml", required=True, help="the configuration's included list")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    args = parser.parse_args()

    frozen = {name for name, master, _ in Def(args.frozen).components if not PHYSICAL.match(master)}

    # a later round may remove a cell that an earlier round added; the frozen layout never had it,
    # so the frozen check does not see it go and the list leaves it out
    union = set()
    for path in args.removed:
        with open(path) as file:
            names = {line.strip() for line in file if line.strip()}
        if not names:
            raise SystemExit(f"fix_removed: {path} lists no cell")
        frozen_names = names & frozen
        print(f"fix_removed: {path} removes {len(names)} cells, {len(frozen_names)} of the frozen layout")
        union |= frozen_names
    names = sorted(union)
    text = render(names)
    if not args.check:
        with open(args.toml, "w") as file:
            file.write(text)
        print(f"fix_removed: {args.toml} lists {len(names)} cells")
        return
    try:
        with open(args.toml) as file:
            committed = file.read()
    except OSError as error:
        raise SystemExit(f"fix_removed: {error}")
    listed = set(re.findall(r'^\s*"([^"]+)",', committed, flags=re.M))
    missing = sorted(union - listed)
    extra = sorted(listed - union)
    if missing or extra:
        print(f"fix_removed: {args.toml} lacks {len(missing)} of the {len(names)} cells that the rounds removed "
              f"{missing[:3]} and lists {len(extra)} that no round removed {extra[:3]}; run make fix-removed and commit it")
        sys.exit(1)
    if committed != text:
        print(f"fix_removed: {args.toml} lists the right cells but is not as written; run make fix-removed and commit it")
        sys.exit(1)
    print(f"fix_removed: {args.toml} lists the {len(names)} cells of the frozen layout that the rounds removed")


if __name__ == "__main__":
    main()
