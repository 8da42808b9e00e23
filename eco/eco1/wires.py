#!/usr/bin/env python3
"""Wiring of the ECO's nets in DEF.

prepare: cut from each changed net the wires that led only to the pins it
lost, and list the nets that gained pins, which the router must reach.
splice: take the routed nets' wiring from the router's DEF into the
prepared DEF, and fail if the router changed a wire that was kept.
changes: the change list against the release's DEF, by layer, and the
sign-off DRC windows that hold a changed shape.
"""

import argparse
import math
import re
import sys

VIA = re.compile(r'VIA(\d)(\d)')


def fail(message):
    print(f'FAIL: {message}')
    sys.exit(1)


# DEF nets

def nets_section(text):
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        fail('no NETS section')
    return start, end


def split_entries(body):
    """Entries of the NETS section by net name, in order."""
    entries = {}
    order = []
    for match in re.finditer(r'\n    - (\S+) (.*?;)(?=\n|$)', body, re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return entries, order


def split_routing(entry):
    """Header of an entry and its routed elements."""
    at = entry.find('+ ROUTED')
    if at < 0:
        return entry.rstrip(';').rstrip() , []
    header = entry[:at].rstrip()
    routing = entry[at + len('+ ROUTED'):].rstrip()
    if not routing.endswith(';'):
        fail(f'entry does not end with a semicolon: {entry[:80]}')
    routing = routing[:-1]
    elements = [' '.join(part.split()) for part in re.split(r'\n\s*NEW ', routing)]
    return header, [element for element in elements if element]


def join_entry(header, elements):
    if not elements:
        return header + ' ;'
    lines = [header, '      + ROUTED ' + elements[0] + ' ']
    lines += ['      NEW ' + element + ' ' for element in elements[1:]]
    lines[-1] = lines[-1].rstrip() + ' ;'
    return '\n'.join(lines)


# Elements

class Element:
    def __init__(self, text):
        self.text = text
        tokens = text.replace('(', ' ( ').replace(')', ' ) ').split()
        self.layer = int(tokens[0][1:])
        rest = [token for token in tokens[1:] if token != 'TAPER']
        points = []
        self.via = None
        self.rect = None
        index = 0
        while index < len(rest):
            token = rest[index]
            if token == '(':
                close = rest.index(')', index)
                points.append(rest[index + 1:close])
                index = close + 1
            elif token == 'RECT':
                close = rest.index(')', index)
                self.rect = [int(value) for value in rest[index + 2:close]]
                index = close + 1
            else:
                self.via = token
                index += 1
        first = [int(points[0][0]), int(points[0][1])]
        self.points = [tuple(first)]
        if len(points) > 1:
            second = [first[0] if points[1][0] == '*' else int(points[1][0]),
                      first[1] if points[1][1] == '*' else int(points[1][1])]
            self.points.append(tuple(second))
        if any(len(point) > 2 for point in points):
            fail(f'element with an extension, not handled: {text}')
        self.kind = 'rect' if self.rect else ('segment' if len(self.points) == 2 else 'via')
        if self.kind == 'segment' and self.via:
            fail(f'segment ending in a via, not handled: {text}')
        if self.via:
            match = VIA.match(self.via)
            if not match:
                fail(f'via {self.via} names no layers: {text}')
            self.layers = (int(match.group(1)), int(match.group(2)))

    def ports(self):
        """(layer, x, y) where the element meets others."""
        if self.kind == 'via':
            x, y = self.points[0]
            return [(self.layers[0], x, y), (self.layers[1], x, y)]
        return [(self.layer, x, y) for x, y in self.points]

    def covers(self, port):
        layer, x, y = port
        if self.kind == 'via':
            return layer in self.layers and (x, y) == self.points[0]
        if layer != self.layer:
            return False
        if self.kind == 'rect':
            return (x, y) == self.points[0]
        (x1, y1), (x2, y2) = self.points
        return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def touches_pin(element, boxes):
    """Whether the element meets a pin, given as its layer and box."""
    for layer, x, y in element.ports():
        for pin_layer, x1, y1, x2, y2 in boxes:
            if layer == pin_layer and x1 <= x <= x2 and y1 <= y <= y2:
                return True
    return False


def prune(elements, kept_pins, lost_pins):
    """Elements left once the wires to lost pins are cut back to the rest."""
    alive = [True] * len(elements)
    route = [index for index, element in enumerate(elements) if element.kind != 'rect']

    def attachments(index):
        element = elements[index]
        found = []
        for other in route:
            if other == index or not alive[other]:
                continue
            for port in elements[other].ports():
                if element.covers(port):
                    found.append((other, port))
            for port in element.ports():
                if elements[other].covers(port):
                    found.append((other, port))
        return found

    todo = []
    for index in route:
        element = elements[index]
        if touches_pin(element, lost_pins) and not touches_pin(element, kept_pins):
            alive[index] = False
            todo.extend(other for other, _ in attachments(index))
    while todo:
        index = todo.pop()
        if not alive[index]:
            continue
        element = elements[index]
        if touches_pin(element, kept_pins):
            continue
        found = attachments(index)
        if element.kind == 'via':
            layers = {port[0] for _, port in found if element.covers(port)}
            if len(layers) < 2:
                alive[index] = False
                todo.extend(other for other, _ in found)
            continue
        positions = sorted({(port[1], port[2]) for _, port in found if element.covers(port)})
        if len(positions) < 2:
            alive[index] = False
            todo.extend(other for other, _ in found)
            continue
        (x1, y1), (x2, y2) = element.points
        low, high = positions[0], positions[-1]
        ends = sorted([(x1, y1), (x2, y2)])
        if (low, high) != (ends[0], ends[1]):
            element.points = [low, high]
            element.text = trimmed_text(element, low, high)
            todo.extend(other for other, _ in found)
    kept = []
    for index, element in enumerate(elements):
        if element.kind == 'rect':
            carried = any(alive[other] and elements[other].covers((element.layer, *element.points[0]))
                          for other in route)
            if carried or touches_pin(element, kept_pins):
                kept.append(element)
        elif alive[index]:
            kept.append(element)
    return kept


def trimmed_text(element, low, high):
    prefix = element.text.split('(')[0].strip()
    if low[0] == high[0]:
        return f'{prefix} ( {low[0]} {low[1]} ) ( * {high[1]} )'
    return f'{prefix} ( {low[0]} {low[1]} ) ( {high[0]} * )'


# Pins

def read_pins(path):
    kept, lost = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 8 or fields[0] not in ('keep', 'lost') or not re.fullmatch(r'M\d', fields[3]):
                fail(f'{path}:{number} can\'t be read: {line.strip()}')
            box = [int(fields[3][1:])] + [int(value) for value in fields[4:]]
            target = kept if fields[0] == 'keep' else lost
            target.setdefault(fields[1], []).append((fields[2], box))
    return kept, lost


def def_name(name):
    return name


# Commands

def prepare(args):
    text = open(args.input).read()
    start, end = nets_section(text)
    entries, order = split_entries(text[start:end])
    kept, lost = read_pins(args.pins)
    routed = []
    report = []
    for name in sorted(set(kept) | set(lost)):
        if name not in entries:
            fail(f'net {name} is not in {args.input}')
        header, texts = split_routing(entries[name])
        elements = [Element(element) for element in texts]
        kept_boxes = [box for _, box in kept.get(name, [])]
        lost_boxes = [box for _, box in lost.get(name, [])]
        left = prune(elements, kept_boxes, lost_boxes)
        reached = [pin for pin, box in kept.get(name, [])
                   if any(touches_pin(element, [box]) for element in left if element.kind != 'rect')]
        open_pins = [pin for pin, _ in kept.get(name, []) if pin not in reached]
        # A net that only lost pins is routed anew, since a tie net's wire
        # runs over the pins that it left and would shut them in.
        if not open_pins and lost_boxes:
            left = []
            open_pins = [pin for pin, _ in kept.get(name, [])]
        if open_pins and len(kept.get(name, [])) > 1:
            routed.append(name)
        report.append(f'{name}: {len(texts)} elements, {len(texts) - len(left)} cut, '
                      f'{len(open_pins)} of {len(kept.get(name, []))} pins to reach')
        entries[name] = '\n' + join_entry(header.lstrip('\n'), [element.text for element in left])
    body = ''.join(entries[name] for name in order)
    head = text[start:end]
    first = head.find('\n    - ')
    out = text[:start] + head[:first] + body + text[end:]
    open(args.output, 'w').write(out)
    open(args.routed, 'w').write(''.join(name + '\n' for name in routed))
    print('\n'.join(report))
    print(f'wires: {len(report)} nets changed, {len(routed)} to route')


def covered(text, elements):
    """A kept segment that the router split where a new wire joins it."""
    element = Element(text)
    if element.kind != 'segment':
        return False
    (x1, y1), (x2, y2) = element.points
    axis = 0 if y1 == y2 else 1
    line = (element.layer, y1 if axis == 0 else x1)
    spans = []
    for other_text in elements:
        other = Element(other_text)
        if other.kind != 'segment' or other.layer != element.layer or other.text.split('(')[0] != element.text.split('(')[0]:
            continue
        (a1, b1), (a2, b2) = other.points
        if (axis == 0 and b1 == b2 == y1) or (axis == 1 and a1 == a2 == x1):
            low, high = sorted([(a1, a2)[0] if axis == 0 else b1, a2 if axis == 0 else b2])
            spans.append((low, high))
    low, high = sorted([x1, x2] if axis == 0 else [y1, y2])
    reach = low
    for start, end in sorted(spans):
        if start <= reach:
            reach = max(reach, end)
    return reach >= high


def splice(args):
    prepared = open(args.prepared).read()
    routed_text = open(args.routed_def).read()
    names = [line.strip() for line in open(args.routed) if line.strip()]
    start, end = nets_section(prepared)
    entries, order = split_entries(prepared[start:end])
    routed_start, routed_end = nets_section(routed_text)
    routed_entries, _ = split_entries(routed_text[routed_start:routed_end])
    added = 0
    for name in names:
        if name not in routed_entries:
            fail(f'net {name} is not in the routed DEF')
        header, before = split_routing(entries[name])
        _, after = split_routing(routed_entries[name])
        missing = [element for element in before if element not in after and not covered(element, after)]
        patches = [element for element in missing if Element(element).kind == 'rect' and Element(element).layer <= args.top]
        missing = [element for element in missing if element not in patches]
        if missing:
            fail(f'the router changed {len(missing)} kept wires of {name}, such as {missing[0]}')
        new = [element for element in after if element not in before]
        high = [element for element in new if Element(element).layer > args.top
                or (Element(element).kind == 'via' and Element(element).layers[1] > args.top)]
        if high:
            fail(f'the router added {len(high)} wires above M{args.top} to {name}, such as {high[0]}')
        if not new:
            fail(f'the router added no wire to {name}')
        if patches:
            print(f'splice: {name}: {len(patches)} patches of kept wire redrawn, such as {patches[0]}')
        added += len(new)
        entries[name] = '\n' + join_entry(header.lstrip('\n'), after)
    body = ''.join(entries[name] for name in order)
    head = prepared[start:end]
    first = head.find('\n    - ')
    open(args.output, 'w').write(prepared[:start] + head[:first] + body + prepared[end:])
    with open(args.wiring, 'w') as wiring:
        for name in names:
            wiring.write(f'net {name}\n')
            for text in split_routing(entries[name])[1]:
                element = Element(text)
                if 'TAPER' in text:
                    fail(f'tapered wire on {name}, not handled: {text}')
                (x, y) = element.points[0]
                if element.kind == 'segment':
                    wiring.write(f'path M{element.layer} {x} {y} {element.points[1][0]} {element.points[1][1]}\n')
                elif element.kind == 'via':
                    wiring.write(f'via M{element.layer} {x} {y} {element.via}\n')
                else:
                    wiring.write(f'rect M{element.layer} {x} {y} {" ".join(str(value) for value in element.rect)}\n')
    print(f'splice: {len(names)} nets, {added} wire elements added')


def element_box(element, half):
    """A changed element's extent in DEF units, with half a wire's width."""
    xs = [x for x, _ in element.points]
    ys = [y for _, y in element.points]
    if element.kind == 'rect':
        x, y = element.points[0]
        return (x + element.rect[0], y + element.rect[1], x + element.rect[2], y + element.rect[3])
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


def changes(args):
    """The ECO's change list: nets, layers and the DRC windows it touches."""
    base = open(args.base).read()
    eco = open(args.eco).read()
    start, end = nets_section(base)
    before, _ = split_entries(base[start:end])
    start, end = nets_section(eco)
    after, _ = split_entries(eco[start:end])
    names = [line.strip() for line in open(args.routed) if line.strip()]
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', eco).group(1))
    die = [int(value) for value in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', eco).groups()]
    columns = math.ceil((die[2] - die[0]) / units / 10.0)
    rows = math.ceil((die[3] - die[1]) / units / 10.0)
    step_x = (die[2] - die[0]) / columns
    step_y = (die[3] - die[1]) / rows
    reach = args.reach * units
    layers = {}
    windows = set()
    for name in names:
        old = [' '.join(text.split()) for text in split_routing(before.get(name, ''))[1]] if name in before else []
        new = [' '.join(text.split()) for text in split_routing(after[name])[1]]
        for sign, texts in (('removed', [text for text in old if text not in new]),
                            ('added', [text for text in new if text not in old])):
            for text in texts:
                element = Element(text)
                layer = element.via if element.kind == 'via' else f'M{element.layer}'
                layers.setdefault(layer, {'removed': 0, 'added': 0})[sign] += 1
                x1, y1, x2, y2 = element_box(element, 0)
                for column in range(int((x1 - reach - die[0]) // step_x), int((x2 + reach - die[0]) // step_x) + 1):
                    for row in range(int((y1 - reach - die[1]) // step_y), int((y2 + reach - die[1]) // step_y) + 1):
                        if 0 <= column < columns and 0 <= row < rows:
                            windows.add((column, row))
    print(f'changes: {len(names)} nets routed again')
    for layer in sorted(layers, key=lambda name: (name.startswith('VIA'), name)):
        print(f'changes: {layer:6s} {layers[layer]["removed"]:5d} removed {layers[layer]["added"]:5d} added')
    with open(args.windows, 'w') as handle:
        for column, row in sorted(windows):
            handle.write(f'{column} {row}\n')
    print(f'changes: {len(windows)} DRC windows of {columns} x {rows} touched')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    one = commands.add_parser('prepare')
    one.add_argument('input')
    one.add_argument('pins')
    one.add_argument('output')
    one.add_argument('routed')
    two = commands.add_parser('splice')
    two.add_argument('prepared')
    two.add_argument('routed_def')
    two.add_argument('routed')
    two.add_argument('output')
    two.add_argument('wiring')
    two.add_argument('--top', type=int, default=5, help='highest metal that new wire may use')
    three = commands.add_parser('changes')
    three.add_argument('base')
    three.add_argument('eco')
    three.add_argument('routed')
    three.add_argument('windows')
    three.add_argument('--reach', type=float, default=0.5, help='um around a changed shape that a window must hold')
    args = parser.parse_args()
    {'prepare': prepare, 'splice': splice, 'changes': changes}[args.command](args)


if __name__ == '__main__':
    main()
