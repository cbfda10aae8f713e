import argparse
import re
import sys

# interfaces by pin name, first match wins
INTERFACES = [
    ("clk", r"clk$"),
    ("rst_n", r"rst_n$"),
    ("pclk", r"pclk$"),
    ("presetn", r"presetn$"),
    ("APB", r"apb_"),
    ("xon/xoff return", r"(tm_)?xoff_"),
    ("traffic manager ingress", r"(tm|in)_"),
    ("PLOAM in", r"(ploam_in|pli)_"),
    ("PLOAM out", r"(ploam_out|plo)_"),
    ("register bus", r"cfg_"),
    ("statistics events", r"st_"),
    ("frame timing", r"frame_"),
    ("scan", r"scan_"),
]
PORT_INTERFACES = [
    ("framer egress", r"fr(\d?)_"),
    ("DBA grants in", r"dba(\d?)_"),
    ("grants out", r"bwm(\d?)_"),
]


def interface_of(name):
    for label, pattern in PORT_INTERFACES:
        match = re.match(pattern, name)
        if match:
            return f"{label}, port {match.group(1)}" if match.group(1) else label
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    return None


def read_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"pin_report: FAIL no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)
        if not shape:
            sys.exit(f"pin_report: FAIL pin {name} has no shape")
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"north": height - y, "south": y, "west": x, "east": width - x}
        pins.append((name, layer, x, y, min(distances, key=distances.get)))
    if not pins:
        sys.exit(f"pin_report: FAIL no signal pins in {path}")
    return width, height, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    args = parser.parse_args()
    width, height, pins = read_pins(args.lef)
    print(f"pin_report: {args.lef}, {width:g} x {height:g} um, {len(pins)} signal pins")
    groups = {}
    for name, layer, x, y, edge in pins:
        label = interface_of(name)
        if label is None:
            sys.exit(f"pin_report: FAIL pin {name} belongs to no interface")
        groups.setdefault((label, edge), []).append((name, layer, x, y))
    for (label, edge), members in sorted(groups.items(), key=lambda item: min(pin[2] for pin in item[1])):
        layers = " ".join(sorted({pin[1] for pin in members}))
        low = min(pin[2] for pin in members)
        high = max(pin[2] for pin in members)
        print(f"pin_report: {label}; {edge}; {len(members)} pins; {layers}; x {low:.3f} to {high:.3f} um")


main()
