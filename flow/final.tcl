# Final database, DEF and netlist for sign-off

source [file join [file dirname [info script]] common.tcl]

read_stage

# Netlist without the taps and fillers, which have no function
write_stage
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(FLOW_OUTPUT).v
