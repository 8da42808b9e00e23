"""Bad netlist for the scan checks: one flop of a chain is bypassed."""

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
parser.add_argument("--models", nargs="+", required=True)
arguments = parser.parse_args()

models = [path for pattern in arguments.models for path in sorted(glob.glob(pattern))]
netlist = scan_chains.read_netlist(arguments.netlist, arguments.top)
drivers = scan_chains.find_drivers(netlist, scan_chains.read_directions(models))
flops, _ = scan_chains.trace_chain(netlist, drivers, arguments.chain)
if not 0 < arguments.position < len(flops):
    sys.exit(f"chain {arguments.chain} has {len(flops)} flops")

# The flop at the position takes the scan input of the one before it.
target = flops[arguments.position]
bypassed = flops[arguments.position - 1]
new_net = netlist.cells[bypassed][1]["SI"]
if new_net.startswith("\\"):
    new_net += " "
text = open(arguments.netlist).read()
start = text.index(f" {target} ")
end = text.index(";", start)
statement, count = re.subn(r"\.SI\([^)]*\)", lambda _: f".SI({new_net})", text[start:end])
if count != 1:
    sys.exit(f"{target} has no SI pin")
open(arguments.output, "w").write(text[:start] + statement + text[end:])
print(f"chain {arguments.chain}: {target} now takes {new_net.strip()}, bypassing {bypassed}")
