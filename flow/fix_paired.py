#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fix_cones import base, lef_directions, Netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='synthesized netlist before the round')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True, help='the old netlist for the sweep')
    parser.add_argument('--list', required=True, help='registers of the old netlist that the new one lacks')
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    # registers pair by name in the sweep, so one that the change removed is taken out of the old
    # netlist and its output held low; the logic that read it differs at its own compare points
    gone = sorted(name for name, (master, _) in old.cells.items()
                  if master.startswith(('DFF', 'SDF')) and base(name) not in new.by_base)

    text = open(args.old).read()
    kept, ties = [], []
    for statement in text.split(';'):
        words = statement.split()
        if len(words) >= 2 and words[0].startswith(('DFF', 'SDF')):
            name = words[1][1:] if words[1].startswith('\\') else words[1]
            if name in gone:
                master = words[0]
                for pin in directions[master]:
                    if directions[master][pin] == 'OUTPUT':
                        match = re.search(r'\.%s\s*\(((?:[^()\\]|\\\S+\s)*)\)' % pin, statement)
                        if match and match.group(1).strip():
                            ties.append(match.group(1).strip())
                continue
        kept.append(statement)
    body = ';'.join(kept)
    end = body.rindex('endmodule')
    tie_cells = ''.join('  TIELOx1_ASAP7_75t_R fix_paired_tie%d ( .L(%s) );\n' % (k, net) for k, net in enumerate(ties))
    with open(args.out, 'w') as out:
        out.write(body[:end] + tie_cells + body[end:])
    with open(args.list, 'w') as out:
        out.write(''.join(name + '\n' for name in gone))
    print('fix_paired: %d registers of %s are not in %s' % (len(gone), args.old, args.new))


if __name__ == '__main__':
    main()
