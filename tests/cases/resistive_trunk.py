"""Bad input for the clock checks: a SPEF whose trunk nets have four times
their extracted resistance, as an extraction would give them that prices the
trunk's wires too high. The check must fail on the extraction that reads it,
and name that extraction.

Usage: resistive_trunk.py IN.spef OUT.spef
"""
import re
import sys

FACTOR = 4.0
TRUNK = re.compile(r"clk_trunk_")

def main(source, target):
    names = {}
    in_trunk = False
    section = None
    scaled = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*") and line[1:2].isdigit() and section is None:
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif line.startswith("*D_NET"):
                net = line.split()[1]
                in_trunk = bool(TRUNK.match(names.get(net, net)))
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                in_trunk = False
                section = "done"
            elif in_trunk and section == "res":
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
