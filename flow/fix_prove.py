#!/usr/bin/env python3
# Proves a functional ECO's patched netlist equal to the synthesized netlist of the round's RTL at
# every compare point that the patch reaches (registers' data and enables, macros' inputs, output
# ports), with the registers, macro outputs and inputs of the two netlists paired by name and the
# held inputs low. Each point is a miter of its two cones, given to the SMT solver. A point that
# differs, or that the solver leaves undecided in its time, fails the proof; the states in which
# points differ are written out, so that the patch generator can take them as further states.
# This is the check before the layout run; the equivalence of the routed netlist with the RTL is
# proved by sign-off.
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fix_cones import Netlist, lef_directions  # noqa: E402
from fix_rewire import compare_points, prove_points, reached_points, read_functions, Simulator  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the layout that the round starts from')
    parser.add_argument('--patched', required=True, help='that netlist with the patch applied')
    parser.add_argument('--new', required=True, help='synthesized netlist of the round\'s RTL')
    parser.add_argument('--points', required=True, help='report of the compare points at which the two synthesized netlists differ')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True, help='Liberty files with the cells\' functions')
    parser.add_argument('--held', nargs='*', default=['scan_en', 'test_mode'], help='inputs held low')
    parser.add_argument('--scan-outputs', nargs='*', default=['scan_out'])
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout-s', type=int, default=300, help='the solver\'s time for one point')
    parser.add_argument('--states', required=True, help='JSON file of the states in which points differ')
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    functions = read_functions(args.lib)
    start = Netlist(args.start, directions)
    patched = Netlist(args.patched, directions)
    new = Netlist(args.new, directions)

    every = compare_points(start, new, args.scan_outputs)
    report = json.load(open(args.points))
    listed = set()
    for reason in report.get('reasons', []):
        for item in reason.get('objects', []):
            kind, _, point = item.partition(' ')
            listed.add(point)
    if not listed:
        raise SystemExit('%s: no differing compare points listed' % args.points)
    missing = listed - set(every)
    if missing:
        raise SystemExit('compare points not found in the netlists: %s' % ', '.join(sorted(missing)[:5]))

    code = Simulator(patched, functions, 'prove', 64, args.held).code
    reached = reached_points(start, patched, every, code)
    unreached = sorted(listed - reached)
    print('fix_prove: %d compare points, %d differing between the syntheses, %d reached by the patch' %
          (len(every), len(listed), len(reached)))
    states, undecided = prove_points(patched, new, functions, 'prove', args.held, every, reached | listed,
                                     args.jobs, args.timeout_s * 1000,
                                     log=lambda text: print('fix_prove: ' + text, flush=True))
    with open(args.states, 'w') as out:
        json.dump([{'point': p, 'state': [[list(k), v] for k, v in sorted(model.items())]} for p, model in states],
                  out, indent=0)
    print('fix_prove: %d points proved equal, %d differ, %d undecided' %
          (len(reached | listed) - len(states) - len(undecided), len(states), len(undecided)))
    for p, _ in states[:10]:
        print('fix_prove: differs: %s' % p)
    for p in undecided[:10]:
        print('fix_prove: undecided: %s' % p)
    if unreached:
        print('fix_prove: %d differing points are not reached by the patch, among them %s' %
              (len(unreached), ', '.join(unreached[:3])))
    if states or undecided or unreached:
        print('fix_prove: FAIL')
        sys.exit(1)
    print('fix_prove: pass')


if __name__ == '__main__':
    main()
