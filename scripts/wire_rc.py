"""Resistance and capacitance per um of routed clock nets: both extractions
against a hand calculation from the kit's sheet resistance, width and spacing.

Run in OpenROAD's Python (openroad -python -exit scripts/wire_rc.py) with
  WIRE_DEF      the routed DEF
  WIRE_LEFS     the technology LEF, then the cells' and macros' LEFs
  WIRE_RULES    the kit's extraction rules
  WIRE_SPEFS    pairs of an extraction's name and its SPEF
  WIRE_NETS     a net routed at 0.16 um and one at the minimum width, both
                mostly on one layer
  WIRE_CUTS     cut resistances, pairs of a cut layer and ohms
Writes an RST table to standard output.

For each net the wire is decoded into pieces of one layer and width and its
vias are counted. The hand calculation prices each piece at the kit's sheet
resistance over its drawn width, and each via at its cut resistance. The
sheet resistance of a layer is its resistance per um at the minimum width,
from the kit's extraction rules, times that width. Each extraction's
resistance of the net is the sum of its resistors; what the hand calculation
gives for the other pieces and the vias is taken off, and the rest divided
by the length of the net's main layer and width.

The kit's rules hold capacitance for the minimum width only. For the minimum
width the hand calculation gives the rules' range between the planes above
and below: from the isolated wire's ground capacitance to ground and
coupling with a neighbour on each side at the drawn spacing. For a wider wire it
uses the textbook line-over-plane formula (Sakurai and Tamaru), with the
plate's height fitted so that at the minimum width it gives the rules'
isolated ground capacitance, and the sidewall's product of permittivity and
thickness read from the rules' coupling at spacings up to 0.108 um. The
dielectric constant is not in the kit, so the wide wire's figure is given
over a range of it (2.5 to 3.9): from the lowest with no neighbour to the
highest with the minimum width's coupling on each side at the drawn spacing.
"""

import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
import spef_walk  # noqa: E402  (run from the project's root)

EPSILON_0 = 0.008854  # fF/um


def env_pairs(name):
    items = os.environ[name].split()
    if len(items) % 2:
        sys.exit("%s must hold pairs" % name)
    return list(zip(items[0::2], items[1::2]))


def rules_tables(path):
    """Resistance per um at the minimum width for each metal, and the
    capacitance table of each metal between the planes right below and
    above it."""
    text = open(path).read()
    resistance = {}
    for match in re.finditer(r"Metal (\d+) RESOVER 0\nDIST count \d+ width ([\d.]+)\n\S+ \S+ \S+ (\S+)", text):
        resistance[int(match.group(1))] = (float(match.group(3)) * 1000.0, float(match.group(2)))
    between = {}
    for match in re.finditer(r"Metal (\d+) OVER (\d+) UNDER (\d+)\nDIST count \d+ width ([\d.]+)\n(.*?)END DIST", text, re.S):
        metal, below, above = (int(match.group(i)) for i in (1, 2, 3))
        if below == metal - 1 and above == metal + 1:
            rows = [tuple(float(x) for x in line.split()) for line in match.group(5).strip().splitlines()]
            # spacing, coupling to one neighbour, ground per edge, in pF/um
            between[metal] = [(s, cc * 1000.0, cf * 1000.0) for s, cc, cf, _ in rows]
    return resistance, between


def rules_capacitance(table, spacing):
    """Ground and coupling per um of a minimum-width wire with a neighbour on
    each side at the spacing (None: no neighbour within the table)."""
    ground_isolated = 2.0 * table[-1][2]
    if spacing is None:
        return ground_isolated, 0.0
    spacings = [row[0] for row in table]
    if spacing >= spacings[-1]:
        return ground_isolated, 0.0
    for (s0, c0, f0), (s1, c1, f1) in zip(table, table[1:]):
        if s0 <= spacing <= s1:
            t = (spacing - s0) / (s1 - s0)
            return 2.0 * (f0 + t * (f1 - f0)), 2.0 * (c0 + t * (c1 - c0))
    return 2.0 * table[0][2], 2.0 * table[0][1]


def wide_ground(table, minimum_width, width):
    """Range of the isolated ground capacitance per um at a width, by the
    line-over-plane formula fitted to the rules at the minimum width."""
    ground = 2.0 * table[-1][2]
    products = [s * cc for s, cc, _ in table if 0.0 < cc and s <= 0.108]
    figures = []
    for relative in (2.5, 3.0, 3.5, 3.9):
        epsilon = relative * EPSILON_0
        for product in (min(products), max(products)):
            thickness = product / epsilon
            low, high = 1e-3, 10.0
            for _ in range(200):
                height = (low + high) / 2
                value = 2 * epsilon * (1.15 * minimum_width / height + 2.80 * (thickness / height) ** 0.222)
                if value > ground:
                    low = height
                else:
                    high = height
            figures.append(2 * epsilon * (1.15 * width / height + 2.80 * (thickness / height) ** 0.222))
    return min(figures), max(figures)


def decode(block, name):
    """Pieces (layer, width) -> length, and vias by cut layer."""
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit("no routed net %s" % name)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    codes = odb.dbWireDecoder
    pieces = collections.defaultdict(float)
    vias = collections.Counter()
    layer = None
    width = None
    last = None
    while True:
        code = decoder.next()
        if code == codes.END_DECODE:
            break
        if code in (codes.PATH, codes.JUNCTION, codes.SHORT, codes.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth() / dbu
            last = None
        elif code == codes.RULE:
            width = decoder.getRule().getWidth() / dbu
        elif code in (codes.POINT, codes.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                length = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
                pieces[(layer.getName(), round(width, 3))] += length
            last = point
        elif code in (codes.TECH_VIA, codes.VIA):
            via = decoder.getTechVia() if code == codes.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            vias[(bottom.getName(), top.getName())] += 1
            layer = top if bottom.getName() == layer.getName() else bottom
            width = layer.getWidth() / dbu
        elif code == codes.RECT:
            pass
    return pieces, vias


def spef_nets(path, names):
    """Sum of resistors (ohm) and total capacitance (fF) of the named nets."""
    figures = {}
    with open(path) as spef:
        for line, net, part in spef_walk.walk(spef):
            if net not in names:
                continue
            if line.startswith("*D_NET"):
                figures[net] = [0.0, float(line.split()[2])]
            elif part == "res":
                fields = line.split()
                if len(fields) == 4:
                    figures[net][0] += float(fields[3])
    unit = 1000.0  # the SPEFs give pF
    return {name: (r, c * unit) for name, (r, c) in figures.items()}


def main():
    tech = Tech()
    for lef in os.environ["WIRE_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(os.environ["WIRE_DEF"])
    block = design.getBlock()
    resistance, between = rules_tables(os.environ["WIRE_RULES"])
    cuts = {layer: float(ohms) for layer, ohms in env_pairs("WIRE_CUTS")}
    extractions = env_pairs("WIRE_SPEFS")
    names = os.environ["WIRE_NETS"].split()
    figures = {name: spef_nets(path, set(names)) for name, path in extractions}
    for name, nets in figures.items():
        missing = set(names) - set(nets)
        if missing:
            sys.exit("%s extraction has no net %s" % (name, " ".join(sorted(missing))))

    def metal(name):
        return int(name[1:])

    def cut_between(bottom, top):
        # The kit names the cut between Mn and Mn+1 Vn.
        if metal(top) != metal(bottom) + 1:
            sys.exit("a via from %s to %s" % (bottom, top))
        return "V%d" % metal(bottom)

    rows = []
    notes = []
    ratios = []
    per_um_c = collections.defaultdict(dict)
    for net in names:
        pieces, vias = decode(block, net)
        (main_layer, main_width), main_length = max(pieces.items(), key=lambda item: item[1])
        per_um_minimum, minimum_width = resistance[metal(main_layer)]
        sheet = per_um_minimum * minimum_width
        others = 0.0
        for (layer, width), length in pieces.items():
            if (layer, width) == (main_layer, main_width):
                continue
            r, w = resistance[metal(layer)]
            others += r * w / width * length
        via_ohms = sum(cuts[cut_between(b, t)] * n for (b, t), n in vias.items())
        hand_r = sheet / main_width
        total_length = sum(pieces.values())
        table = between[metal(main_layer)]
        # Drawn spacing: the rule's for the trunk's wide nets, double the
        # minimum for its other nets.
        spacing = 0.072 if main_width > minimum_width else 2 * minimum_width
        isolated, _ = rules_capacitance(table, None)
        ground, coupling = rules_capacitance(table, spacing)
        if main_width > minimum_width:
            low, high = wide_ground(table, minimum_width, main_width)
            hand_c = "%.3f to %.3f" % (low, high + coupling)
            ratios.append("hand, no neighbour: %.2f to %.2f" % (low / isolated, high / isolated))
        else:
            hand_c = "%.3f to %.3f" % (isolated, ground + coupling)
        notes.append("%s: %.2f um on %s at %.3f um of %.2f um in all; %.2f ohm of other pieces and %.1f ohm in %d vias"
                     % (net, main_length, main_layer, main_width, total_length, others, via_ohms, sum(vias.values())))
        for extraction, _ in extractions:
            r, c = figures[extraction][net]
            per_um = (r - others - via_ohms) / main_length
            per_um_c[extraction][main_width > minimum_width] = c / total_length
            rows.append((net, "%s %.3f" % (main_layer, main_width), extraction, "%.0f" % r, "%.2f" % per_um,
                         "%.2f" % hand_r, "%.1f" % c, "%.3f" % (c / total_length), hand_c))
    header = ("Net", "Layer, width (um)", "Extraction", "R (ohm)", "R/um", "Hand R/um", "C (fF)", "C/um (fF)",
              "Hand C/um (fF)")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    print(rule)
    print()
    for note in notes:
        print("- " + note)
    for extraction, _ in extractions:
        by_width = per_um_c[extraction]
        if True in by_width and False in by_width:
            ratios.append("%s: %.2f" % (extraction, by_width[True] / by_width[False]))
    print("- capacitance per um, wide net over minimum-width net: " + "; ".join(ratios))


main()
