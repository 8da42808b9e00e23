# Repair on the routed database of what routing left over its limits

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage {SS FF}
set_propagated_clock [all_clocks]
set reports $::env(FLOW_OUTPUT)

# Extracted wires
# Port budgets count from the mean arrival on the extracted wires, so the
# constraints are read again once they are known.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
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

# Clock gates near the slew limit
# Every clock gate is an ICGx1, the only one that synthesis uses. Where the
# extracted slew at a gate's registers exceeds the tree's margin at the slow
# corner, the gate takes the ICGx2 of its threshold, which has the same pins.
set upsized 0
foreach cell [get_cells -quiet -filter "ref_name =~ ICGx1_*"] {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
      -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $clock_gate_slew} {
    replace_cell $cell [string map {ICGx1_ ICGx2_} [get_property $cell ref_name]]
    incr upsized
  }
}
puts "eco: $upsized clock gates over $clock_gate_slew ps of slew upsized"

repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -hold -hold_margin $hold_margin
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports.drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

# Reports
extract_corners {SS FF}
report_stage

write_stage
