# Parasitics of a routed layout for the ECO, from its DEF, in OpenROAD

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(EXTRACT_DEF)

# The cuts get the platform's resistances before extraction.
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
