# Detailed routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage {SS FF}
set_propagated_clock [all_clocks]
set reports $::env(FLOW_OUTPUT)

read_guides [file rootname $::env(FLOW_INPUT)].guide
detailed_route -output_drc $reports.drc.rpt -verbose 1

write_stage
