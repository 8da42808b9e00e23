#!/usr/bin/env python3
"""Bad timing model: every delay of one pin's arcs made later by some ps.

usage: shift_arc.py LIB PIN PS OUTPUT
"""

import re
import sys

lib, pin, shift, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
inside = False
in_delay = False
shifted = 0
lines = []
for line in open(lib):
    if re.match(r'\s*pin\("([^"]+)"\) \{', line):
        inside = re.match(r'\s*pin\("([^"]+)"\)', line).group(1) == pin
    if inside and re.match(r"\s*cell_(rise|fall)\(", line):
        in_delay = True
    if in_delay and '"' in line:
        line = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + shift:.2f}", line)
        shifted += 1
    if in_delay and line.strip() == "}":
        in_delay = False
    lines.append(line)
if not shifted:
    sys.exit(f"shift_arc: no delay table of {pin} in {lib}")
open(output, "w").writelines(lines)
print(f"shift_arc: {shifted} rows of {pin} shifted by {shift} ps")
