# Synthesis with gatesyn

source [file join [file dirname [info script]] .. flow settings.tcl]
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries
# The first library sets the units (ps, fF), so the macros, in ns, come last.
foreach file [concat [corner_libs SS] $macro_libs] {
  read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
flow_source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Registers
# Registers keep their names and polarity for the equivalence and sign-off
# checks, constant and equal ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from register enables
set_clock_gating -cells $clock_gate_cell

# Units
# Each unit stays a module while logic is optimised across the borders, and
# the flat netlist names every cell after its unit, so that placement can
# hold a unit's cells in a region. The synchronizers keep their borders.
set_keep_hierarchy $synchronizer_modules
set_keep_hierarchy -all -across

# Design
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The stages and hints guide the equivalence check.
synthesize -stages $out/stages
write_hints $out/hints

# Results
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v
