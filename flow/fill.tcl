# Filler cells in every gap of the rows

source [file join [file dirname [info script]] common.tcl]

read_stage

# Fillers only, without decap cells, whose metal can break spacing to the
# wires that are already routed.
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_stage
