"""Bad netlist for the chain tracing: a spare flop stitched into a chain."""

import sys

from chain_edit import arguments, chain, net_text, rewire

arguments = arguments(__doc__, [("--spare", "spare.c10_sdfh_0")])
netlist, flops = chain(arguments)
spare = "\\" + arguments.spare
if spare not in netlist.cells:
    sys.exit(f"spare {arguments.spare} not found")

# The spare takes the chain's link into the flop at the position, and the
# flop takes the spare's output on a new net.
target = flops[arguments.position]
link = net_text(netlist.cells[target][1]["SI"])
text = open(arguments.netlist).read()
text = rewire(text, spare, "SI", link)
text = rewire(text, spare, "QN", "spare_chain_link", add=True)
text = rewire(text, target, "SI", "spare_chain_link")
open(arguments.output, "w").write(text)
print(f"chain {arguments.chain}: {arguments.spare} stitched in front of {target}")
