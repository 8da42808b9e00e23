"""Scan chains of a netlist, traced back from each scan_out to its scan_in."""

import argparse
import glob
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|[\w$']+|\S")
# Spare cells, named after the layout flow's spare_prefix, come in after the
# stitching and stay off the chains.
SPARE = re.compile(r"^\\?spare\.")


class Netlist:
    def __init__(self, top):
        self.top = top
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_directions(files):
    directions = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            outputs = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", module.group(2)):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1)).replace(",", " ").split()
                outputs.update(word for word in words if word not in ("logic", "wire", "reg", "input", "output"))
            directions[module.group(1)] = outputs
    return directions


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def read_netlist(path, top):
    tokens = TOKEN.findall(open(path).read())
    netlist = Netlist(top)
    position = 0
    inside = False

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    while position < len(tokens):
        word = tokens[position]
        if not inside:
            if word == "module" and tokens[position + 1] == top:
                inside = True
                position = statement_end(position)
            position += 1
            continue
        if word == "endmodule":
            break
        end = statement_end(position)
        statement = tokens[position:end]
        position = end + 1

        # Declarations
        if word in ("input", "output", "wire"):
            width = None
            rest = statement[1:]
            if rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            names = [name for name in rest if name != ","]
            if word != "wire":
                ports = netlist.inputs if word == "input" else netlist.outputs
                for name in names:
                    ports.update(expand(name, width))
            continue

        # Plain connections
        if word == "assign":
            equals = statement.index("=")
            netlist.aliases["".join(statement[1:equals])] = "".join(statement[equals + 1:])
            continue

        # Cells
        master, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                index += 2
                start = index + 1
                while True:
                    if statement[index] == "(":
                        depth += 1
                    elif statement[index] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                connection = "".join(statement[start:index])
                if connection:
                    pins[pin] = connection
            index += 1
        netlist.cells[name] = (master, pins)
    if not inside:
        sys.exit(f"{path}: no module {top}")
    return netlist


def find_drivers(netlist, directions):
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        kind = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if kind not in directions:
            sys.exit(f"cell {name}: no model for {master}")
        for pin, net in pins.items():
            if pin in directions[kind]:
                net = netlist.net(net)
                if net in drivers:
                    sys.exit(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    for port in netlist.inputs:
        drivers[netlist.net(port)] = (None, port)
    return drivers


def clock_domain(netlist, drivers, net):
    for _ in range(32):
        name, pin = drivers.get(netlist.net(net), (None, None))
        if name is None:
            return pin or "undriven"
        master, pins = netlist.cells[name]
        if CLOCK_GATE.match(master):
            net = pins["CLK"]
        elif BUFFER.match(master):
            net = pins["A"]
        else:
            return f"{master} {name}"
    return "too deep"


def trace_chain(netlist, drivers, chain):
    flops = []
    inversion = 0
    net = f"scan_out[{chain}]"
    visited = set()
    while True:
        net = netlist.net(net)
        if net in visited:
            sys.exit(f"chain {chain}: loop at net {net}")
        visited.add(net)
        if net not in drivers:
            sys.exit(f"chain {chain}: net {net} has no driver")
        name, pin = drivers[net]
        if name is None:
            if pin != f"scan_in[{chain}]":
                sys.exit(f"chain {chain}: starts at input {pin}")
            break
        master, pins = netlist.cells[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            inversion ^= 1
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inversion ^= 1
            net = pins.get("A")
        else:
            sys.exit(f"chain {chain}: net {net} is driven by {master} {name}, not by a scan flop, buffer or inverter")
        if net is None:
            sys.exit(f"chain {chain}: {master} {name} has its input open")
    flops.reverse()
    return flops, inversion


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="isv")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()

    models = [path for pattern in arguments.models for path in sorted(glob.glob(pattern))]
    if not models:
        sys.exit("no cell models found")
    netlist = read_netlist(arguments.netlist, arguments.top)
    drivers = find_drivers(netlist, read_directions(models))

    # Chains
    lines = []
    placed = {}
    for chain in range(arguments.chains):
        flops, inversion = trace_chain(netlist, drivers, chain)
        if not flops:
            sys.exit(f"chain {chain} holds no flops")
        for flop in flops:
            if SPARE.match(flop):
                sys.exit(f"chain {chain} passes spare flop {flop}")
            if flop in placed:
                sys.exit(f"flop {flop} is on chains {placed[flop]} and {chain}")
            placed[flop] = chain
        domains = sorted({clock_domain(netlist, drivers, netlist.cells[flop][1]["CLK"]) for flop in flops})
        lines.append(f"{chain} {len(flops)} {inversion}")
        print(f"chain {chain:2d}: {len(flops):5d} flops, inversion {inversion}, clock {'+'.join(domains)}, "
              f"from {flops[0]} to {flops[-1]}")

    # Scan flops off the chains
    missing = [name for name, (master, _) in netlist.cells.items()
               if SCAN_FLOP.match(master) and name not in placed and not SPARE.match(name)]
    spares = sum(1 for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master) and SPARE.match(name))
    if missing:
        sys.exit(f"{len(missing)} scan flops are on no chain, among them {missing[0]}")
    print(f"scan chains: {len(placed)} flops on {arguments.chains} chains, {spares} spare flops off them")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
