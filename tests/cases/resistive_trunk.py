"""Bad input for the clock checks: a SPEF whose trunk nets have four times
their extracted resistance, as an extraction would give them that prices the
trunk's wires too high. The check must fail on the extraction that reads it,
and name that extraction.

Usage: resistive_trunk.py IN.spef OUT.spef
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spef_walk  # noqa: E402

FACTOR = 4.0
TRUNK = re.compile(r"clk_trunk_")

def main(source, target):
    scaled = 0
    with open(source) as spef, open(target, "w") as out:
        for line, net, part in spef_walk.walk(spef):
            if net is not None and TRUNK.match(net) and part == "res":
                fields = line.split()
                if len(fields) == 4:
                    fields[3] = "%g" % (float(fields[3]) * FACTOR)
                    line = " ".join(fields) + "\n"
                    scaled += 1
            out.write(line)
    if scaled == 0:
        sys.exit("no resistance of a trunk net found in %s" % source)
    print("resistive_trunk: %d resistances of trunk nets scaled by %g" % (scaled, FACTOR))

if __name__ == "__main__":
    main(*sys.argv[1:3])
