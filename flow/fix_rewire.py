#!/usr/bin/env python3
# A functional ECO patch that drives some of the layout's own nets anew, in place of copying each
# changed point's whole cone (flow/fix_cones.py).
#
# Both netlists are simulated on the same random states of their registers, macro outputs and
# inputs, bit-parallel, with the cell functions of the kit's Liberty. A net of the new netlist whose
# values equal a layout net's is taken to be that net. The patch then looks for layout nets that,
# driven by a net of the new netlist instead of their own driver, make the changed points take the
# new netlist's values while every other point keeps its own, and takes the one that mends the most
# differing values first, until no such net is left. The new driver's cone is copied back to nets
# that the layout already has. Changed points left over take their whole cone as in fix_cones.py.
# Random values can only suggest equality, so each patch is then proved by the SMT solver at every
# compare point that it reaches, with registers, macro outputs and inputs paired by name: the states
# in which a point differs join the simulated states and the patch is made again, until one is
# proved. The patch applied to the layout's netlist is proved once more before the layout run
# (flow/fix_prove.py and the equivalence check against the RTL), and the routed netlist by sign-off.
import argparse
import ast
import concurrent.futures
import gzip
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fix_cones import KEEP, Netlist, base, lef_directions, macro_pin  # noqa: E402

WIDTH = 4096


def read_functions(paths):
    # output pin functions of every combinational cell, as Python expressions over the input pins
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as file:
            for line in file:
                m = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if m:
                    cell, pin = m.group(1), None
                    continue
                m = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if m:
                    pin = m.group(1)
                    continue
                m = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if m and cell and pin:
                    functions[cell][pin] = m.group(1)
    return functions


def compile_function(text, inputs):
    expr = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expr = re.sub(r'\b1\b', 'MASK', expr)
    expr = re.sub(r'\b0\b', '0', expr)
    names = set(re.findall(r'[A-Za-z_]\w*', expr)) - {'MASK'}
    unknown = names - set(inputs)
    if unknown:
        raise SystemExit('function %s names pins %s' % (text, sorted(unknown)))
    return expr


def smt_of(expr, pins):
    # a Python expression of a cell function as an SMT-LIB term over the pins' terms
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.BinOp):
            op = {ast.BitAnd: 'and', ast.BitOr: 'or', ast.BitXor: 'xor'}[type(node.op)]
            return '(%s %s %s)' % (op, walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return '(not %s)' % walk(node.operand)
        if isinstance(node, ast.Name):
            return 'true' if node.id == 'MASK' else pins[node.id]
        if isinstance(node, ast.Constant):
            return 'true' if node.value else 'false'
        raise SystemExit('cannot write %s as a term' % ast.dump(node))
    return walk(ast.parse(expr, mode='eval'))


class Solver:
    # states of registers, macro outputs and inputs under which two nets of the two netlists differ,
    # from an SMT solver over their cones
    def __init__(self, sims):
        self.sims = sims

    def term(self, k, net, lines, names, sources):
        sim = self.sims[k]
        key = (k, net)
        if key in names:
            return names[key]
        if net == "1'b0":
            return 'false'
        if net == "1'b1":
            return 'true'
        stack = [net]
        while stack:
            n = stack[-1]
            if (k, n) in names:
                stack.pop()
                continue
            driver = sim.n.driver.get(n)
            if driver is None or driver not in sim.code:
                if driver is None and not (n in sim.n.ports and sim.n.ports[n] == 'input'):
                    names[(k, n)] = 'false'
                    stack.pop()
                    continue
                skey = sim.source_key(n)
                if skey[0] == 'port' and any(re.match(p, skey[1]) for p in sim.held):
                    names[(k, n)] = 'false'
                    stack.pop()
                    continue
                state = ('reg', skey[1]) if skey[0] == 'reg' else skey
                if state not in sources:
                    sources[state] = 's%d' % len(sources)
                    lines.append('(declare-const %s Bool)' % sources[state])
                names[(k, n)] = '(not %s)' % sources[state] if skey[0] == 'reg' and skey[2] == 'QN' else sources[state]
                stack.pop()
                continue
            name, pin = driver
            master, pins = sim.n.cells[name]
            inputs = {p: v for p, v in pins.items() if sim.n.direction(master, p) == 'INPUT'}
            pending = [v for v in inputs.values() if (k, v) not in names and v not in ("1'b0", "1'b1")]
            if pending:
                stack.extend(pending)
                continue
            terms = {p: names.get((k, v), 'false' if v == "1'b0" else 'true' if v == "1'b1" else None) for p, v in inputs.items()}
            var = 'n%d_%d' % (k, len(names))
            lines.append('(define-fun %s () Bool %s)' % (var, smt_of(sim.expressions[driver], terms)))
            names[(k, n)] = var
            stack.pop()
        return names[key]

    def check(self, old_net, new_net, seed=0, timeout_ms=20000):
        # 'sat' with a state in which the two nets differ, 'unsat' when none exists, or 'unknown'
        lines, names, sources = ['(set-option :timeout %d)' % timeout_ms,
                                 '(set-option :smt.random_seed %d)' % seed, '(set-option :sat.random_seed %d)' % seed], {}, {}
        a = self.term(0, old_net, lines, names, sources)
        b = self.term(1, new_net, lines, names, sources)
        lines.append('(assert (not (= %s %s)))' % (a, b))
        lines.append('(check-sat)')
        order = list(sources.items())
        if order:
            lines.append('(get-value (%s))' % ' '.join(v for _, v in order))
        result = subprocess.run(['z3', '-in', '-smt2'], input='\n'.join(lines) + '\n', capture_output=True, text=True)
        out = result.stdout.split(None, 1)
        if not out or out[0] not in ('sat', 'unsat'):
            return 'unknown', None
        if out[0] == 'unsat':
            return 'unsat', None
        values = dict(re.findall(r'\((s\d+) (true|false)\)', out[1] if len(out) > 1 else ''))
        if len(values) != len(order):
            return 'unknown', None
        return 'sat', {state: values.get(var) == 'true' for state, var in order}

    def differ(self, old_net, new_net, seed=0, timeout_ms=20000):
        # a state in which the two nets differ, or None when the solver finds none in its time
        verdict, model = self.check(old_net, new_net, seed, timeout_ms)
        return model if verdict == 'sat' else None


def compare_points(old, new, scan_outputs):
    # every compare point of the new netlist with its net there and in the layout: registers' data
    # and enables, macros' inputs and output ports, as (layout cell, pin, new net, layout net)
    found = {}
    for name, (master, pins) in new.cells.items():
        if master.startswith(('DFF', 'SDF', 'ICG')):
            for pin in ('D', 'ENA'):
                if pin in pins:
                    target = old.by_base.get(base(name))
                    if target is None:
                        raise SystemExit('%s: register not in the layout' % name)
                    found['%s:data' % name] = (target, pin, pins[pin], old.cells[target][1][pin])
        elif new.bound(master):
            target = old.by_base.get(base(name))
            for pin, net in pins.items():
                if new.direction(master, pin) == 'INPUT' and target is not None and pin in old.cells[target][1]:
                    found['%s.%s' % (name, pin)] = (target, pin, net, old.cells[target][1][pin])
    for port, kind in new.ports.items():
        if kind == 'output' and port in old.nets and not any(re.match(x, port) for x in scan_outputs):
            found[port] = ('', port, port, port)
    return found


def reached_points(start, patched, every, code):
    # the compare points whose cone in the patched netlist holds a cell that is new or connected
    # otherwise than in the netlist the patch started from, or whose own pin was moved
    changed = set()
    for name, (master, pins) in patched.cells.items():
        before = start.cells.get(name)
        if before is None or before[0] != master or before[1] != pins:
            changed.update(v for p, v in pins.items() if (name, p) in code)
    seen, work = set(), list(changed)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in patched.loads.get(net, []):
            master, pins = patched.cells[name]
            work.extend(v for p, v in pins.items() if (name, p) in code and v not in seen)
    reached = set()
    for p, (target, pin, _, layout_net) in every.items():
        net = patched.cells[target][1].get(pin) if target else pin
        if net in seen or net != layout_net:
            reached.add(p)
    return reached


def patched_point_net(patched, every, p):
    target, pin, _, net = every[p]
    return patched.cells[target][1].get(pin) if target else net


def prove_points(patched, new, functions, seed, held, every, points, jobs, timeout_ms, log=None):
    # each point of the patched netlist against the new netlist by the solver, registers, macro
    # outputs and inputs paired by name: (states in which a point differs, points left undecided)
    undriven = sorted(n for n in patched.loads if n not in patched.driver and n not in patched.ports
                      and n not in ("1'b0", "1'b1"))
    if undriven:
        raise SystemExit('the patched netlist has %d nets without a driver, among them %s' %
                         (len(undriven), ', '.join(undriven[:3])))
    sim_patched = Simulator(patched, functions, seed, 64, held)
    sim_new = Simulator(new, functions, seed, 64, held)
    solver = Solver([sim_patched, sim_new])

    def one(p):
        # each call builds its own terms, and the solver runs in a process of its own
        return p, solver.check(patched_point_net(patched, every, p), every[p][2], 0, timeout_ms)

    states, undecided, done = [], [], 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for p, (verdict, model) in pool.map(one, sorted(points)):
            done += 1
            if verdict == 'sat':
                states.append((p, model))
            elif verdict != 'unsat':
                undecided.append(p)
            if log and done % 200 == 0:
                log('%d of %d points decided, %d differ, %d undecided' % (done, len(points), len(states), len(undecided)))
    return states, undecided


def patterns(rng, width):
    # a third of the bits at one in two, and the rest at one in four and three in four, so that
    # conditions of several terms are met in some patterns
    third = width // 3
    value = rng.getrandbits(width)
    low = rng.getrandbits(width) & rng.getrandbits(width)
    high = rng.getrandbits(width) | rng.getrandbits(width)
    mask_mid = (1 << third) - 1
    mask_low = ((1 << third) - 1) << third
    mask_high = ((1 << width) - 1) ^ mask_mid ^ mask_low
    return (value & mask_mid) | (low & mask_low) | (high & mask_high)


class Simulator:
    def __init__(self, netlist, functions, seed, width, held, models=None):
        self.n = netlist
        self.models = models if models is not None else []
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = held
        self.code = {}
        self.expressions = {}
        for name, (master, pins) in netlist.cells.items():
            if netlist.bound(master) or master.startswith(KEEP):
                continue
            outs = [p for p in pins if netlist.direction(master, p) == 'OUTPUT']
            if not outs:
                continue
            table = functions.get(master)
            if table is None:
                raise SystemExit('no Liberty function of %s (%s)' % (master, name))
            ins = [p for p in pins if netlist.direction(master, p) == 'INPUT']
            for out in outs:
                if out not in table:
                    raise SystemExit('no function of %s/%s' % (master, out))
                expr = compile_function(table[out], ins)
                self.expressions[(name, out)] = expr
                self.code[(name, out)] = compile(expr, '%s/%s' % (master, out), 'eval')
        self.order = self.topological()
        self.position = {name: k for k, name in enumerate(self.order)}
        self.fanouts = {}

    def source_key(self, net):
        # the free value of a net that no combinational cell drives
        if net in self.n.ports and self.n.ports[net] == 'input':
            return ('port', net)
        name, pin = self.n.driver[net]
        master, _ = self.n.cells[name]
        if master.startswith(('DFF', 'SDF')):
            return ('reg', base(name), pin)
        return ('cell', name if not self.n.bound(master) else base(name), pin)

    def topological(self):
        order, state = [], {}
        for start in self.code:
            if start[0] in state:
                continue
            stack = [(start[0], False)]
            while stack:
                name, done = stack.pop()
                if done:
                    if state.get(name) != 2:
                        state[name] = 2
                        order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.n.cells[name]
                for pin, net in pins.items():
                    if self.n.direction(master, pin) != 'INPUT' or net not in self.n.driver:
                        continue
                    driver = self.n.driver[net][0]
                    if (driver, self.n.driver[net][1]) in self.code and not state.get(driver):
                        stack.append((driver, False))
        return order

    def source_value(self, key):
        if key[0] == 'port' and any(re.match(p, key[1]) for p in self.held):
            return 0
        rng = random.Random('%s:%r' % (self.seed, key))
        value = patterns(rng, self.width)
        # the first bits hold the solver's states, one a bit, where a state gives the key
        state = ('reg', key[1]) if key[0] == 'reg' else key
        for bit, model in enumerate(self.models):
            if state in model:
                value = (value & ~(1 << bit)) | (int(model[state]) << bit)
        if key[0] == 'reg' and key[2] == 'QN':
            return value ^ self.mask
        return value

    def fanout(self, net):
        # the combinational cells downstream of a net, in evaluation order
        if net not in self.fanouts:
            seen, work = set(), [net]
            while work:
                n = work.pop()
                for name, _ in self.n.loads.get(n, []):
                    if name in seen or name not in self.position:
                        continue
                    seen.add(name)
                    master, pins = self.n.cells[name]
                    work.extend(v for p, v in pins.items() if (name, p) in self.code)
            self.fanouts[net] = sorted(seen, key=self.position.get)
        return self.fanouts[net]

    def rerun(self, values, forced):
        # the values that change when some nets are forced, as a dict of the changed nets only
        delta = dict(forced)
        cells = set()
        for net in forced:
            cells.update(self.fanout(net))
        mask = self.mask
        for name in sorted(cells, key=self.position.get):
            master, pins = self.n.cells[name]
            scope = {'MASK': mask}
            for pin, net in pins.items():
                if self.n.direction(master, pin) == 'INPUT':
                    scope[pin] = delta.get(net, values.get(net, 0))
            for pin, net in pins.items():
                key = (name, pin)
                if key in self.code and net not in forced:
                    delta[net] = eval(self.code[key], {}, scope) & mask
        return delta

    def run(self, forced=None):
        forced = forced or {}
        mask = self.mask
        value = {"1'b0": 0, "1'b1": mask}
        for net in self.n.nets:
            if net in forced:
                value[net] = forced[net]
            elif net not in self.n.driver or (self.n.driver[net][0], self.n.driver[net][1]) not in self.code:
                if net in self.n.driver or (net in self.n.ports and self.n.ports[net] == 'input'):
                    value[net] = self.source_value(self.source_key(net))
        for name in self.order:
            master, pins = self.n.cells[name]
            scope = {'MASK': mask}
            for pin, net in pins.items():
                if self.n.direction(master, pin) == 'INPUT':
                    scope[pin] = value.get(net, 0)
            for pin, net in pins.items():
                key = (name, pin)
                if key in self.code and net not in forced:
                    value[net] = eval(self.code[key], {}, scope) & mask
        return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='laid-out netlist')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--points', required=True, help='report of the equivalence check of the two synthesized netlists')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True, help='Liberty files with the cells\' functions')
    parser.add_argument('--prefix', default='fix_')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--removed', required=True)
    parser.add_argument('--held', nargs='*', default=['scan_en', 'test_mode'], help='inputs held low')
    parser.add_argument('--scan-outputs', nargs='*', default=['scan_out'],
                        help='outputs that the layout\'s scan chains drive, and the synthesized netlist ties low')
    parser.add_argument('--seed', default='fix_rewire')
    parser.add_argument('--trials', type=int, default=600, help='pairs tried in each step')
    parser.add_argument('--verbose', action='store_true')
    parser.add_argument('--seeds', type=int, default=3, help='further rounds of solver states once every point differs')
    parser.add_argument('--states', type=int, default=256, help='most states to take from the solver')
    parser.add_argument('--proof-rounds', type=int, default=8, help='most patches to make while proofs find differences')
    parser.add_argument('--jobs', type=int, default=4, help='solver processes of a proof')
    parser.add_argument('--timeout-s', type=int, default=300, help='the solver\'s time for one point of a proof')
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    functions = read_functions(args.lib)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    report = json.load(open(args.points))
    points = []
    for reason in report.get('reasons', []):
        for item in reason.get('objects', []):
            kind, _, point = item.partition(' ')
            if kind != 'differs':
                raise SystemExit('%s: a compare point is left %s: %s' % (args.points, kind, point))
            points.append(point)
    counts = re.search(r'(\d+) compare points seem to differ and (\d+) are not decided', report.get('why') or '')
    if not counts or int(counts.group(2)) != 0 or int(counts.group(1)) != len(points) or not points:
        raise SystemExit('%s: no complete list of differing points (%s)' % (args.points, report.get('why')))

    every = compare_points(old, new, args.scan_outputs)
    changed = set(points)
    missing = changed - set(every)
    if missing:
        raise SystemExit('compare points not found in the netlists: %s' % ', '.join(sorted(missing)[:5]))

    def design(extra):
        models = list(extra)
        sim_old = Simulator(old, functions, args.seed, WIDTH, args.held, models)
        sim_new = Simulator(new, functions, args.seed, WIDTH, args.held, models)
        value_old = sim_old.run()
        value_new = sim_new.run()
        mask = sim_old.mask

        # random states rarely meet a change's conditions, so each changed point that no state tells
        # apart yet gets one from the solver, in the first bits, until every changed point differs in
        # some state or the solver finds it equal
        solver = Solver([sim_old, sim_new])
        equal_points = []
        seed = 0
        while len(models) < len(extra) + args.states:
            quiet = sorted(p for p in changed if p not in equal_points and
                           value_old.get(every[p][3], 0) == value_new.get(every[p][2], 0))
            # once every point differs somewhere, more states from other seeds, spread over the points
            spread = quiet or sorted(changed - set(equal_points))
            if not quiet:
                seed += 1
                if seed > args.seeds:
                    break
            added = 0
            for p in spread[:: max(1, len(spread) // 16)][:16]:
                model = solver.differ(every[p][3], every[p][2], seed)
                if model is None:
                    equal_points.append(p)
                    continue
                models.append(model)
                added += 1
            if not added:
                continue
            value_old = sim_old.run()
            value_new = sim_new.run()
        print('fix_rewire: %d states from the solver, %d of them from proofs' % (len(models), len(extra)))
        if equal_points:
            raise SystemExit('the solver finds no state in which %d changed points differ, among them %s' %
                             (len(equal_points), ', '.join(equal_points[:3])))

        def bits(x):
            return x.bit_count()

        # points whose values already differ, and points that the random values cannot tell apart
        wrong = {p for p, (_, _, n, o) in every.items() if value_old.get(o, 0) != value_new.get(n, 0)}
        unchanged_wrong = wrong - changed
        if unchanged_wrong:
            raise SystemExit('%d points that the check found equal differ in simulation, among them %s' %
                             (len(unchanged_wrong), ', '.join(sorted(unchanged_wrong)[:3])))
        silent = sorted(changed - wrong)
        print('fix_rewire: %d changed points, %d with differing values, %d silent' % (len(changed), len(wrong), len(silent)))

        # layout nets by value, and each net's combinational fan-out in the layout
        by_value = defaultdict(list)
        for net, v in value_old.items():
            if net in old.nets and net not in ("1'b0", "1'b1"):
                by_value[v].append(net)

        def fanout_cells(net, netlist, code):
            seen, work, cells = set(), [net], []
            while work:
                n = work.pop()
                for name, pin in netlist.loads.get(n, []):
                    master, pins = netlist.cells[name]
                    if name in seen:
                        continue
                    seen.add(name)
                    outs = [v for p, v in pins.items() if (name, p) in code]
                    if outs:
                        cells.append(name)
                        work.extend(outs)
            return seen, cells

        # the layout's compare point nets, for the check of a trial
        point_of_net = defaultdict(list)
        for p, (_, _, n, o) in every.items():
            point_of_net[o].append(p)

        # candidates: layout nets in the fan-in of the differing points, each paired with the nets of
        # the new netlist that no layout net equals and whose values lie nearest to its own
        def fanin_nets(netlist, code, starts):
            seen, work = set(), list(starts)
            while work:
                net = work.pop()
                if net in seen or net not in netlist.driver:
                    continue
                seen.add(net)
                name, pin = netlist.driver[net]
                if (name, pin) not in code:
                    continue
                master, pins = netlist.cells[name]
                for p, v in pins.items():
                    if netlist.direction(master, p) == 'INPUT':
                        work.append(v)
            return seen

        old_cone = fanin_nets(old, sim_old.code, [every[p][3] for p in wrong])
        new_cone = fanin_nets(new, sim_new.code, [every[p][2] for p in wrong])
        unmatched = [n for n in new_cone if value_new[n] not in by_value and (value_new[n] ^ mask) not in by_value]
        print('fix_rewire: %d layout nets in the differing cones, %d new nets with no layout equal' %
              (len(old_cone), len(unmatched)))

        chosen = []          # (layout net, new net)
        current = dict(value_old)
        forced = {}
        remaining = set(wrong)
        # a layout net that many differing points read is tried first: the change sits where their
        # cones meet
        reach = defaultdict(int)
        for p in wrong:
            for net in fanin_nets(old, sim_old.code, [every[p][3]]):
                reach[net] += 1
        # the patterns in which some changed point differs: a new driver for a layout net must give the
        # net's own values in every other pattern
        active = 0
        for p in wrong:
            active |= value_old.get(every[p][3], 0) ^ value_new.get(every[p][2], 0)
        quiet_mask = mask ^ active
        print('fix_rewire: %d of %d patterns show a change' % (bits(active), WIDTH))
        by_quiet = defaultdict(list)
        for n in unmatched:
            by_quiet[value_new[n] & quiet_mask].append(n)
        while remaining:
            candidates = []
            for o in sorted(old_cone, key=lambda net: (-reach[net], net)):
                if o in forced or o in old.ports or old.driver.get(o) not in sim_old.code:
                    continue
                vo = current[o]
                for n in by_quiet.get(vo & quiet_mask, []):
                    if value_new[n] != vo:
                        candidates.append((-reach[o], bits(vo ^ value_new[n]), o, n))
            candidates.sort()
            best = None
            tried = 0
            for _, d, o, n in candidates:
                if tried >= args.trials:
                    break
                tried += 1
                delta = sim_old.rerun(current, {o: value_new[n]})
                hit = {p for net in delta for p in point_of_net.get(net, [])}
                broken = [p for p in hit if p not in changed and delta[every[p][3]] != value_new.get(every[p][2], 0)]
                if args.verbose and tried <= 20:
                    print('  try %s (reach %d) <- %s: %d apart, %d points reached, %d unchanged points broken' %
                          (o, reach[o], n, d, len(hit), len(broken)))
                if broken:
                    continue
                gain = 0
                for p in hit & remaining:
                    want = value_new.get(every[p][2], 0)
                    gain += bits(current.get(every[p][3], 0) ^ want) - bits(delta[every[p][3]] ^ want)
                if any(p in changed and p not in remaining and delta[every[p][3]] != value_new.get(every[p][2], 0) for p in hit):
                    continue
                if gain > 0 and (best is None or gain > best[0] or (gain == best[0] and d < best[1])):
                    best = (gain, d, o, n, delta)
            if best is None:
                break
            gain, d, o, n, delta = best
            forced[o] = value_new[n]
            chosen.append((o, n))
            current.update(delta)
            remaining = {p for p in remaining if current.get(every[p][3], 0) != value_new.get(every[p][2], 0)}
            print('fix_rewire: layout net %s takes new net %s (%d values apart): %d points still differ' %
                  (o, n, d, len(remaining)))

        # the copy: new cells back to nets that the layout has with the same values, outside the fan-out
        # of the nets driven anew, so that no loop forms
        affected = set()
        for o, _ in chosen:
            seen, cells = fanout_cells(o, old, sim_old.code)
            for name in cells:
                master, pins = old.cells[name]
                affected.update(v for p, v in pins.items() if (name, p) in sim_old.code)
            affected.add(o)
        equal = defaultdict(list)
        for net, v in current.items():
            if net in old.nets and net not in affected and net not in ("1'b0", "1'b1") and net not in old.ports:
                if net in old.driver or net in old.ports:
                    equal[v].append(net)
        for port, kind in old.ports.items():
            if kind == 'input' and port not in affected:
                equal[current[port]].append(port)

        copied, order, inverted = {}, [], {}
        layout_of = {}

        def source_net(net):
            # a register's, macro's or input's net of the new netlist, as the layout names it
            if net in new.ports and new.ports[net] == 'input':
                return net
            name, pin = new.driver[net]
            master, _ = new.cells[name]
            if master.startswith('TIE'):
                return None
            target = old.by_base.get(base(name))
            if target is None or pin not in old.cells[target][1]:
                raise SystemExit('%s: no register or macro %s in the layout' % (net, base(name)))
            return old.cells[target][1][pin]

        def pick(candidates, near):
            near_set = [c for c in candidates if c in near]
            return sorted(near_set or candidates, key=lambda c: (len(old.loads.get(c, [])), c))[0]

        def copy(net, near):
            if net in layout_of:
                return layout_of[net]
            if net in ("1'b0", "1'b1"):
                layout_of[net] = net
                return net
            v = value_new[net]
            is_source = net not in new.driver or (new.driver[net] not in sim_new.code)
            if is_source:
                target = source_net(net)
                if target is None:
                    layout_of[net] = "1'b1" if new.cells[new.driver[net][0]][0].startswith('TIEHI') else "1'b0"
                else:
                    layout_of[net] = target
                return layout_of[net]
            if v in equal:
                layout_of[net] = pick(equal[v], near)
                return layout_of[net]
            if v ^ mask in equal:
                source = pick(equal[v ^ mask], near)
                inv = args.prefix + 'inv_' + re.sub(r'\W', '_', source)
                if inv not in inverted:
                    inverted[inv] = source
                layout_of[net] = inv + '_n'
                return layout_of[net]
            name, _ = new.driver[net]
            master, pins = new.cells[name]
            for pin, inner in pins.items():
                if new.direction(master, pin) == 'INPUT':
                    copy(inner, near)
            if name not in copied:
                copied[name] = True
                order.append(name)
            layout_of[net] = args.prefix + net
            return layout_of[net]

        sys.setrecursionlimit(100000)
        rewired = []
        for o, n in chosen:
            near = fanin_nets(old, sim_old.code, [o])
            target = copy(n, near)
            if o in old.ports:
                raise SystemExit('%s: a port is not driven anew' % o)
            for name, pin in old.loads.get(o, []):
                rewired.append((name, pin, target))

        # points left over take their whole cone, as in fix_cones.py
        leftover = sorted(remaining) + silent
        for p in leftover:
            target, pin, net, layout_net = every[p]
            if not target:
                raise SystemExit('%s: a changed output port is not handled' % p)
            near = fanin_nets(old, sim_old.code, [layout_net])
            rewired.append((target, pin, copy(net, near)))
        if silent:
            print('fix_rewire: %d points whose change no random value shows take their whole cone' % len(silent))

        # cells and connections of the patch
        cells, connections, nets = [], [], set()
        ties = set()

        def layout_pin_net(net):
            # a layout net's name, or the tie of a constant
            if net in ("1'b0", "1'b1"):
                ties.add(net[-1])
                return args.prefix + 'tie' + net[-1]
            return net

        for name in order:
            master, pins = new.cells[name]
            cells.append((args.prefix + name, master))
            for pin, net in sorted(pins.items()):
                if new.direction(master, pin) == 'OUTPUT':
                    target = args.prefix + net
                else:
                    target = layout_pin_net(copy(net, set()))
                if target.startswith(args.prefix):
                    nets.add(target)
                connections.append((args.prefix + name, pin, target))
        for inv, source in sorted(inverted.items()):
            cells.append((inv, 'INVx1_ASAP7_75t_R'))
            connections.append((inv, 'A', source))
            connections.append((inv, 'Y', inv + '_n'))
            nets.add(inv + '_n')
        rewired = [(n, p, layout_pin_net(t)) for n, p, t in rewired]
        for value in sorted(ties):
            cells.append((args.prefix + 'tie_cell' + value, 'TIEHIx1_ASAP7_75t_R' if value == '1' else 'TIELOx1_ASAP7_75t_R'))
            connections.append((args.prefix + 'tie_cell' + value, 'H' if value == '1' else 'L', args.prefix + 'tie' + value))
            nets.add(args.prefix + 'tie' + value)

        taken = sorted(name for name, _ in cells if name in old.cells) + sorted(net for net in nets if net in old.nets)
        if taken:
            raise SystemExit('%d names of the patch are taken in %s, among them %s; the round needs a prefix of its own' %
                             (len(taken), args.old, ', '.join(taken[:3])))

        # layout cells that fed only what the patch replaced
        loads = {net: set(l) for net, l in old.loads.items()}
        for name, pin, net in connections:
            if net in old.nets:
                loads.setdefault(net, set()).add((name, pin))
        for name, pin, net in rewired:
            if net in old.nets:
                loads.setdefault(net, set()).add((name, pin))
        work = []
        for name, pin, _ in rewired:
            net = old.cells[name][1][pin]
            loads[net].discard((name, pin))
            work.append(net)
        removed, gone = [], set()
        while work:
            net = work.pop()
            if loads.get(net) or net in old.ports or net not in old.driver:
                continue
            name, _ = old.driver[net]
            master, pins = old.cells[name]
            if name in gone or old.bound(master) or master.startswith(KEEP):
                continue
            outputs = [v for p, v in pins.items() if old.direction(master, p) == 'OUTPUT']
            if any(loads.get(v) or v in old.ports for v in outputs):
                continue
            gone.add(name)
            removed.append(name)
            for p, v in pins.items():
                if old.direction(master, p) == 'INPUT':
                    loads[v].discard((name, p))
                    work.append(v)

        # a rewired pin on a cell that the sweep removed goes with the cell
        rewired = [(n, p, t) for n, p, t in rewired if n not in gone]

        # the patched layout simulated once more: every point must take the new netlist's values
        patched = Netlist.__new__(Netlist)
        patched.directions = directions
        patched.cells = {k: (m, dict(p)) for k, (m, p) in old.cells.items() if k not in gone}
        patched.ports = dict(old.ports)
        for name, master in cells:
            patched.cells[name] = (master, {})
        for name, pin, net in connections:
            patched.cells[name][1][pin] = net
        for name, pin, net in rewired:
            patched.cells[name][1][pin] = net
        patched.driver, patched.loads = {}, defaultdict(list)
        for name, (master, pins) in patched.cells.items():
            for pin, net in pins.items():
                if patched.direction(master, pin) == 'OUTPUT':
                    patched.driver[net] = (name, pin)
                else:
                    patched.loads[net].append((name, pin))
        patched.nets = set(patched.driver) | set(patched.loads) | set(patched.ports)
        patched.by_base = old.by_base
        values = Simulator(patched, functions, args.seed, WIDTH, args.held, models).run()
        values["1'b0"], values["1'b1"] = 0, mask

        def patched_net(p):
            target, pin, _, net = every[p]
            return patched.cells[target][1][pin] if target else net
        still = sorted(p for p in every if values.get(patched_net(p), 0) != value_new.get(every[p][2], 0))
        if still:
            raise SystemExit('the patched layout still differs in simulation at %d points, among them %s' %
                             (len(still), ', '.join(still[:3])))


        return dict(patched=patched, chosen=chosen, removed=removed, nets=nets, cells=cells,
                    connections=connections, rewired=rewired, leftover=leftover, order=order,
                    inverted=inverted, ties=ties)

    # each patch is proved by the solver at every compare point that it reaches; the states in which
    # a point differs join the simulated states, and the patch is made again, until one is proved
    extra = []
    for proof_round in range(1, args.proof_rounds + 1):
        patch = design(extra)
        patched = patch['patched']
        check = reached_points(old, patched, every, Simulator(patched, functions, args.seed, 64, args.held).code) | changed
        states, undecided = prove_points(patched, new, functions, args.seed, args.held, every, check, args.jobs,
                                         args.timeout_s * 1000)
        print('fix_rewire: proof %d: %d points reached, %d differ, %d undecided' %
              (proof_round, len(check), len(states), len(undecided)), flush=True)
        if undecided:
            raise SystemExit('the solver leaves %d points undecided, among them %s' %
                             (len(undecided), ', '.join(sorted(undecided)[:3])))
        if not states:
            break
        extra.extend(model for _, model in states)
    else:
        raise SystemExit('no patch was proved in %d rounds' % args.proof_rounds)
    chosen, removed, nets, cells = patch['chosen'], patch['removed'], patch['nets'], patch['cells']
    connections, rewired, leftover, order = patch['connections'], patch['rewired'], patch['leftover'], patch['order']
    inverted, ties = patch['inverted'], patch['ties']

    def brace(items):
        return '{' + ' '.join('{%s}' % ' '.join('{%s}' % x for x in item) for item in items) + '}'

    with open(args.tcl, 'w') as out:
        out.write('# generated by flow/fix_rewire.py from %s and %s\n' % (args.old, args.new))
        out.write('# layout nets driven anew: %s\n' % ' '.join('%s<-%s' % (o, n) for o, n in chosen))
        out.write('set fix_points %s\n' % brace([(p,) for p in points]))
        out.write('set fix_removed %s\n' % brace([(n,) for n in sorted(removed)]))
        out.write('set fix_nets %s\n' % brace([(n,) for n in sorted(nets)]))
        out.write('set fix_cells %s\n' % brace(cells))
        out.write('set fix_connections %s\n' % brace(connections))
        out.write('set fix_rewired %s\n' % brace(rewired))
    with open(args.removed, 'w') as out:
        out.write('\n'.join(sorted(removed)) + '\n')
    print('fix_rewire: points %d, layout nets driven anew %d, points with whole cones %d, cells copied %d, '
          'inverters %d, ties %d, layout cells removed %d, pins rewired %d' %
          (len(points), len(chosen), len(leftover), len(order), len(inverted), len(ties), len(removed), len(rewired)))


if __name__ == '__main__':
    main()
