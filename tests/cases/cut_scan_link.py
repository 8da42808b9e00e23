"""Bad netlist for the scan checks: one flop of a chain is bypassed."""

from chain_edit import arguments, chain, net_text, rewire

arguments = arguments(__doc__)
netlist, flops = chain(arguments)

# The flop at the position takes the scan input of the one before it.
target = flops[arguments.position]
bypassed = flops[arguments.position - 1]
new_net = net_text(netlist.cells[bypassed][1]["SI"])
text = rewire(open(arguments.netlist).read(), target, "SI", new_net)
open(arguments.output, "w").write(text)
print(f"chain {arguments.chain}: {target} now takes {new_net.strip()}, bypassing {bypassed}")
