#!/usr/bin/env python3
import argparse
import os
import re
import sys

PHYSICAL = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name, body):
        self.name = name
        self.cells = {}
        self.loads = {}
        for statement in body.split(";"):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            cell, instance, connections = match.groups()
            pins = {}
            for pin, net in PIN.findall(connections):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net
            self.cells[instance] = (cell, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((instance, pin))


def read_module(text, name):
    match = re.search(rf"^module\s+{name}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ChainError(f"no module {name}")
    return Module(name, match.group(1))


# where a link goes: the one scan input or scan output that it reaches through repeaters, and
# whether it arrives inverted
def follow(module, net, stops):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in stops:
            found.append(("port", net, inverted))
        for instance, pin in module.loads.get(net, []):
            cell = module.cells[instance][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif cell == "psc_port" and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inverted))
            elif REPEATER.match(cell) and pin == "A":
                output = module.cells[instance][1].get("Y")
                if output:
                    pending.append((output, inverted ^ bool(INVERTER.match(cell))))
    if len(found) != 1:
        where = ", ".join(str(item[1]) for item in found) or "nothing"
        raise ChainError(f"net {net} reaches {where}, not one scan input")
    return found[0]


# the flops of one chain in order, and its length and inversion counted through the partitions
def trace(module, chain, stop, partition=None):
    flops = []
    length = 0
    inverted = 0
    kind, item, link = follow(module, f"scan_in[{chain}]", {stop})
    while True:
        inverted ^= link
        if kind == "port":
            return flops, length, inverted
        if kind == "flop":
            if item in flops:
                raise ChainError(f"chain {chain} passes {item} twice")
            flops.append(item)
            length += 1
            inverted ^= 1
            net = module.cells[item][1]["QN"]
        else:
            instance, pin = item
            if partition is None:
                raise ChainError(f"chain {chain} enters {instance} with no partition netlist")
            index = int(pin[len("scan_in["):-1])
            length += partition[index][1]
            inverted ^= partition[index][2]
            flops.append(f"{instance}/chain{index}")
            net = module.cells[instance][1][f"scan_out[{index}]"]
        if len(flops) > 1_000_000:
            raise ChainError(f"chain {chain} does not end")
        kind, item, link = follow(module, net, {stop})


def count_flops(module, chains):
    total = sum(1 for cell, pins in module.cells.values() if SCAN_FLOP.match(cell))
    stitched = sum(1 for flops, length, inverted in chains for flop in flops if "/" not in flop)
    if stitched != total:
        raise ChainError(f"the chains of {module.name} hold {stitched} of its {total} scan flops")
    return total


def tie_pin(text, instance, pin, value):
    start = re.search(re.escape(instance) + r"\s*\(", text)
    if not start:
        raise ChainError(f"no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", f".{pin}(1'b{value})", statement)
    if count != 1:
        raise ChainError(f"no pin {pin} on {instance}")
    return text[:start.start()] + changed + text[end:]


def read_case(path):
    case = {}
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if len(words) == 2:
                case[words[0]] = words[1]
    for key in ("level", "chain", "flop", "pin", "tie"):
        if key not in case:
            raise ChainError(f"{path} gives no {key}")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="routed partition netlist")
    parser.add_argument("--top", help="routed top netlist")
    parser.add_argument("--case", help="a bad input: a flop pin of one chain tied to a constant")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    case = read_case(args.case) if args.case else None
    texts = {"psc_port": PHYSICAL.sub("", open(args.partition).read())}
    if args.top:
        texts["psc_top"] = PHYSICAL.sub("", open(args.top).read())

    partition = read_module(texts["psc_port"], "psc_port")
    chains = []
    for chain in range(8):
        flops, length, inverted = trace(partition, chain, f"scan_out[{chain}]")
        chains.append((flops, length, inverted))
    level = "psc_port"
    results = chains
    if args.top:
        level = "psc_top"
        top = read_module(texts["psc_top"], "psc_top")
        results = [trace(top, chain, f"scan_out[{chain}]", chains) for chain in range(9)]
    # every scan flop of a level is in exactly one chain
    flop_total = count_flops(partition, chains)
    if args.top:
        count_flops(top, results)

    if case:
        module = results if case["level"] == level else chains
        flops = module[int(case["chain"])][0]
        instance = flops[int(case["flop"])]
        if "/" in instance:
            raise ChainError(f"position {case['flop']} of chain {case['chain']} is a partition")
        owner = case["level"]
        texts[owner] = tie_pin(texts[owner], instance, case["pin"], case["tie"])
        print(f"scan_chains: {owner} {instance.lstrip(chr(92))} {case['pin']} tied to {case['tie']}")

    for name, text in texts.items():
        with open(os.path.join(args.out, f"{name}.v"), "w") as file:
            file.write(text)
    lengths = [length for flops, length, inverted in results]
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as file:
        file.write("// written by tests/scan/scan_chains.py from the routed netlist\n")
        if level == "psc_top":
            file.write("`define SCAN_TOP\n")
        file.write(f"localparam int CHAINS = {len(results)};\n")
        file.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n")
        file.write(f"localparam bit INVERT [CHAINS] = "
                   f"'{{{', '.join(str(inverted) for flops, length, inverted in results)}}};\n")
    print(f"scan_chains: {level} chains {' '.join(str(value) for value in lengths)}, "
          f"partition chains {' '.join(str(c[1]) for c in chains)} of {flop_total} scan flops")


if __name__ == "__main__":
    try:
        main()
    except (ChainError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_chains: FAIL {error}")
        sys.exit(1)
