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
parser.add_argument("--registers", default="u_digest.u_crc.crc[",
                    help="name prefix of the registers to try, in order of their names")
arguments = parser.parse_args()

netlist = scan_chains.read_netlist(arguments.netlist, arguments.top)
drivers = {netlist.net(pins["Y"]): name for name, (_, pins) in netlist.cells.items() if "Y" in pins}


def first_xor(flop):
    """The first XOR or XNOR behind a register's D, through buffers and inverters, or None."""
    net = netlist.net(netlist.cells[flop][1]["D"])
    while net in drivers:
        name = drivers[net]
        master, pins = netlist.cells[name]
        if master.startswith(("XOR2", "XNOR2")):
            return name, master
        if not scan_chains.BUFFER.match(master) and not scan_chains.INVERTER.match(master):
            return None
        net = netlist.net(pins["A"])
    return None


# The first register of the prefix whose input comes from an XOR
flops = sorted(name for name in netlist.cells if name.startswith("\\" + arguments.registers))
found = None
for flop in flops:
    found = first_xor(flop)
    if found:
        break
if not found:
    sys.exit(f"{arguments.registers}: none of {len(flops)} registers in {arguments.netlist} has an XOR before it")
name, master = found
register = flop.lstrip("\\").split("$")[0]

kind = master.split("x")[0]
new_master = SWAP[kind] + master[len(kind):]
text = open(arguments.netlist).read()
text, count = re.subn(r"^(\s*)" + re.escape(master) + r"(\s+)" + re.escape(name) + r"(\s)",
                      lambda match: match.group(1) + new_master + match.group(2) + name + match.group(3),
                      text, flags=re.M)
if count != 1:
    sys.exit(f"{name}: {count} statements in {arguments.netlist}")
open(arguments.output, "w").write(text)
print(f"{register}: {name} is now {new_master}, was {master}")
