"""Bad netlist for the equivalence checks: one XOR in front of a CRC register becomes an XNOR."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

SWAP = {"XOR2": "XNOR2", "XNOR2": "XOR2"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", default="isv")
parser.add_argument("--register", default="u_digest.u_crc.crc[5]")
arguments = parser.parse_args()

netlist = scan_chains.read_netlist(arguments.netlist, arguments.top)
flops = [name for name in netlist.cells if name.startswith("\\" + arguments.register + "$")]
if len(flops) != 1:
    sys.exit(f"{arguments.register}: {len(flops)} flops in {arguments.netlist}")
drivers = {netlist.net(pins["Y"]): name for name, (_, pins) in netlist.cells.items() if "Y" in pins}

# Walk back through buffers and inverters to the first XOR or XNOR.
net = netlist.net(netlist.cells[flops[0]][1]["D"])
while True:
    if net not in drivers:
        sys.exit(f"{arguments.register}: net {net} comes from no gate output Y")
    name = drivers[net]
    master, pins = netlist.cells[name]
    if master.startswith(("XOR2", "XNOR2")):
        break
    if not scan_chains.BUFFER.match(master) and not scan_chains.INVERTER.match(master):
        sys.exit(f"{arguments.register}: {master} {name} stands before any XOR")
    net = netlist.net(pins["A"])

kind = master.split("x")[0]
new_master = SWAP[kind] + master[len(kind):]
text = open(arguments.netlist).read()
text, count = re.subn(r"^(\s*)" + re.escape(master) + r"(\s+)" + re.escape(name) + r"(\s)",
                      lambda match: match.group(1) + new_master + match.group(2) + name + match.group(3),
                      text, flags=re.M)
if count != 1:
    sys.exit(f"{name}: {count} statements in {arguments.netlist}")
open(arguments.output, "w").write(text)
print(f"{arguments.register}: {name} is now {new_master}, was {master}")
