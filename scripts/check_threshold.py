"""Share of SLVT cells in a netlist without taps and fillers."""
import collections
import re
import sys

LIMIT = 0.35


def main():
    counts = collections.Counter()
    with open(sys.argv[1]) as lines:
        for line in lines:
            match = re.match(r"\s*\w+_ASAP7_75t_(R|L|SL)\s", line)
            if match:
                counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL: the netlist holds no standard cells")
        return 1
    share = counts["SL"] / total
    print(f"thresholds: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({100 * share:.1f}%)")
    if share > LIMIT:
        print(f"FAIL: SLVT cells are {100 * share:.1f}% of the cells, over {100 * LIMIT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
