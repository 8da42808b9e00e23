# Parasitics of the final layout for the project's own clock checks

source [file join [file dirname [info script]] common.tcl]

read_stage
price_cuts
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[tool_options extract_parasitics]
write_spef $::env(FLOW_OUTPUT).spef
