# Sign-off of ECO 1 on release 1.3 of isv: scan_en holds the SRAM clocks off
include = "signoff/isv.limits.toml"
design = "build/eco1/design.json"
# The flat layout of about 87,000 cells takes the tools longer than their
# default time-outs.
patience = 2

[files]
synth = "$eco/synth/isv.v"
def = "$eco/final/isv.def"
gds = "$eco/final/isv.gds"

# The ECO against the release's routed layout
# A metal-only change: every cell of the release stays where it was, and the
# clock trunk on M6 and M7 and the supply mesh above it keep every shape.
[frozen]
start = "$flow/final/isv.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Modes
# The functional mode holds scan_en and test_mode at 0, the shift mode at 1.
[[mode]]
name = "func"
sdc = ["constraints/isv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isv_shift.sdc"]

# Power is judged at the typical corner. Another corner's figure is a run of
# its own: signoff run signoff/isv_eco1.toml --only power -D power_corner=SS.
[vars]
power_corner = "TT"
# The release's layout, and the ECO's build
flow = "build/flow"
eco = "build/eco1"

# Supply feed points
# Bumps on a 50 um grid for each rail, the VSS grid 25 um off the VDD grid in
# both directions, each over an M9 strap of its own net. A bump's pad is
# 16 um wide, so it feeds its strap at three points 8 um apart.
[power]
corner = "$power_corner"
sources.VDD = [
  ["M9", 9.36, 22.0], ["M9", 9.36, 30.0], ["M9", 9.36, 38.0],
  ["M9", 59.36, 22.0], ["M9", 59.36, 30.0], ["M9", 59.36, 38.0],
  ["M9", 109.36, 22.0], ["M9", 109.36, 30.0], ["M9", 109.36, 38.0],
  ["M9", 159.36, 22.0], ["M9", 159.36, 30.0], ["M9", 159.36, 38.0],
  ["M9", 209.36, 22.0], ["M9", 209.36, 30.0], ["M9", 209.36, 38.0],
  ["M9", 9.36, 72.0], ["M9", 9.36, 80.0], ["M9", 9.36, 88.0],
  ["M9", 59.36, 72.0], ["M9", 59.36, 80.0], ["M9", 59.36, 88.0],
  ["M9", 109.36, 72.0], ["M9", 109.36, 80.0], ["M9", 109.36, 88.0],
  ["M9", 159.36, 72.0], ["M9", 159.36, 80.0], ["M9", 159.36, 88.0],
  ["M9", 209.36, 72.0], ["M9", 209.36, 80.0], ["M9", 209.36, 88.0],
  ["M9", 9.36, 122.0], ["M9", 9.36, 130.0], ["M9", 9.36, 138.0],
  ["M9", 59.36, 122.0], ["M9", 59.36, 130.0], ["M9", 59.36, 138.0],
  ["M9", 109.36, 122.0], ["M9", 109.36, 130.0], ["M9", 109.36, 138.0],
  ["M9", 159.36, 122.0], ["M9", 159.36, 130.0], ["M9", 159.36, 138.0],
  ["M9", 209.36, 122.0], ["M9", 209.36, 130.0], ["M9", 209.36, 138.0],
]
sources.VSS = [
  ["M9", 31.16, 2.7], ["M9", 31.16, 5.0], ["M9", 31.16, 13.0],
  ["M9", 81.16, 2.7], ["M9", 81.16, 5.0], ["M9", 81.16, 13.0],
  ["M9", 131.16, 2.7], ["M9", 131.16, 5.0], ["M9", 131.16, 13.0],
  ["M9", 181.16, 2.7], ["M9", 181.16, 5.0], ["M9", 181.16, 13.0],
  ["M9", 31.16, 47.0], ["M9", 31.16, 55.0], ["M9", 31.16, 63.0],
  ["M9", 81.16, 47.0], ["M9", 81.16, 55.0], ["M9", 81.16, 63.0],
  ["M9", 131.16, 47.0], ["M9", 131.16, 55.0], ["M9", 131.16, 63.0],
  ["M9", 181.16, 47.0], ["M9", 181.16, 55.0], ["M9", 181.16, 63.0],
  ["M9", 31.16, 97.0], ["M9", 31.16, 105.0], ["M9", 31.16, 113.0],
  ["M9", 81.16, 97.0], ["M9", 81.16, 105.0], ["M9", 81.16, 113.0],
  ["M9", 131.16, 97.0], ["M9", 131.16, 105.0], ["M9", 131.16, 113.0],
  ["M9", 181.16, 97.0], ["M9", 181.16, 105.0], ["M9", 181.16, 113.0],
  ["M9", 31.16, 147.0], ["M9", 31.16, 155.0], ["M9", 31.16, 161.0],
  ["M9", 81.16, 147.0], ["M9", 81.16, 155.0], ["M9", 81.16, 161.0],
  ["M9", 131.16, 147.0], ["M9", 131.16, 155.0], ["M9", 131.16, 161.0],
  ["M9", 181.16, 147.0], ["M9", 181.16, 155.0], ["M9", 181.16, 161.0],
]

# Macros, with our own simulation models as the ECO patches them: they count
# their accesses for the bench's scan_hold run.
[[macro]]
name = "fakeram_256x128"
model = ["$eco/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$eco/src/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$eco/src/rtl/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_apb.request*", "u_host.u_core.acknowledge*", "u_host.u_core.core_ready*", "u_host.u_core.u_fifo.pending*"]
reason = "four-phase command handshake and status flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_apb.hold_*", "u_host.u_core.result0*", "u_host.u_core.result1*", "u_host.u_core.snapshot*"]
reason = "command fields and results are held while their request or acknowledge crosses"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through isv_reset_sync in their own domains"

# Structure
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the APB slave has no wait states, so apb_pready is tied high and every access takes two cycles"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the two low bits of the byte address are not decoded"

[[allow]]
what = "latch"
names = ["*u_clock_gate.enable_latched", "*_clock_gate.enable_latched"]
reason = "each SRAM clock pin has a clock gate, a latch that is open while clk is low and an AND gate, so the macro is clocked only in cycles that access it"

# Hand-off views
# The abstract and the timing models are committed, and make views builds
# them again from the final layout.
[[rebuilt]]
committed = "views/isv.lef"
built = "$eco/views/isv.lef"

[[rebuilt]]
committed = "views/isv_*.lib"
built = "$eco/views/isv_*.lib"

# Release 1.2's power target
# At least 10% below release 1.1's 85.7 mW at TT on the same workload. The
# SRAM clock gates took it to about 66.5 mW (runs R6a to R6f), and the goal
# keeps 5% above that for the runs to come.
[[goal]]
figure = "power_mw"
max = 70.0

# The ECO's own targets
# Spares only: no cell of the release added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
