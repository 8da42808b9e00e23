# Global placement, timing-driven

source [file join [file dirname [info script]] common.tcl]

read_stage

# Port buffers
# Each switching port gets a buffer of its own near its pin.
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density {*}[tool_options global_placement]

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_stage
