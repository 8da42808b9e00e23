# Repair on the routed database of what routing left over its limits

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage {SS FF}
set_propagated_clock [all_clocks]
set reports $::env(FLOW_OUTPUT)

# Extracted wires
# Port budgets count from the mean arrival on the extracted wires, so the
# constraints are read again once they are known.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[tool_options extract_parasitics]
read_sdc $::env(FLOW_SDC)
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports.limits_before.txt

# Repair
# Fillers make way for the new and resized cells, and the router goes on from
# the wires that the changes left. Limits keep a margin, since sign-off
# extracts the wires afresh, and are repaired again after the timing repair,
# whose new buffers can break them.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -hold
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports.drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

# Reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[tool_options extract_parasitics]
report_stage

write_stage
