"""Timing model of isv for hand-off, from the layout tool's raw model."""
import re
import sys

# A table matches a measured time within this share of the derates' effect
MATCH_SHARE = 0.25
# Below this effect (ps) the derates make no difference worth scaling
SMALLEST_EFFECT = 0.5


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_arrivals(path):
    facts = {}
    times = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("area", "leakage"):
            facts[words[0]] = float(words[1])
        elif len(words) == 5 and words[0] in ("derated", "plain"):
            times[tuple(words[:4])] = float(words[4])
        else:
            fail(f"{path} line {number} is not understood: {line.strip()}")
    for key in ("area", "leakage"):
        if key not in facts:
            fail(f"{path} gives no {key}")
    return facts, times


def read_templates(lines):
    """Variable and first index value of each table template's axes."""
    templates = {}
    name = None
    for line in lines:
        found = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if found:
            name = found.group(1)
            templates[name] = {}
        elif name and line.strip() == "}":
            name = None
        elif name:
            variable = re.match(r"\s*variable_(\d) : (\w+);", line)
            index = re.match(r'\s*index_(\d)\("([^"]*)"\);', line)
            if variable:
                templates[name].setdefault(variable.group(1), {})["variable"] = variable.group(2)
            if index:
                templates[name].setdefault(index.group(1), {})["first"] = float(index.group(2).split(",")[0])
    return templates


def split_groups(lines):
    """The lines, with each timing group replaced by its place in a list by pin."""
    kept = []
    groups = {}
    pin = None
    number = 0
    while number < len(lines):
        line = lines[number]
        found = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*timing\(\) \{", line):
            block = []
            depth = 0
            while True:
                block.append(lines[number])
                depth += lines[number].count("{") - lines[number].count("}")
                number += 1
                if depth == 0:
                    break
            groups.setdefault(pin, []).append((len(kept), block))
            kept.append(None)
            continue
        kept.append(line)
        number += 1
    return kept, groups


class Table:
    """A cell_rise or cell_fall table inside a timing group."""

    def __init__(self, block, kind, template, first, last):
        self.block = block
        self.kind = kind
        self.edge = "rise" if kind == "cell_rise" else "fall"
        self.template = template
        self.first = first
        self.last = last
        body = "".join(block[first + 1:last])
        if "index_" in body:
            fail(f"a table with an index of its own is not handled: {block[first].strip()}")
        values = re.search(r"values\((.*)\);", body, re.S)
        if not values:
            fail(f"a table without values: {block[first].strip()}")
        self.rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
        self.indent = re.match(r"\s*", block[first + 1]).group(0)

    def scale(self, ratio):
        rows = ['"' + ",".join(number_text(value * ratio) for value in row) + '"' for row in self.rows]
        text = self.indent + "values(" + (",\\\n" + self.indent).join(rows) + ");\n"
        self.block[self.first + 1:self.last] = [text]


def number_text(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def delay_tables(block, pin, templates):
    """Timing type, related pin and delay tables of one timing group."""
    text = "".join(block)
    timing_type = re.search(r"timing_type : (\w+);", text)
    related = re.search(r'related_pin : "([^"]+)";', text)
    tables = []
    start = None
    for number, line in enumerate(block):
        found = re.match(r"\s*(cell_rise|cell_fall)\((\w+)\) \{", line)
        if found:
            start = (found.group(1), found.group(2), number)
        elif start and line.strip() == "}":
            tables.append(Table(block, start[0], start[1], start[2], number))
            start = None
    for table in tables:
        axis = templates.get(table.template, {}).get("1", {})
        if axis.get("variable") != "input_net_transition" or axis.get("first") != 0.0:
            fail(f"{pin}: table {table.template} does not start at zero input slew")
    return (timing_type.group(1) if timing_type else "combinational"), (related.group(1) if related else None), tables


# Derates of the clock-to-output and clock-tree arcs
# The layout tool writes these arcs without derates, while its setup and hold
# arcs have them. flow/timing_model.tcl times each output and clock tree both
# ways with no load and no clock slew, which is the first entry of each table.
# A table that starts at the plain time is scaled by the ratio of the derated
# time to the plain one, and one that starts at the derated time is kept, in
# case the tool mends this. Anything else stops the build.
def give_derates(pin, entries, templates, times, counts):
    """Scale the clock-to-output or clock-tree tables of one pin."""
    outputs = []
    trees = []
    for position, block in entries:
        timing_type, related, tables = delay_tables(block, pin, templates)
        if timing_type in ("rising_edge", "falling_edge"):
            outputs.append((related, tables))
        elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            trees.append((timing_type, tables))

    work = []
    if len({related for related, tables in outputs}) > 1:
        fail(f"{pin} has clock-to-output arcs from several clocks, which its arrivals can't tell apart")
    for kind in ("cell_rise", "cell_fall"):
        found = [table for related, tables in outputs for table in tables if table.kind == kind]
        if not found:
            continue
        if len(found) != 2 or found[0].rows[0][0] == found[1].rows[0][0]:
            fail(f"{pin} has no separate early and late {kind} groups")
        late, early = sorted(found, key=lambda table: -table.rows[0][0])
        if "sdf_cond" in "".join(late.block) or "sdf_cond" not in "".join(early.block):
            fail(f"{pin}: the early {kind} group is not the one with an sdf_cond")
        work.append((late, ("output", pin, f"arrival_max_{late.edge}")))
        work.append((early, ("output", pin, f"arrival_min_{early.edge}")))
    for timing_type, tables in trees:
        for table in tables:
            work.append((table, ("clock", pin, f"{timing_type}_{table.edge}")))

    # Later tables first, since a scaled table may take fewer lines
    work.sort(key=lambda item: -item[0].first)
    for table, key in work:
        if ("plain",) + key not in times or ("derated",) + key not in times:
            fail(f"no arrival was measured for {' '.join(key)}")
        plain = times[("plain",) + key]
        derated = times[("derated",) + key]
        start = table.rows[0][0]
        effect = abs(derated - plain)
        if effect < SMALLEST_EFFECT or abs(start - derated) <= MATCH_SHARE * effect:
            counts["kept"] += 1
        elif abs(start - plain) <= MATCH_SHARE * effect:
            table.scale(derated / plain)
            counts["scaled"] += 1
        else:
            fail(f"{pin} {key[2]} starts at {start:.2f} ps, neither the plain {plain:.2f} "
                 f"nor the derated {derated:.2f} ps")


def main():
    if len(sys.argv) != 5:
        fail("usage: liberty_view.py RAW_LIB ARRIVALS CORNER OUTPUT")
    raw_path, arrivals_path, corner, output = sys.argv[1:]
    facts, times = read_arrivals(arrivals_path)
    lines = open(raw_path).read().splitlines(keepends=True)
    templates = read_templates(lines)
    kept, groups = split_groups(lines)

    counts = {"scaled": 0, "kept": 0}
    for pin, entries in groups.items():
        give_derates(pin, entries, templates, times, counts)
        for position, block in entries:
            kept[position] = "".join(block)
    text = "".join(kept)

    # Our header in place of the tool's comments
    if not text.startswith("/*"):
        fail(f"{raw_path} does not start with a comment")
    text = text[text.index("*/") + 2:].lstrip("\n")
    text = re.sub(r"\n[ \t]*/\*.*?\*/[ \t]*(?=\n)", "", text, flags=re.S)

    # Area of the die and leakage of the block
    unit = re.search(r"leakage_power_unit : 1(\w+);", text)
    scale = {"pW": 1e12, "nW": 1e9, "uW": 1e6, "mW": 1e3}.get(unit.group(1) if unit else "")
    if scale is None:
        fail("the model has no leakage_power_unit that we know")
    area = f"area : {facts['area']:.3f};\n    cell_leakage_power : {facts['leakage'] * scale:.0f};"
    text, replaced = re.subn(r"area : [0-9.]+;", area, text, count=1)
    if not replaced:
        fail("the model's cell has no area")

    header = (
        f"/* isv at {corner} in the functional mode, a timing model of the routed block.\n"
        f"   Generated by 'make views' (flow/timing_model.tcl, scripts/liberty_view.py); do not edit.\n"
        f"   Every arc carries the derates of sign-off at {corner}. Each clock-to-output arc has a\n"
        f"   late and an early group, the early one with an sdf_cond. The area is the die's and\n"
        f"   the leakage the whole block's. */\n")
    open(output, "w").write(header + text)
    print(f"liberty_view: {output}: {counts['scaled']} tables given the derates, {counts['kept']} kept as they were")


if __name__ == "__main__":
    main()
