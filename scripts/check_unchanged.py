#!/usr/bin/env python3
import argparse
import sys


def first_difference(left, right):
    with open(left, "rb") as a, open(right, "rb") as b:
        line = 1
        while True:
            x = a.readline()
            y = b.readline()
            if x != y:
                return line
            if not x:
                return None
            line += 1


def main():
    parser = argparse.ArgumentParser(description="hold a level of the final revision to the frozen one, file for file")
    parser.add_argument("pairs", nargs="+", help="frozen file and final file, in pairs")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        print("check_unchanged: FAIL, the files must come in pairs")
        return 1

    failed = False
    for frozen, final in zip(args.pairs[0::2], args.pairs[1::2]):
        try:
            line = first_difference(frozen, final)
        except OSError as error:
            print(f"check_unchanged: FAIL, cannot read {error.filename}: {error.strerror}")
            failed = True
            continue
        if line is None:
            print(f"check_unchanged: {final} equals {frozen}")
        else:
            print(f"check_unchanged: FAIL, {final} differs from {frozen} from line {line}")
            failed = True

    print("check_unchanged: FAIL" if failed else "check_unchanged: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
