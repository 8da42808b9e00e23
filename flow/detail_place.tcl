# Electrical repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

read_stage

# Repair
# This buffers scan_en, the test input and the other long nets that the
# stitched chains and the port buffers left over their slew and load limits.
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage 0
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end > $::env(FLOW_OUTPUT).ends.txt

write_stage

# Congestion estimate
# A trial global route after the checkpoint gives the usage of each layer.
global_route -allow_congestion -verbose
