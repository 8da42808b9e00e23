"""Share of the clock trunk's wire on the trunk layers, from a routed DEF."""
import re
import sys

LIMIT = 0.95
TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = {"M6", "M7"}


def trunk_wire(path):
    """Wire length in DEF units by layer over the nets with the trunk rule."""
    lengths = {}
    nets = 0
    in_nets = False
    statement = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if f"NONDEFAULTRULE {TRUNK_RULE}" not in text:
                continue
            nets += 1
            for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*?)(?=\s+NEW\s|\s*;|\s+\+\s)", text):
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body)
                if "RECT" in body.split("(")[0]:
                    continue
                x = y = None
                for px, py in points:
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    if x is not None:
                        lengths[layer] = lengths.get(layer, 0) + abs(nx - x) + abs(ny - y)
                    x, y = nx, ny
    return nets, lengths


def main():
    nets, lengths = trunk_wire(sys.argv[1])
    total = sum(lengths.values())
    if nets == 0 or total == 0:
        print(f"FAIL: no routed net carries the rule {TRUNK_RULE}")
        return 1
    on_trunk_layers = sum(length for layer, length in lengths.items() if layer in TRUNK_LAYERS)
    share = on_trunk_layers / total
    layers = ", ".join(f"{layer} {length / 1000:.1f} um" for layer, length in sorted(lengths.items()))
    print(f"clock trunk: {nets} nets, {total / 1000:.1f} um of wire, {100 * share:.1f}% on M6 and M7 ({layers})")
    if share < LIMIT:
        print(f"FAIL: {100 * share:.1f}% of the trunk wire lies on M6 and M7, under {100 * LIMIT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
