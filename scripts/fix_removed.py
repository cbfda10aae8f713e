import argparse
import sys

HEAD = "# written by scripts/fix_removed.py from the functional ECO's list of removed cells; make check-fix-removed\n# fails while it differs from the list that the ECO writes\n"


def render(names):
    lines = [HEAD, "[frozen]", "except = ["]
    lines += [f'    "{name}",' for name in names]
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", help="the ECO's list, one cell a line")
    parser.add_argument("toml", help="the configuration's included list")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    args = parser.parse_args()

    with open(args.removed) as file:
        names = sorted(line.strip() for line in file if line.strip())
    if not names:
        raise SystemExit(f"fix_removed: {args.removed} lists no cell")
    text = render(names)
    if not args.check:
        with open(args.toml, "w") as file:
            file.write(text)
        return
    try:
        with open(args.toml) as file:
            committed = file.read()
    except OSError as error:
        raise SystemExit(f"fix_removed: {error}")
    if committed != text:
        print(f"fix_removed: {args.toml} differs from {args.removed} ({len(names)} cells); run make fix-removed and commit it")
        sys.exit(1)
    print(f"fix_removed: {args.toml} lists the {len(names)} cells that the ECO removed")


if __name__ == "__main__":
    main()
