"""Readers of LEF, DEF, Liberty and Verilog ports, in microns, for the hand-off views."""

import re


class ViewError(Exception):
    """A file or a line that a reader does not understand, which no check may pass over."""


# Buses

def bit_name(name):
    """('in_data', 3) for in_data[3], (name, None) for a single pin."""
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def group_bits(directions):
    """{port: (direction, bits)} from {pin: direction}, bits empty for a single pin."""
    ports = {}
    for name, direction in directions.items():
        base, bit = bit_name(name)
        entry = ports.setdefault(base, [set(), set()])
        entry[0].add(direction)
        if bit is not None:
            entry[1].add(bit)
    grouped = {}
    for base, (found, bits) in ports.items():
        if len(found) != 1:
            raise ViewError(f"the bits of {base} differ in direction")
        grouped[base] = (found.pop(), frozenset(bits))
    return grouped


# LEF

def read_lef(path):
    """The one macro of a LEF file: size, origin, pins and obstructions (microns)."""
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    pin = None
    shapes = None
    layer = None
    state = "top"
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        key = words[0]
        if state == "top":
            if key == "MACRO":
                if macro["name"]:
                    raise ViewError(f"{where}: a second macro")
                macro["name"] = words[1]
                state = "macro"
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                continue
            else:
                raise ViewError(f"{where}: not understood: {line.strip()}")
        elif state == "macro":
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                continue
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
                state = "pin"
            elif key == "OBS":
                shapes = macro["obstructions"]
                layer = None
                state = "obs"
            elif key == "END" and words[1:2] == [macro["name"]]:
                state = "top"
            else:
                raise ViewError(f"{where}: not understood: {line.strip()}")
        elif state == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "SHAPE":
                continue
            elif key == "PORT":
                layer = None
                state = "port"
            elif key == "END":
                state = "macro"
            else:
                raise ViewError(f"{where}: not understood: {line.strip()}")
        elif state in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer and len(words) >= 6:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                rect = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if state == "port":
                    pin["shapes"].add(rect)
                else:
                    shapes.append(rect)
            elif key == "END":
                state = "pin" if state == "port" else "macro"
            else:
                raise ViewError(f"{where}: not understood: {line.strip()}")
    if state != "top" or not macro["name"]:
        raise ViewError(f"{path}: no complete macro")
    return macro


# DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def _statements(lines):
    """Statements of a DEF section, each as its words, from the line after its header."""
    text = []
    for line in lines:
        if line.startswith("END "):
            break
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).replace("(", " ( ").replace(")", " ) ").split()
            text = []


def read_def(path):
    """Die, pins with their placed shapes, and special wires, in microns."""
    found = {"units": None, "die": None, "pins": {}, "special_wires": []}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                found["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = re.findall(r"-?\d+", line)
                if len(numbers) != 4:
                    raise ViewError(f"{path}: DIEAREA is not a rectangle")
                found["die"] = [int(number) for number in numbers]
            elif line.startswith("PINS "):
                for words in _statements(stream):
                    _read_pin(words, found, path)
            elif line.startswith("SPECIALNETS "):
                for words in _statements(stream):
                    _read_special(words, found)
                break
    if not found["units"] or not found["die"]:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    scale = found["units"]
    found["die"] = [value / scale for value in found["die"]]
    for pin in found["pins"].values():
        pin["shapes"] = {(layer,) + tuple(value / scale for value in box) for layer, *box in pin["shapes"]}
    found["special_wires"] = [(net, layer) + tuple(value / scale for value in box)
                              for net, layer, *box in found["special_wires"]]
    return found


def _point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ViewError(f"not a point: {' '.join(words[at:at + 4])}")
    return words[at + 1], words[at + 2]


def _read_pin(words, found, path):
    if words[0] != "-":
        raise ViewError(f"{path}: not a pin: {' '.join(words[:6])}")
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = [[[], None]]
    at = 2
    while at < len(words):
        word = words[at]
        if word == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif word == "DIRECTION":
            pin["direction"] = words[at + 1]
        elif word == "USE":
            pin["use"] = words[at + 1]
        elif word == "LAYER":
            layer = words[at + 1]
            while words[at] != "(":
                at += 1
            corner = _point(words, at)
            other = _point(words, at + 4)
            ports[-1][0].append((layer, int(corner[0]), int(corner[1]), int(other[0]), int(other[1])))
            at += 7
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = _point(words, at + 1)
            ports[-1][1] = (int(x), int(y), words[at + 5])
            at += 5
        elif word in ("POLYGON", "VIA"):
            raise ViewError(f"{path}: pin {name} has a {word}, which is not handled")
        at += 1
    for shapes, place in ports:
        if shapes and not place:
            raise ViewError(f"{path}: pin {name} is not placed")
        for layer, x0, y0, x1, y1 in shapes:
            x, y, orientation = place
            turn = ORIENTATIONS[orientation]
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = sorted(x + point[0] for point in corners)
            ys = sorted(y + point[1] for point in corners)
            pin["shapes"].add((layer, xs[0], ys[0], xs[1], ys[1]))
    found["pins"][name] = pin


def _read_special(words, found):
    """Straight wires of a special net, without its vias."""
    net = words[1]
    at = 2
    while at < len(words):
        if words[at] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") or at + 2 >= len(words) \
                or not words[at + 2].isdigit():
            at += 1
            continue
        layer, width = words[at + 1], int(words[at + 2])
        at += 3
        points = []
        while at < len(words) and words[at] not in ("NEW", ";") and not (words[at] == "+" and points):
            if words[at] == "(":
                end = words.index(")", at)
                x, y = words[at + 1:at + 3]
                points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
                at = end
            at += 1
        # Special wires end at their points, with no extension.
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if width and y0 == y1:
                found["special_wires"].append((net, layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            elif width and x0 == x1:
                found["special_wires"].append((net, layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            else:
                raise ViewError(f"a special wire of {net} on {layer} is not straight")


# Liberty

def read_liberty(path):
    """Library and cell names, area, leakage and the pins' directions and buses."""
    text = open(path).read()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not library or len(cells) != 1:
        raise ViewError(f"{path}: not one library with one cell")
    cell_text = text[re.search(r"^\s*cell\s*\(", text, re.M).start():]
    area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;", cell_text, re.M)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;", cell_text, re.M)
    types = {}
    for found in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        fields = dict(re.findall(r"(\w+)\s*:\s*([\w.]+)\s*;", found.group(2)))
        try:
            types[found.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]), int(fields["bit_width"]))
        except KeyError as missing:
            raise ViewError(f"{path}: bus type {found.group(1)} has no {missing}")
    pins = {}
    buses = {}
    stack = []
    for line in cell_text.splitlines():
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$', line)
        if opened:
            group = {"kind": opened.group(1), "name": opened.group(2), "attributes": {}}
            if group["kind"] == "bus":
                buses[group["name"]] = group["attributes"]
            elif group["kind"] == "pin":
                bus = [outer["name"] for outer in stack if outer["kind"] == "bus"]
                group["attributes"]["bus"] = bus[-1] if bus else None
                pins[group["name"]] = group["attributes"]
            stack.append(group)
            continue
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;', line)
        if attribute and stack:
            stack[-1]["attributes"].setdefault(attribute.group(1), attribute.group(2))
        for _ in range(line.count("}") - line.count("{")):
            if stack:
                stack.pop()
    return {"library": library.group(1), "cell": cells[0], "types": types, "buses": buses, "pins": pins,
            "area": float(area.group(1)) if area else None,
            "leakage": float(leakage.group(1)) if leakage else None}


# Verilog

def _port_list(text, module, path):
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not found:
        raise ViewError(f"{path}: no module {module}")
    at = found.end()
    while text[at].isspace():
        at += 1
    if text.startswith("import", at):
        at = text.index(";", at) + 1
    while text[at].isspace():
        at += 1
    if text[at] == "#":
        at = _closing(text, text.index("(", at), path) + 1
    start = text.index("(", at)
    end = _closing(text, start, path)
    return text[start + 1:end], end


def _closing(text, start, path):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "(":
            depth += 1
        elif text[at] == ")":
            depth -= 1
            if depth == 0:
                return at
    raise ViewError(f"{path}: unbalanced parentheses")


def _without_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def _bits(msb, lsb):
    if msb is None:
        return frozenset()
    low, high = sorted((int(msb), int(lsb)))
    return frozenset(range(low, high + 1))


DECLARATION = re.compile(r"(input|output|inout)\s+(?:(?:logic|wire|reg|signed)\s+)*"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\?\S+)$")


def read_rtl_ports(path, module):
    """{port: (direction, bits)} of a module with an ANSI port list."""
    text = _without_comments(open(path).read())
    ports_text, end = _port_list(text, module, path)
    ports = {}
    for item in ports_text.split(","):
        item = " ".join(item.split())
        found = DECLARATION.fullmatch(item)
        if not found:
            raise ViewError(f"{path}: port declaration not understood: {item}")
        direction, msb, lsb, name = found.groups()
        ports[name] = (direction, _bits(msb, lsb))
    return ports


def read_netlist_ports(path, module):
    """{port: (direction, bits)} of a netlist module with declarations after its header."""
    with open(path) as stream:
        head = []
        for line in stream:
            head.append(line)
            if re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line) \
                    and not re.match(r"\s*module\b", line):
                break
    text = _without_comments("".join(head))
    names_text, end = _port_list(text, module, path)
    names = [name.strip() for name in names_text.split(",") if name.strip()]
    ports = {}
    for statement in text[end + 1:].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = re.fullmatch(r"(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)", statement)
        if not found:
            if re.match(r"(wire|assign|endmodule)\b", statement) or "(" in statement:
                break
            raise ViewError(f"{path}: declaration not understood: {statement}")
        direction, msb, lsb, declared = found.groups()
        for name in declared.split(","):
            ports[name.strip()] = (direction, _bits(msb, lsb))
    missing = [name for name in names if name not in ports]
    if missing:
        raise ViewError(f"{path}: ports without a declaration: {' '.join(missing[:5])}")
    return ports
