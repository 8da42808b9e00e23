# Parasitics of a routed layout for the ECO, from its DEF, in OpenROAD

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(EXTRACT_DEF)

price_cuts
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
