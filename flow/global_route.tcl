# Global routing, and repair on the routed wires

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage {SS FF}
set_propagated_clock [all_clocks]
set reports $::env(FLOW_OUTPUT)

# Routes
# The congestion report lists each gcell that overflows, for the map. The
# router writes it only when a route overflows, so an old one goes first.
file delete -force $reports.congestion.rpt
global_route -congestion_report_file $reports.congestion.rpt -verbose

# Repair
# Port budgets count from the mean arrival on the routed wires, so the
# constraints are read again once the wires are priced.
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
check_placement -verbose

# Reports
estimate_parasitics -global_routing
report_stage
report_clock_latency

write_guides $reports.guide
write_stage
