"""Bad netlist for the chain tracing: a spare flop stitched into a chain."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", default="isv")
parser.add_argument("--chain", type=int, default=7)
parser.add_argument("--position", type=int, default=500)
parser.add_argument("--spare", default="spare.c10_sdfh_0")
parser.add_argument("--models", nargs="+", required=True)
arguments = parser.parse_args()

models = [path for pattern in arguments.models for path in sorted(glob.glob(pattern))]
netlist = scan_chains.read_netlist(arguments.netlist, arguments.top)
drivers = scan_chains.find_drivers(netlist, scan_chains.read_directions(models))
flops, _ = scan_chains.trace_chain(netlist, drivers, arguments.chain)
if not 0 < arguments.position < len(flops):
    sys.exit(f"chain {arguments.chain} has {len(flops)} flops")
spare = "\\" + arguments.spare
if spare not in netlist.cells:
    sys.exit(f"spare {arguments.spare} not found")


def rewire(text, cell, pin, net):
    """The connection of one pin of one cell, set to a net; an open pin is added."""
    start = text.index(f" {cell} ")
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\([^)]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count == 0:
        statement, count = re.subn(r"\(", f"(.{pin}({net}),\n    ", statement, count=1)
    if count != 1:
        sys.exit(f"{cell} has no {pin} pin")
    return text[:start] + statement + text[end:]


# The spare takes the chain's link into the flop at the position, and the
# flop takes the spare's output on a new net.
target = flops[arguments.position]
link = netlist.cells[target][1]["SI"]
if link.startswith("\\"):
    link += " "
text = open(arguments.netlist).read()
text = rewire(text, spare, "SI", link)
text = rewire(text, spare, "QN", "spare_chain_link")
text = rewire(text, target, "SI", "spare_chain_link")
open(arguments.output, "w").write(text)
print(f"chain {arguments.chain}: {arguments.spare} stitched in front of {target}")
