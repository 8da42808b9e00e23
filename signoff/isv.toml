# Sign-off of isv, flat on ASAP7
include = "signoff/isv.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/isv.v"
def = "build/flow/placed/isv.def"

[[mode]]
name = "func"
sdc = ["constraints/isv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isv_shift.sdc"]

# Macros, with our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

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
