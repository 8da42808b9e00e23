"""Congestion by layer after global routing, from the router's log, as a table."""
import os
import re
import sys

TITLE = "Final congestion report"
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+(?:\.\d+)?)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
HEADER = ("Layer", "Resources", "Demand", "Usage (%)", "Max H", "Max V", "Overflow")


class Unreadable(Exception):
    pass


def parse_row(line, number):
    match = ROW.match(line)
    if not match:
        raise Unreadable(f"line {number} of the congestion table can't be read: {line.strip()!r}")
    layer, resources, demand, usage, max_h, max_v, overflow = match.groups()
    return [layer, int(resources), int(demand), float(usage), int(max_h), int(max_v), int(overflow)]


def read_tables(path):
    """Every congestion table of the log, each as its layer rows and its total row."""
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
    tables = []
    number = 0
    while number < len(lines):
        if TITLE not in lines[number]:
            number += 1
            continue
        header = lines[number + 1] if number + 1 < len(lines) else ""
        if not header.startswith("Layer") or not all(word in header for word in ("Resource", "Demand", "Usage")):
            raise Unreadable(f"line {number + 2} should head the congestion table: {header.strip()!r}")
        if number + 2 >= len(lines) or not lines[number + 2].startswith("---"):
            raise Unreadable(f"line {number + 3} should rule off the congestion table's header")
        rows = []
        number += 3
        while number < len(lines) and not lines[number].startswith("---"):
            rows.append(parse_row(lines[number], number + 1))
            number += 1
        if number + 1 >= len(lines):
            raise Unreadable("the log ends inside the congestion table")
        total = parse_row(lines[number + 1], number + 2)
        if total[0] != "Total" or not rows:
            raise Unreadable(f"the congestion table ending on line {number + 2} has no layers or no total")
        tables.append((rows, total))
        number += 2
    return tables


def check_total(rows, total):
    """The total row must be the sum of the layers, or the table was cut or misread."""
    for column, name in ((1, "resources"), (2, "demand"), (6, "overflow")):
        added = sum(row[column] for row in rows)
        if added != total[column]:
            raise Unreadable(f"the layers' {name} add up to {added}, not the total {total[column]}")


def cells(row):
    layer, resources, demand, usage, max_h, max_v, overflow = row
    return [layer, f"{resources:,}", f"{demand:,}", f"{usage:.2f}", str(max_h), str(max_v), str(overflow)]


def table(rows):
    body = [cells(row) for row in rows]
    widths = [max(len(text) for text in column) for column in zip(HEADER, *body)]
    rule = "  ".join("=" * width for width in widths)

    def line(texts):
        parts = [texts[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(texts[1:], widths[1:])]
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(HEADER), rule] + [line(texts) for texts in body] + [rule])


def main():
    if len(sys.argv) != 2:
        print("usage: congestion_table.py ROUTER_LOG")
        return 2
    path = sys.argv[1]
    try:
        tables = read_tables(path)
        if not tables:
            raise Unreadable(f"no congestion table in {path}")
        rows, total = tables[-1]
        check_total(rows, total)
    except OSError as error:
        print(f"FAIL: cannot read {path}: {error.strerror}")
        return 1
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1

    name = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
    which = "" if len(tables) == 1 else f" (the last of {len(tables)})"
    print(f"Congestion by layer after global routing, from {name}{which}.")
    print()
    print(table(rows + [total]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
