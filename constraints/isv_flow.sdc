# isv in the layout flow: the functional mode with scan_en free

source [file join [file dirname [info script]] isv_func.sdc]

# Test controls
# The flow frees scan_en again, where sign-off holds it at 0 in the functional
# mode and at 1 in shift. One run then times the functional and the shift
# paths together, so the chains get their hold repair at the functional
# corners and scan_en, timed as an input, gets a buffer tree.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift cycles, which the tester runs at 100 MHz,
# and it is held at 0 in operation. Its paths therefore get half a shift cycle
# here, where the functional clock would ask a tree over the whole core to
# settle in under 600 ps.
set_max_delay 5000 -from [get_ports scan_en]
