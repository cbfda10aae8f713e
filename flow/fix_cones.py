#!/usr/bin/env python3
import argparse, glob, json, re, sys
from collections import defaultdict

SEQUENTIAL = ('DFF', 'SDF', 'ICG', 'DHL', 'DLL')
KEEP = ('FILLER', 'TAPCELL', 'DECAP')


def lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pin = words[1], None
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    text = re.sub(r'//.*', '', open(path).read())
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    cells, ports, assigns = {}, {}, []
    for statement in text[text.index('module'):].split(';'):
        s = statement.strip()
        if not s:
            continue
        head = s.split(None, 1)[0]
        if head in ('input', 'output'):
            m = re.match(r'(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.*)', s, re.S)
            for name in m.group(4).split(','):
                name = name.strip()
                if m.group(2):
                    for bit in range(int(m.group(3)), int(m.group(2)) + 1):
                        ports['%s[%d]' % (name, bit)] = m.group(1)
                else:
                    ports[name] = m.group(1)
            continue
        if head in ('wire', 'module', 'endmodule', 'inout'):
            continue
        if head == 'assign':
            raise SystemExit('%s: assign statements are not read: %s' % (path, s[:80]))
        m = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', s, re.S)
        if not m:
            raise SystemExit('%s: unread statement: %s' % (path, s[:80]))
        master, name, connections = m.group(1), m.group(2), m.group(3)
        pins = {}
        for pm in re.finditer(r'\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)', connections):
            pin, value = pm.group(1), pm.group(2).strip()
            if not value:
                continue
            if value.startswith('{'):
                items = re.findall(r'\\\S+\s|[^,{}\s]+', value)
                items = [unescape(v.strip()) for v in items]
                for k, v in enumerate(items):
                    pins['%s[%d]' % (pin, len(items) - 1 - k)] = v
            else:
                pins[pin] = unescape(value)
        cells[unescape(name)] = (master, pins)
    return cells, ports


def unescape(name):
    return name[1:].strip() if name.startswith('\\') else name


def base(name):
    return name.split('$')[0]


class Netlist:
    def __init__(self, path, directions):
        self.cells, self.ports = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.nets = set(self.driver) | set(self.loads) | set(self.ports)
        self.by_base = {}
        for name, (master, _) in self.cells.items():
            if self.bound(master):
                self.by_base.setdefault(base(name), name)

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise SystemExit('no LEF view of %s' % master)
        found = pins.get(pin, pins.get(pin.split('[')[0]))
        if found is None:
            raise SystemExit('no pin %s on %s' % (pin, master))
        return found

    @staticmethod
    def bound(master):
        return master.startswith(SEQUENTIAL) or not master.endswith(('_R', '_L', '_SL'))


def macro_pin(netlist, point):
    # a macro's input pin, named as the macro's instance and the pin
    name, _, pin = point.rpartition('.')
    if name in netlist.cells:
        master, pins = netlist.cells[name]
        if not master.startswith(SEQUENTIAL) and pin in pins and netlist.direction(master, pin) == 'INPUT':
            return name, pin
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='laid-out netlist')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--points', required=True, help='report of the equivalence check of the two synthesized netlists')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--prefix', default='fix_')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--removed', required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    # the sweep names each point that differs among its reasons; the diagnosis after it has a time
    # budget and may list fewer, so it is not read
    report = json.load(open(args.points))
    points = []
    for reason in report.get('reasons', []):
        for item in reason.get('objects', []):
            kind, _, point = item.partition(' ')
            if kind == 'differs':
                points.append(point)
            else:
                raise SystemExit('%s: a compare point is left %s: %s' % (args.points, kind, point))
    counts = re.search(r'(\d+) compare points seem to differ and (\d+) are not decided', report.get('why') or '')
    if not counts or int(counts.group(2)) != 0 or int(counts.group(1)) != len(points) or not points:
        raise SystemExit('%s: no complete list of differing points (%s)' % (args.points, report.get('why')))

    # compare points: a register's next state, a macro's input pin, or an output port
    endpoints = []
    for point in points:
        name, _, what = point.rpartition(':')
        if name in new.cells and what == 'data':
            master, pins = new.cells[name]
            data = [p for p in pins if p in ('D', 'ENA')]
            if len(data) != 1:
                raise SystemExit('%s: no single data pin on %s' % (point, master))
            endpoints.append((base(name), data[0], pins[data[0]]))
        elif point in new.ports and new.ports[point] == 'output':
            endpoints.append(('', point, point))
        elif macro_pin(new, point):
            name, pin = macro_pin(new, point)
            endpoints.append((name, pin, new.cells[name][1][pin]))
        else:
            raise SystemExit('%s: compare point not understood' % point)

    # the new cones, back to registers, macros, ports and constants
    copied = {}
    order = []

    def copy(net):
        if net in ("1'b0", "1'b1") or net in new.ports and new.ports[net] == 'input':
            return
        if net not in new.driver:
            raise SystemExit('%s: undriven net in the new netlist' % net)
        name, _ = new.driver[net]
        master, pins = new.cells[name]
        if new.bound(master) or name in copied:
            return
        copied[name] = True
        for pin, inner in pins.items():
            if new.direction(master, pin) == 'INPUT':
                copy(inner)
        order.append(name)

    sys.setrecursionlimit(100000)
    for _, _, net in endpoints:
        copy(net)

    # nets at the edge of the cones, as the layout names them
    def layout_net(net):
        if net in ("1'b0", "1'b1"):
            return None
        if net in new.ports and new.ports[net] == 'input':
            loads = old.loads.get(net, [])
            buffers = [n for n, _ in loads if n.startswith('input')]
            if len(loads) == 1 and buffers:
                master, pins = old.cells[buffers[0]]
                outs = [v for p, v in pins.items() if old.direction(master, p) == 'OUTPUT']
                return outs[0]
            return net
        name, pin = new.driver[net]
        master, _ = new.cells[name]
        if not new.bound(master):
            return args.prefix + net
        if master.startswith('TIE'):
            return None
        target = old.by_base.get(base(name))
        if target is None:
            raise SystemExit('%s: no register or macro %s in the layout' % (net, base(name)))
        layout_pins = old.cells[target][1]
        if pin not in layout_pins:
            raise SystemExit('%s: pin %s of %s is not connected in the layout' % (net, pin, target))
        return layout_pins[pin]

    def constant(net):
        if net in ("1'b0", "1'b1"):
            return net[-1]
        if net in new.driver:
            master = new.cells[new.driver[net][0]][0]
            if master.startswith('TIEHI'):
                return '1'
            if master.startswith('TIELO'):
                return '0'
        return None

    cells, connections, nets = [], [], set()
    ties = set()
    for name in order:
        master, pins = new.cells[name]
        cells.append((args.prefix + name, master))
        for pin, net in sorted(pins.items()):
            value = constant(net)
            if value is not None:
                ties.add(value)
                target = args.prefix + 'tie' + value
            else:
                target = layout_net(net)
            if target.startswith(args.prefix):
                nets.add(target)
            connections.append((args.prefix + name, pin, target))
    for value in sorted(ties):
        cells.append((args.prefix + 'tie_cell' + value, 'TIEHIx1_ASAP7_75t_R' if value == '1' else 'TIELOx1_ASAP7_75t_R'))
        connections.append((args.prefix + 'tie_cell' + value, 'H' if value == '1' else 'L', args.prefix + 'tie' + value))
        nets.add(args.prefix + 'tie' + value)

    # an earlier round's cells and nets keep their names in the layout
    taken = sorted(name for name, _ in cells if name in old.cells) + sorted(net for net in nets if net in old.nets)
    if taken:
        raise SystemExit('%d names of the patch are taken in %s, among them %s; the round needs a prefix of its own' %
                         (len(taken), args.old, ', '.join(taken[:3])))

    # each changed point takes its new cone's net
    rewired = []
    for name, pin, net in endpoints:
        if name:
            target = old.by_base.get(name)
            if target is None:
                raise SystemExit('%s: register not in the layout' % name)
            value = constant(net)
            rewired.append((target, pin, args.prefix + 'tie' + value if value is not None else layout_net(net)))
        else:
            raise SystemExit('%s: a changed output port is not handled' % pin)

    # layout cells that fed only the old cones
    loads = {net: set(l) for net, l in old.loads.items()}
    removed = []
    work = []
    for target, pin, _ in rewired:
        net = old.cells[target][1][pin]
        loads[net].discard((target, pin))
        work.append(net)
    gone = set()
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

    def brace(items):
        return '{' + ' '.join('{%s}' % ' '.join('{%s}' % x for x in item) for item in items) + '}'

    with open(args.tcl, 'w') as out:
        out.write('# generated by flow/fix_cones.py from %s and %s\n' % (args.old, args.new))
        out.write('set fix_points %s\n' % brace([(p,) for p in points]))
        out.write('set fix_removed %s\n' % brace([(n,) for n in sorted(removed)]))
        out.write('set fix_nets %s\n' % brace([(n,) for n in sorted(nets)]))
        out.write('set fix_cells %s\n' % brace(cells))
        out.write('set fix_connections %s\n' % brace(connections))
        out.write('set fix_rewired %s\n' % brace(rewired))
    with open(args.removed, 'w') as out:
        out.write('\n'.join(sorted(removed)) + '\n')
    print('points %d, cells copied %d, ties %d, layout cells removed %d, nets %d' %
          (len(points), len(order), len(ties), len(removed), len(nets)))


if __name__ == '__main__':
    main()
