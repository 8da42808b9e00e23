#!/usr/bin/env python3
"""Workload power of the block by unit, kind and cause, as reStructuredText."""
import argparse
import collections
import math
import re
import sys
import textwrap
import types

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_CLOCKS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
REPAIR_PREFIXES = ["rebuffer", "load_slew", "hold", "input", "output"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KINDS = ["macros' own", "registers", "clock gates", "clock tree", "combinational and buffers", "spares"]
UNGATED = 0.999
QUIET_LIMITS = [0.05, 0.01]
SMALL_GATE = 4
BUSY_GATE = 0.9
WIDE_BANK = 8
TOP_BANKS = 20
LARGE_DRIVE = 4


class InputError(Exception):
    pass


def mw(watts):
    return watts * 1e3


def number(text, where, signed=False):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or (value < 0 and not signed):
        raise InputError(f"{where}: '{text}' is not a finite{'' if signed else ', non-negative'} number")
    return value


def read_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        raise InputError(f"{path} is empty")
    return text


# power report

Row = collections.namedtuple("Row", "cell internal switching leakage total")


def read_instances(path):
    lines = read_text(path).splitlines()
    if lines[0].split("\t") != HEADER:
        raise InputError(f"{path}:1: the header is not '{' '.join(HEADER)}'")
    rows = {}
    for index, line in enumerate(lines[1:], 2):
        where = f"{path}:{index}"
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise InputError(f"{where}: expected 6 tab-separated fields in '{line[:80]}'")

        # internal power can come out slightly negative, as Liberty tables allow
        internal, switching, leakage, total = (number(text, where, signed=True) for text in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise InputError(f"{where}: total_w is not the sum of the other three columns")
        if fields[0] in rows:
            raise InputError(f"{where}: instance {fields[0]} is listed twice")
        rows[fields[0]] = Row(fields[1], internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path} holds no instances")
    return rows


# activity file

SET_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
UNESCAPE = re.compile(r"\\(.)")


def read_activity(path):
    activity = {}
    depth = 0
    for index, line in enumerate(read_text(path).splitlines(), 1):
        where = f"{path}:{index}"

        # the loop at the end applies the values to pins and ports
        if depth or line.startswith("foreach "):
            depth += brace_balance(line)
            if depth < 0:
                raise InputError(f"{where}: unbalanced braces")
            continue
        if not line.strip():
            continue

        match = SET_LINE.match(line)
        if not match:
            raise InputError(f"{where}: cannot parse '{line[:80]}'")
        name = UNESCAPE.sub(r"\1", match.group(1))
        rate = number(match.group(2), where)
        probability = number(match.group(3), where)
        if probability > 1 + 1e-6:
            raise InputError(f"{where}: probability {probability} is above 1")
        activity[name] = (rate, probability)
    if depth:
        raise InputError(f"{path}: the final loop has no closing brace")
    if not activity:
        raise InputError(f"{path} holds no activity")
    return activity


def brace_balance(line):
    balance = 0
    escaped = False
    for char in line:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "{":
            balance += 1
        elif char == "}":
            balance -= 1
    return balance


# netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.inputs = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def output_nets(self, name):
        return [net for pin, net in self.cells[name][1].items() if is_output(pin)]


def is_output(pin):
    base = pin.split("[")[0]
    return base in OUTPUT_PINS or base.endswith("_out")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, other = match.groups()
        if escaped is not None or word is not None:
            tokens.append(("id", escaped or word, match.start()))
        elif constant is not None:
            tokens.append(("num", constant, match.start()))
        else:
            tokens.append(("op", other, match.start()))
    netlist = Netlist()
    position = 0
    modules = 0

    def fail(message):
        offset = tokens[min(position, len(tokens) - 1)][2]
        raise InputError(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"expected {value or kind}, found '{token[1]}'")
        position += 1
        return token[1]

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def signal():
        name = take("id")
        if peek() == "[":
            take()
            index = take("num")
            take("op", "]")
            name = f"{name}[{index}]"
        return name

    def expression():
        if peek() == "{":
            take()
            parts = []
            while True:
                parts.extend(expression())
                if peek() == "}":
                    take()
                    return parts
                take("op", ",")
        if position < len(tokens) and tokens[position][0] == "num":
            take()
            return [None]
        return [signal()]

    while position < len(tokens):
        keyword = take("id")
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail("the netlist must be flat, with one module")
            while peek() != ";":
                take()
            take()
        elif keyword in ("input", "output", "inout"):
            width = None
            if peek() == "[":
                take()
                msb = int(take("num"))
                take("op", ":")
                lsb = int(take("num"))
                take("op", "]")
                width = (msb, lsb)
            while True:
                name = take("id")
                if width:
                    step = 1 if width[1] >= width[0] else -1
                    bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                else:
                    bits = [name]
                for bit in bits:
                    if keyword != "output":
                        netlist.inputs.add(bit)
                        netlist.driver[bit] = ("<port>", bit)
                    if keyword != "input":
                        netlist.loads[bit].append(("<port>", bit))
                if peek() == ";":
                    take()
                    break
                take("op", ",")
        elif keyword == "wire":
            while peek() != ";":
                take()
            take()
        elif keyword == "endmodule":
            pass
        elif keyword == "assign":
            fail("assign statements are not handled")
        else:
            cell = keyword
            name = take("id")
            if name in netlist.cells:
                fail(f"instance {name} appears twice")
            take("op", "(")
            pins = {}
            while peek() == ".":
                take()
                pin = take("id")
                take("op", "(")
                nets = expression() if peek() != ")" else []
                take("op", ")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                if peek() == ",":
                    take()
            take("op", ")")
            take("op", ";")
            pins = {pin: net for pin, net in pins.items() if net is not None}
            netlist.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if is_output(pin):
                    if net in netlist.driver:
                        fail(f"net {net} has two drivers")
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
    if not netlist.cells:
        raise InputError(f"{path} holds no cell instances")
    return netlist


# cell names

def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return FLAVOURS[match.group(1)] if match else "other"


def drive(cell):
    match = re.search(r"x(p?)(\d+)f?$", cell_base(cell))
    if not match:
        return None
    return float("0." + match.group(2)) if match.group(1) else float(match.group(2))


def is_macro(cell):
    return cell.startswith(("fakeram", "fakeregfile"))


def is_register(cell):
    return re.match(r"(ASYNC_)?DFF|SDF|DHL|DLL", cell_base(cell)) is not None


def is_gate(cell):
    return cell_base(cell).startswith("ICG")


def is_buffer(cell):
    return re.match(r"BUF|INV|CKINV|HB", cell_base(cell)) is not None


def is_and(cell):
    return cell_base(cell).startswith("AND2")


# Spare cells, named after the layout flow's spare_prefix: tied and unused,
# so they draw leakage only, and their flops are no registers of the design.
SPARE_PREFIX = "spare."


def named_unit(instance):
    return instance.split(".")[0] if "." in instance else None


# clock network

def trace_clocks(netlist, ports):
    root_of_net = {}
    tree_cells = set()
    gate_ands = set()
    sinks = {}
    strays = collections.Counter()
    pending = []
    for port in ports:
        if port not in netlist.inputs:
            raise InputError(f"clock port {port} is not an input of the netlist")
        root_of_net[port] = port
        pending.append(port)
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            if name == "<port>":
                strays["output port"] += 1
                continue
            cell = netlist.cells[name][0]
            if is_buffer(cell):
                tree_cells.add(name)
                following = netlist.cells[name][1].get("Y")
            elif is_gate(cell) and pin == "CLK":
                following = netlist.cells[name][1].get("GCLK")
            elif is_and(cell):
                # An SRAM's clock gate: a latch off the tree and an AND gate.
                gate_ands.add(name)
                following = netlist.cells[name][1].get("Y")
            elif (is_register(cell) and pin == "CLK") or (is_macro(cell) and pin in MACRO_CLOCKS):
                sinks[(name, pin)] = root_of_net[net]
                continue
            else:
                strays[f"{cell_base(cell)}.{pin}"] += 1
                continue
            if following and following not in root_of_net:
                root_of_net[following] = root_of_net[net]
                pending.append(following)
    return root_of_net, tree_cells, gate_ands, sinks, strays


# units

def load_units(netlist, start, memo):
    """Units reached from a cell's outputs through cells that carry no unit name."""
    stack = [start]
    state = {start: "open"}
    while stack:
        name = stack[-1]
        if state[name] == "open":
            state[name] = "expanded"
            for net in netlist.output_nets(name):
                for load, _ in netlist.loads.get(net, []):
                    if load != "<port>" and not named_unit(load) and load not in memo and load not in state:
                        state[load] = "open"
                        stack.append(load)
            continue
        stack.pop()
        units = set()
        for net in netlist.output_nets(name):
            for load, _ in netlist.loads.get(net, []):
                if load == "<port>":
                    units.add("<port>")
                elif named_unit(load):
                    units.add(named_unit(load))
                else:
                    units |= memo.get(load, set())
        memo[name] = frozenset(units)
    return memo[start]


def driver_units(netlist, name, depth=0):
    units = set()
    for pin, net in netlist.cells[name][1].items():
        if is_output(pin):
            continue
        source = netlist.driver.get(net, ("<port>", None))[0]
        if source == "<port>":
            continue
        if named_unit(source):
            units.add(named_unit(source))
        elif depth < 20:
            units |= driver_units(netlist, source, depth + 1)
    return units


def assign_units(netlist, rows, clock_cells):
    units = {}
    ways = collections.Counter()
    spread = collections.defaultdict(list)
    memo = {}
    for name in rows:
        if named_unit(name):
            units[name] = named_unit(name)
            continue
        if name not in netlist.cells:
            units[name] = "fillers and taps"
            continue
        loads = load_units(netlist, name, memo)
        real = loads - {"<port>"}
        if len(real) == 1 and "<port>" not in loads:
            units[name] = next(iter(real))
            ways["loads in one unit"] += 1
        elif name in clock_cells and real:
            units[name] = "clock tree" if len(real) > 1 else next(iter(real))
            ways["clock buffers with loads in several units"] += 1
        elif real:
            units[name] = "shared"
            ways["loads in several units, or in a unit and at a port"] += 1
            spread[" + ".join(sorted(unit if unit != "<port>" else "ports" for unit in loads))].append(name)
        else:
            sources = driver_units(netlist, name)
            if len(sources) == 1:
                units[name] = next(iter(sources))
                ways["loads at ports only, unit of the driver"] += 1
            else:
                units[name] = "shared" if sources else "top level"
                ways["loads at ports only, no single driving unit"] += 1
    return units, ways, spread


# reStructuredText

def table(lines, headers, rows):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [headers] + text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines.extend([rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule])
    for row in text:
        cells = []
        for column, (cell, width) in enumerate(zip(row, widths)):
            numeric = column > 0 and re.fullmatch(r"[-+]?[\d.]+|-", cell) is not None
            cells.append(cell.rjust(width) if numeric else cell.ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.extend([rule, ""])


def paragraph(lines, text):
    lines.extend([textwrap.fill(text, 100, break_long_words=False, break_on_hyphens=False), ""])


def heading(lines, text, mark):
    lines.extend([text, mark * len(text), ""])


def f3(watts):
    return f"{mw(watts):.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


# inputs

def parse_arguments():
    parser = argparse.ArgumentParser(description="Break the block's workload power down by unit, kind and cause.")
    parser.add_argument("--instances", required=True, help="power per instance (TSV, watts)")
    parser.add_argument("--activity", required=True, help="activity file the power was computed with")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog netlist of the layout")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="fixed figure that sign-off adds for every instance of a macro cell")
    parser.add_argument("--total-mw", type=float, help="expected total, the power_mw of the sign-off report")
    parser.add_argument("--clock-port", action="append", metavar="PORT", help="clock input (default clk and pclk)")
    parser.add_argument("--clock-pin-pj", type=float, default=1.345,
                        help="macro energy per rise or fall of a clock pin, pJ (default 1.345)")
    parser.add_argument("--tolerance-mw", type=float, default=0.01, help="allowed error of the sums (default 0.01)")
    arguments = parser.parse_args()
    if not arguments.macro_mw:
        parser.error("give at least one --macro-mw CELL=MW")
    arguments.fixed = {}
    for text in arguments.macro_mw:
        cell, _, value = text.partition("=")
        try:
            arguments.fixed[cell] = float(value)
        except ValueError:
            parser.error(f"--macro-mw {text}: expected CELL=MW")
    arguments.clock_port = arguments.clock_port or ["clk", "pclk"]
    return arguments


def pin_activity(design, instance, pin):
    key = f"{instance}.{pin}"
    if key not in design.activity:
        raise InputError(f"the activity file has no entry for pin {key}")
    return design.activity[key]


def load_design(arguments):
    design = types.SimpleNamespace(arguments=arguments)
    design.rows = read_instances(arguments.instances)
    design.activity = read_activity(arguments.activity)

    # total, checked before the slower netlist work
    rows = design.rows
    design.report_w = sum(row.total for row in rows.values())
    design.macro_count = collections.Counter(row.cell for row in rows.values() if is_macro(row.cell))
    for cell in design.macro_count:
        if cell not in arguments.fixed:
            raise InputError(f"macro cell {cell} has no --macro-mw figure")
    for cell in arguments.fixed:
        if cell not in design.macro_count:
            raise InputError(f"--macro-mw names {cell}, which has no instance in {arguments.instances}")
    design.fixed_w = sum(arguments.fixed[row.cell] * 1e-3 for row in rows.values() if is_macro(row.cell))
    design.total_w = design.report_w + design.fixed_w
    design.tolerance_w = arguments.tolerance_mw * 1e-3
    if arguments.total_mw is not None and abs(design.total_w - arguments.total_mw * 1e-3) > design.tolerance_w:
        raise InputError(f"the total is {mw(design.total_w):.4f} mW (report {mw(design.report_w):.4f} + fixed "
                         f"{mw(design.fixed_w):.4f}), not the expected {arguments.total_mw:.4f} mW within "
                         f"{arguments.tolerance_mw} mW")

    netlist = design.netlist = read_netlist(arguments.netlist)
    missing = [name for name, row in rows.items() if row.total != 0 and name not in netlist.cells]
    if missing:
        raise InputError(f"{len(missing)} instances with power are not in the netlist (first {missing[0]})")
    unreported = [name for name in netlist.cells if name not in rows]
    if unreported:
        raise InputError(f"{len(unreported)} netlist instances are not in the power report (first {unreported[0]})")

    design.clock_rates = {}
    for port in arguments.clock_port:
        if port not in design.activity or design.activity[port][0] <= 0:
            raise InputError(f"the activity file gives no toggle rate for clock port {port}")
        design.clock_rates[port] = design.activity[port][0]
    design.root_of_net, design.tree_cells, design.gate_ands, design.sinks, design.strays = \
        trace_clocks(netlist, arguments.clock_port)
    design.units, design.ways, design.spread = assign_units(netlist, rows, design.tree_cells)

    # kinds
    def kind_of(name, cell):
        if name not in netlist.cells:
            return "physical"
        if name.startswith(SPARE_PREFIX):
            return "spares"
        if is_macro(cell):
            return "macros' own"
        if is_gate(cell) or name in design.gate_ands:
            return "clock gates"
        if is_register(cell):
            return "registers"
        if name in design.tree_cells:
            return "clock tree"
        return "combinational and buffers"

    design.kinds = {name: kind_of(name, row.cell) for name, row in rows.items()}
    design.dynamic = {name: row.internal + row.switching for name, row in rows.items()}

    # registers
    design.registers = {}
    for name, row in rows.items():
        if design.kinds[name] != "registers":
            continue
        pins = netlist.cells[name][1]
        output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
        if output is None or "CLK" not in pins:
            raise InputError(f"register {name} ({row.cell}) has no CLK or Q/QN pin in the netlist")
        root = design.sinks.get((name, "CLK"))
        root_rate = design.clock_rates[root] if root else max(design.clock_rates.values())
        clock_rate = pin_activity(design, name, "CLK")[0]
        output_rate = pin_activity(design, name, output)[0]
        design.registers[name] = types.SimpleNamespace(
            unit=design.units[name], root=root, root_rate=root_rate, clock_rate=clock_rate,
            clock=clock_rate / root_rate, toggle=output_rate / (root_rate / 2), output_rate=output_rate,
            power=design.dynamic[name], switching=row.switching, internal=row.internal)
    for register in design.registers.values():
        register.ungated = register.clock >= UNGATED
    return design


def fit_register_energy(design):
    """Least-squares fit of register internal power to clock-pin and output edge rates."""
    sums = [0.0] * 5
    for register in design.registers.values():
        clock, toggle = register.clock_rate, register.output_rate
        sums[0] += clock * clock
        sums[1] += clock * toggle
        sums[2] += toggle * toggle
        sums[3] += clock * register.internal
        sums[4] += toggle * register.internal
    determinant = sums[0] * sums[2] - sums[1] ** 2
    if determinant <= 0:
        raise InputError("cannot fit the register power: clock and output rates are not independent")
    clock_j = (sums[3] * sums[2] - sums[4] * sums[1]) / determinant
    toggle_j = (sums[4] * sums[0] - sums[3] * sums[1]) / determinant
    return clock_j, toggle_j


# summary sections

def summary(design, lines):
    arguments = design.arguments
    rows = design.rows
    unit_table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in rows.items():
        entry = unit_table[design.units[name]]
        entry[design.kinds[name]] += design.dynamic[name]
        entry["leakage"] += row.leakage
        if is_macro(row.cell):
            entry["fixed"] += arguments.fixed[row.cell] * 1e-3
    for entry in unit_table.values():
        entry["total"] = sum(entry.values())
    kind_table = collections.defaultdict(float)
    kind_count = collections.Counter()
    for name in rows:
        kind_table[design.kinds[name]] += design.dynamic[name]
        kind_count[design.kinds[name]] += 1
    kind_table["leakage"] = sum(row.leakage for row in rows.values())
    kind_table["fixed"] = design.fixed_w

    # both tables must add up to the total
    unit_sum = sum(entry["total"] for entry in unit_table.values())
    kind_sum = sum(kind_table.values())
    for label, value in (("unit", unit_sum), ("kind", kind_sum)):
        if abs(value - design.total_w) > design.tolerance_w:
            raise InputError(f"the {label} table adds up to {mw(value):.4f} mW, not to the total "
                             f"{mw(design.total_w):.4f} mW")

    heading(lines, "Macaque-ISV power by unit, kind and cause", "=")
    macros = ", ".join(f"{count} x {cell} at {arguments.fixed[cell]:g} mW"
                       for cell, count in sorted(design.macro_count.items()))
    paragraph(lines, f"The power report lists {len(rows)} instances, which draw {mw(design.report_w):.3f} mW "
                     f"on the workload activity. Sign-off adds a fixed figure for every macro on top, "
                     f"{mw(design.fixed_w):.3f} mW for the {sum(design.macro_count.values())} macros here "
                     f"({macros}), so the block draws {mw(design.total_w):.3f} mW in all.")
    if arguments.total_mw is not None:
        paragraph(lines, f"This matches the {arguments.total_mw:.4f} mW of the sign-off report within "
                         f"{arguments.tolerance_mw} mW.")
    paragraph(lines, f"Internal and switching power are given together as the power of each kind, and leakage "
                     f"({mw(kind_table['leakage']):.3f} mW) has its own column and row. The unit and kind tables "
                     f"add up to the total within {arguments.tolerance_mw} mW. The inputs were:")
    table(lines, ["input", "file"], [["power per instance", arguments.instances],
                                     ["activity", arguments.activity], ["netlist", arguments.netlist]])

    # by unit
    heading(lines, "By unit", "-")
    keys = ["fixed"] + KINDS + ["leakage", "total"]
    body = [[unit] + [f3(entry[key]) for key in keys] + [percent(entry["total"], design.total_w)]
            for unit, entry in sorted(unit_table.items(), key=lambda item: -item[1]["total"])]
    body.append(["all"] + [f3(sum(entry[key] for entry in unit_table.values())) for key in keys] + ["100.0"])
    table(lines, ["unit", "fixed", "macros", "registers", "clock gates", "clock tree", "logic", "leakage",
                  "total mW", "%"], body)
    paragraph(lines, "Figures are in mW. The fixed column holds sign-off's macro figures, macros the macros' "
                     "own lines of the power report, and logic the combinational cells and buffers.")
    paragraph(lines, "An instance named with a hierarchy belongs to the unit before the first '.'. Cells added "
                     "by synthesis and layout at the top level carry no unit in their name, so we follow their "
                     "output nets through other such cells until we reach named instances or ports, and give the "
                     "cell to the unit of those loads. A clock buffer whose loads lie in several units goes to "
                     "\"clock tree\", and any other cell with loads in several units, or in a unit and at a port, "
                     "to \"shared\". A cell whose loads are all ports (an output buffer) takes the unit of the "
                     "cells that drive it, or \"top level\" when no single unit does. Fillers, taps and end caps "
                     "are not in the netlist and draw nothing.")
    table(lines, ["cells without a unit in their name", "cells"],
          [[way, count] for way, count in design.ways.most_common()])
    if design.spread:
        ranked = sorted(design.spread.items(), key=lambda item: -sum(design.dynamic[name] for name in item[1]))
        body = [[key if key.count("+") < 3 else f"{key.count('+') + 1} units", len(names),
                 f3(sum(design.dynamic[name] for name in names))] for key, names in ranked[:8]]
        rest = [name for _, names in ranked[8:] for name in names]
        if rest:
            body.append(["other combinations", len(rest), f3(sum(design.dynamic[name] for name in rest))])
        paragraph(lines, "The shared cells are mostly buffers on nets that fan out to more than one unit. "
                         "Their loads lie in these units:")
        table(lines, ["loads of shared cells", "cells", "mW"], body)

    # by kind
    heading(lines, "By kind", "-")
    body = [["fixed macro figures", sum(design.macro_count.values()), f3(design.fixed_w),
             percent(design.fixed_w, design.total_w)]]
    for kind in KINDS:
        body.append([kind, kind_count[kind], f3(kind_table[kind]), percent(kind_table[kind], design.total_w)])
    body.append(["fillers, taps and end caps", kind_count["physical"], f3(kind_table["physical"]),
                 percent(kind_table["physical"], design.total_w)])
    body.append(["leakage of all cells", "-", f3(kind_table["leakage"]),
                 percent(kind_table["leakage"], design.total_w)])
    body.append(["total", len(rows), f3(kind_sum), "100.0"])
    table(lines, ["kind", "cells", "mW", "%"], body)
    clock_w = sum(row.total for name, row in rows.items() if design.kinds[name] in ("clock tree", "clock gates"))
    sink_count = collections.Counter(design.sinks.values())
    reached = ", ".join(f"{count} clock pins from {root}" for root, count in sorted(sink_count.items()))
    paragraph(lines, f"Macros are the fakeram and fakeregfile cells, registers the DFF, SDF, DHL and DLL cells "
                     f"and clock gates the ICG cells and the AND gates of the SRAMs' clock gates, whose latches count "
                     f"as registers. The clock tree is every buffer or inverter on a clock net, "
                     f"that is a net reached from the {' and '.join(arguments.clock_port)} ports through buffers, "
                     f"inverters and clock gates. It takes in the trunk, tap and leaf buffers and the buffers at "
                     f"the SRAM clock pins. Everything else is combinational logic and buffers, the repair and "
                     f"hold buffers included. The clock network reaches {len(design.tree_cells)} buffers and "
                     f"{reached}. With their leakage, the clock tree and clock gates draw {mw(clock_w):.3f} mW.")
    if design.strays:
        paragraph(lines, "Clock nets also reach these other pins, where the trace stops: "
                         + ", ".join(f"{pin} ({count})" for pin, count in design.strays.most_common(8)) + ".")
    unreached = [name for name, register in design.registers.items() if register.root is None]
    if unreached:
        paragraph(lines, f"{len(unreached)} registers are not reached from a clock port (for example "
                         f"{unreached[0]}). They are taken to run on the fastest clock.")


# causes

def macro_clocks(design, lines):
    heading(lines, "Macro clocks with nothing to read or write", "^")
    netlist = design.netlist
    energy_j = design.arguments.clock_pin_pj * 1e-12
    body = []
    idle_w = buffer_idle_w = clock_w = buffer_w = internal_w = 0.0
    for name in sorted(name for name, row in design.rows.items() if is_macro(row.cell)):
        cell, pins = netlist.cells[name]
        clocks = [pin for pin in MACRO_CLOCKS if pin in pins]
        if not clocks:
            raise InputError(f"macro {name} ({cell}) has none of the clock pins {', '.join(MACRO_CLOCKS)}")
        internal_w += design.rows[name].internal
        for pin in clocks:
            enable = MACRO_CLOCKS[pin]
            rate = pin_activity(design, name, pin)[0]
            duty = pin_activity(design, name, enable)[1]
            power = energy_j * rate
            # With a gated clock the pin only moves in cycles with an access.
            port_rate = design.clock_rates[design.sinks[(name, pin)]]
            idle_share = max(0.0, rate - port_rate * duty) / rate if rate > 0 else 0.0
            source = netlist.driver.get(pins[pin], ("<port>", None))[0]
            driven = source in netlist.cells and (is_buffer(netlist.cells[source][0]) or source in design.gate_ands)
            buffered = design.dynamic[source] if driven else 0
            clock_w += power
            idle_w += power * idle_share
            buffer_w += buffered
            buffer_idle_w += buffered * idle_share
            body.append([name, pin, f"{rate / 1e9:.3f}", enable, f"{100 * duty:.1f}", f3(power),
                         f3(power * idle_share), f3(buffered), f3(buffered * idle_share)])
    body.append(["all", "", "", "", "", f3(clock_w), f3(idle_w), f3(buffer_w), f3(buffer_idle_w)])
    table(lines, ["macro", "clock", "G edges/s", "enable", "duty %", "clock mW", "idle mW", "buffer mW",
                  "buffer idle mW"], body)
    paragraph(lines, f"A macro draws {design.arguments.clock_pin_pj} pJ on every rise and every fall of each "
                     f"clock pin, whether it reads, writes or does nothing, so the clock power is that energy "
                     f"times the edge rate at the pin. Duty is the share of time the enable is high, and the idle "
                     f"power is the clock power spent in the edges beyond those of the cycles with the enable "
                     f"high, clock power times (1 - duty) for a free clock and none for a gated one. The buffer "
                     f"columns give the clock buffer or clock gate at the pin (internal and switching) and the "
                     f"same share of it.")
    paragraph(lines, f"The power report gives the macros {mw(internal_w):.3f} mW of internal power, against "
                     f"{mw(clock_w):.3f} mW worked out from their clock pins, so nearly all of it is clock. "
                     f"Gating each clock pin with its enable would save up to {mw(idle_w):.3f} mW in the macros "
                     f"and {mw(buffer_idle_w):.3f} mW in the buffers.")
    return idle_w + buffer_idle_w


def held_registers(design, lines):
    heading(lines, "Registers clocked while they hold", "^")
    registers = design.registers
    columns = ["count", "power", "ungated", "ungated_w"]
    for limit in QUIET_LIMITS:
        columns += [f"quiet{limit}", f"quiet{limit}_w"]
    per_unit = collections.defaultdict(lambda: dict.fromkeys(columns, 0))
    for register in registers.values():
        entry = per_unit[register.unit]
        entry["count"] += 1
        entry["power"] += register.power
        if register.ungated:
            entry["ungated"] += 1
            entry["ungated_w"] += register.power
            for limit in QUIET_LIMITS:
                if register.toggle < limit:
                    entry[f"quiet{limit}"] += 1
                    entry[f"quiet{limit}_w"] += register.power
    per_unit["all"] = {key: sum(entry[key] for entry in per_unit.values()) for key in columns}

    def shown(key, value):
        return f3(value) if key.endswith(("_w", "power")) else value

    body = [[unit] + [shown(key, entry[key]) for key in columns]
            for unit, entry in sorted(per_unit.items(), key=lambda item: (item[0] == "all", -item[1]["ungated_w"]))]
    headers = ["unit", "registers", "mW", "ungated", "mW"]
    for limit in QUIET_LIMITS:
        headers += [f"Q < {100 * limit:g}%", "mW"]
    table(lines, headers, body)

    # leaf buffers of the ungated registers, shared out by clock pins
    quiet = {name for name, register in registers.items() if register.ungated and register.toggle < QUIET_LIMITS[0]}
    leaf_w = leaf_share_w = quiet_share_w = 0.0
    leaf_count = 0
    for name in design.tree_cells:
        loads = design.netlist.loads.get(design.netlist.cells[name][1].get("Y"), [])
        clocked = [load for load, pin in loads if load in registers and pin == "CLK"]
        ungated = sum(1 for load in clocked if registers[load].ungated)
        if not ungated:
            continue
        leaf_count += 1
        leaf_w += design.dynamic[name]
        leaf_share_w += design.dynamic[name] * ungated / len(loads)
        quiet_share_w += design.dynamic[name] * sum(1 for load in clocked if load in quiet) / len(loads)

    total = per_unit["all"]
    paragraph(lines, f"Power is internal plus switching, in mW. A register is ungated when its clock pin toggles "
                     f"at the rate of its clock port (every cycle, within {100 * (1 - UNGATED):g}%). The Q columns "
                     f"count the ungated registers whose output (Q or QN) changes in under "
                     f"{' and '.join(f'{100 * limit:g}%' for limit in QUIET_LIMITS)} of the cycles of their clock.")
    paragraph(lines, f"Ungated registers draw {mw(total['ungated_w']):.3f} of the {mw(total['power']):.3f} mW "
                     f"in registers, and {mw(total[f'quiet{QUIET_LIMITS[0]}_w']):.3f} mW of that is in "
                     f"registers that hold their value in over {100 * (1 - QUIET_LIMITS[0]):g}% of cycles. "
                     f"{leaf_count} leaf clock buffers drive ungated registers and draw {mw(leaf_w):.3f} mW. Shared "
                     f"out by clock pins, {mw(leaf_share_w):.3f} mW of it feeds ungated registers and "
                     f"{mw(quiet_share_w):.3f} mW the quiet ones among them.")
    return total[f"quiet{QUIET_LIMITS[0]}_w"] + quiet_share_w


def registers_behind(design, net):
    found = set()
    pending = [net] if net else []
    seen = set(pending)
    while pending:
        current = pending.pop()
        for name, pin in design.netlist.loads.get(current, []):
            if name in design.registers and pin == "CLK":
                found.add(name)
            elif name != "<port>" and is_buffer(design.netlist.cells[name][0]):
                following = design.netlist.cells[name][1].get("Y")
                if following and following not in seen:
                    seen.add(following)
                    pending.append(following)
    return found


def clock_gates(design, lines):
    heading(lines, "Clock-gate grouping and efficiency", "^")
    clock_j, toggle_j = fit_register_energy(design)
    gates = {}
    for name, row in design.rows.items():
        # The SRAMs' gates are in the macro clock table.
        if design.kinds[name] != "clock gates" or name in design.gate_ands:
            continue
        behind = registers_behind(design, design.netlist.cells[name][1].get("GCLK"))
        saved = sum(clock_j * (design.registers[register].root_rate - design.registers[register].clock_rate)
                    for register in behind)
        gates[name] = types.SimpleNamespace(duty=pin_activity(design, name, "ENA")[1], registers=len(behind),
                                            power=design.dynamic[name], saved=saved)

    def line(label, group):
        count = max(len(group), 1)
        return [label, len(group), sum(gate.registers for gate in group),
                f"{100 * sum(gate.duty for gate in group) / count:.1f}", f3(sum(gate.power for gate in group)),
                f3(sum(gate.saved for gate in group)), sum(1 for gate in group if gate.saved < gate.power)]

    body = []
    for low, high in [(0, 0), (1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, None)]:
        group = [gate for gate in gates.values() if low <= gate.registers and (high is None or gate.registers <= high)]
        if group:
            body.append(line(str(low) if low == high else f"{low}+" if high is None else f"{low}-{high}", group))
    body.append(line("all", list(gates.values())))
    table(lines, ["registers behind", "gates", "registers", "mean enable %", "gates mW", "saved mW",
                  "gates costing more"], body)

    body = []
    for low, high in [(0, 0.1), (0.1, 0.25), (0.25, 0.5), (0.5, BUSY_GATE), (BUSY_GATE, 1.0)]:
        group = [gate for gate in gates.values() if low <= gate.duty < high or (high == 1.0 and gate.duty >= 1.0)]
        if group:
            body.append(line(f"{100 * low:g}-{100 * high:g}%", group))
    table(lines, ["enable", "gates", "registers", "mean enable %", "gates mW", "saved mW", "gates costing more"],
          body)

    few = {name for name, gate in gates.items() if gate.registers < SMALL_GATE}
    busy = {name for name, gate in gates.items() if gate.duty > BUSY_GATE}
    paragraph(lines, f"The registers behind a gate are those whose clock pin is reached from its GCLK through "
                     f"buffers and inverters. Enable is the share of time ENA is high. The saving of a gate is the "
                     f"clock-pin power its registers do not draw in the cycles it blocks. A least-squares fit of "
                     f"the register lines of the power report gives {1e15 * clock_j:.3f} fJ of internal energy "
                     f"per clock-pin edge and {1e15 * toggle_j:.3f} fJ per output edge, so a register clocked "
                     f"every cycle of clk draws {1e6 * clock_j * max(design.clock_rates.values()):.3f} uW for "
                     f"its clock. The saving leaves out the buffers between a gate and its registers and is low "
                     f"by their share. The last column counts the gates that draw more than they save.")
    paragraph(lines, f"{len(few)} of the {len(gates)} gates have fewer than {SMALL_GATE} registers. They draw "
                     f"{mw(sum(gates[name].power for name in few)):.3f} mW themselves and save "
                     f"{mw(sum(gates[name].saved for name in few)):.3f} mW.")
    if busy:
        paragraph(lines, f"{len(busy)} gates have an enable above {100 * BUSY_GATE:g}%. They draw "
                         f"{mw(sum(gates[name].power for name in busy)):.3f} mW and save "
                         f"{mw(sum(gates[name].saved for name in busy)):.3f} mW at "
                         f"{sum(gates[name].registers for name in busy)} registers. Those that draw most are:")
    else:
        paragraph(lines, f"No gate has an enable above {100 * BUSY_GATE:g}%.")
    if busy:
        top = sorted(busy, key=lambda name: -gates[name].power)[:10]
        table(lines, [f"gate, enable above {100 * BUSY_GATE:g}%", "enable %", "registers", "gate uW", "saved uW"],
              [[name, f"{100 * gates[name].duty:.1f}", gates[name].registers, f"{1e6 * gates[name].power:.2f}",
                f"{1e6 * gates[name].saved:.2f}"] for name in top])
    return sum(gates[name].power for name in few | busy)


def bank_names(register):
    name = re.sub(r"\$.*$", "", register)
    word = re.sub(r"\[\d+\]$", "", name)
    if word == name:
        word = re.sub(r"_\d+$", "", name)
    return word, re.sub(r"(\[\d+\])+$", "", word)


def register_banks(design, lines):
    heading(lines, "Wide buses and registers toggling with no valid data", "^")
    words = collections.defaultdict(list)
    arrays = collections.defaultdict(list)
    for name, register in design.registers.items():
        word, array = bank_names(name)
        words[word].append(register)
        arrays[array].append(register)

    def power(group):
        return sum(register.power for register in group)

    def line(name, group):
        count = len(group)
        return [name, count, f3(power(group)), f3(sum(register.switching for register in group)),
                f"{100 * sum(register.toggle for register in group) / count:.2f}",
                f"{100 * sum(register.clock for register in group) / count:.1f}"]

    headers = ["mW", "switching mW", "mean Q toggle %", "mean clock %"]
    wide = {name: group for name, group in words.items() if len(group) >= WIDE_BANK}
    top = sorted(wide, key=lambda name: -power(wide[name]))[:TOP_BANKS]
    table(lines, ["bank", "bits"] + headers, [line(name, wide[name]) for name in top])
    top_w = sum(power(wide[name]) for name in top)
    paragraph(lines, f"A bank is a register name without its bit index, the last [N], or a trailing _N when the "
                     f"name has no brackets. Power is internal plus switching, and the switching column is the "
                     f"part spent on the register outputs. Q toggle is the share of cycles in which a bit changes "
                     f"and clock the share in which its clock pin runs, so a bank clocked far more often than it "
                     f"toggles is loading the same data again. The {len(wide)} banks of {WIDE_BANK} bits or more "
                     f"draw {mw(sum(power(group) for group in wide.values())):.3f} mW, and the {len(top)} above "
                     f"draw {mw(top_w):.3f} mW of it.")
    paragraph(lines, "Tables of words are easier to judge whole, with every index stripped:")
    arrays = {name: group for name, group in arrays.items() if len(group) >= WIDE_BANK}
    ranked = sorted(arrays, key=lambda name: -power(arrays[name]))[:10]
    table(lines, ["array", "bits"] + headers, [line(name, arrays[name]) for name in ranked])
    return top_w


def cell_sizes(design, lines):
    heading(lines, "Cells larger than their slack needs", "^")
    repair = {prefix: [0, 0.0] for prefix in REPAIR_PREFIXES}
    for name in design.rows:
        prefix = next((prefix for prefix in REPAIR_PREFIXES if name.startswith(prefix)), None)
        if prefix:
            repair[prefix][0] += 1
            repair[prefix][1] += design.dynamic[name]
    body = [[prefix, count, f3(power)] for prefix, (count, power) in repair.items()]
    body.append(["all", sum(item[0] for item in repair.values()), f3(sum(item[1] for item in repair.values()))])
    table(lines, ["repair cells by name prefix", "cells", "mW"], body)

    logic = [name for name in design.rows if design.kinds[name] == "combinational and buffers"]
    logic_w = sum(design.dynamic[name] for name in logic)
    by_drive = collections.defaultdict(lambda: [0, 0.0])
    by_flavour = collections.defaultdict(lambda: [0, 0.0])
    for name in logic:
        for group, key in ((by_drive, drive(design.rows[name].cell)), (by_flavour, flavour(design.rows[name].cell))):
            group[key][0] += 1
            group[key][1] += design.dynamic[name]
    body = []
    for strength in sorted(by_drive, key=lambda value: (value is None, value or 0)):
        label = "none" if strength is None else f"x{strength:g}".replace("x0.", "xp")
        count, power = by_drive[strength]
        body.append([label, count, f3(power), percent(power, logic_w)])
    body.append(["all", len(logic), f3(logic_w), "100.0"])
    table(lines, ["drive", "cells", "mW", "%"], body)
    body = [[name, by_flavour[name][0], f3(by_flavour[name][1]), percent(by_flavour[name][1], logic_w)]
            for name in ["RVT", "LVT", "SLVT", "other"] if name in by_flavour]
    body.append(["all", len(logic), f3(logic_w), "100.0"])
    table(lines, ["threshold", "cells", "mW", "%"], body)

    large = [name for name in logic if (drive(design.rows[name].cell) or 0) >= LARGE_DRIVE]
    large_w = sum(design.dynamic[name] for name in large)
    paragraph(lines, f"The drive and threshold tables cover the "
                     f"{len(logic)} combinational cells and buffers ({mw(logic_w):.3f} mW, internal plus "
                     f"switching). Drive is the xN in the cell name (xp5 is 0.5), and the threshold comes from "
                     f"the _R, _L and _SL suffix. The {len(large)} cells of drive x{LARGE_DRIVE} and above draw "
                     f"{mw(large_w):.3f} mW. This is the most that downsizing could reach, because without slack "
                     f"we cannot tell which of them timing needs.")
    paragraph(lines, "A later version could read the slack at each cell output from a timing report and count "
                     "only the large cells with slack to spare.")
    return large_w


def main():
    design = load_design(parse_arguments())
    lines = []
    summary(design, lines)
    sections = []
    stakes = []
    for cause in (macro_clocks, held_registers, clock_gates, register_banks, cell_sizes):
        section = []
        stakes.append(cause(design, section))
        sections.append(section)

    heading(lines, "By cause", "-")
    table(lines, ["cause", "mW at stake", "what is counted"], [
        ["macro clocks with nothing to read or write", f3(stakes[0]),
         "macro clock power while the enable is low, with the same share of the SRAM clock buffers"],
        ["registers clocked while they hold", f3(stakes[1]),
         f"ungated registers changing in under {100 * QUIET_LIMITS[0]:g}% of cycles, with their share of the "
         f"leaf buffers"],
        ["clock-gate grouping and efficiency", f3(stakes[2]),
         f"gates with under {SMALL_GATE} registers or an enable above {100 * BUSY_GATE:g}%"],
        ["wide buses toggling with no valid data", f3(stakes[3]),
         f"registers of the top {TOP_BANKS} banks of {WIDE_BANK} bits or more"],
        ["cells larger than their slack needs", f3(stakes[4]),
         f"combinational cells and buffers of drive x{LARGE_DRIVE} and above"],
    ])
    paragraph(lines, "Each figure is the power of the cells concerned, the most that a fix could save. The "
                     "causes overlap each other and the kinds above, so the column is not a sum. The sections "
                     "below give the lines behind each figure.")
    for section in sections:
        lines.extend(section)
    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
