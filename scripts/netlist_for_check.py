"""Copy a netlist for an equivalence check.

One output port of the top becomes a plain wire, and cells that a flattened
module left with a path in their names get dots there, as in the RTL's names.
"""

import re
import sys

top, port, source, target = sys.argv[1:5]
text = open(source).read()

start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, flags=re.M).start()
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(");")
header = re.sub(r",\s*" + re.escape(port) + r"\b", "", module[:header_end])
header = re.sub(r"\(\s*" + re.escape(port) + r",\s*", "(", header)
body, count = re.subn(r"^(\s*)output (\[\d+:\d+\] )?" + re.escape(port) + r";", r"\1wire \2" + port + ";",
                      module[header_end:], count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: {top} has no output {port}")
body = re.sub(r"\\\S*/\S*", lambda name: name.group(0).replace("/", "."), body)
open(target, "w").write(text[:start] + header + body + text[end:])
