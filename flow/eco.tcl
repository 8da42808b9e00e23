# Repair on the routed database of what routing left over its limits

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage {SS FF}
set_propagated_clock [all_clocks]
set reports $::env(FLOW_OUTPUT)

# Slew at each clock gate's registers, the worst of the corners loaded
proc gate_slews {} {
  set slews [dict create]
  foreach cell [get_cells -quiet -filter "ref_name =~ ICGx1_*"] {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
        -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    dict set slews $cell $worst
  }
  return $slews
}

# Extracted wires
# The clock gates' slews are read on both extractions of the routed wires:
# the layout tool's first, then sign-off's, on which the repair works. Port
# budgets count from the mean arrival on the extracted wires, so the
# constraints are read again once they are known.
extract_corners {SS FF}
set layout_gate_slews [gate_slews]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(FLOW_SDC)
# A load set after the parasitics are read is timed wrongly until they are
# read again.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set signoff_gate_slews [gate_slews]
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports.limits_before.txt

# Rounds of edits on the routed database
# Fillers make way for the new and resized cells, and the router goes on from
# the wires that the edits left. Each round ends written out and extracted as
# sign-off extracts it.
proc open_round {} {
  remove_fillers
  global_route -start_incremental
}
proc close_round {drc_report} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose
  write_stage
  signoff_parasitics {SS FF}
}
proc limit_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Repair
# Limits keep a margin, since sign-off extracts the wires afresh, and are
# repaired again after the timing repair, whose new buffers can break them.
open_round

# Tap balance on sign-off's extraction
# The tree stage balances the taps on wires estimated from placement. On the
# routed trunk, whose longer paths carry more cuts and detours than the
# estimate, the west column's taps, three buffers from the pin, came out 30
# to 40 ps earlier than the spine's, and the skew at SS reached 77 ps. Each
# tap whose registers' mean arrival is eco_balance_gap or more earlier than
# the latest tap's gets one more balance buffer, round by round. The gap is
# a routed balance buffer's longest delay and a little more, since the new
# buffers are timed here without wires: with the tree stage's 18 ps, the
# routed buffers came out at 19 to 34 ps and took the latest tap 10 ps past
# where it had been.
set tap_nets [lmap net [get_nets clk_leaf_*] { get_full_name $net }]
set tap_nets [lsearch -all -inline -regexp $tap_nets {^clk_leaf_[0-9]+$}]
for {set round 1} {$round <= 3} {incr round} {
  set means [tap_means $tap_nets]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {tap_net mean} $means {
    if {$latest - $mean < $eco_balance_gap} continue
    set tap [[[[ord::get_db_block] findNet $tap_net] getFirstOutput] getInst]
    set feed [[$tap findITerm A] getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    delay_tap $tap eco_delay
    $feed setDoNotTouch $held
    incr added
  }
  puts [format "eco: balance round %d, tap means %.1f to %.1f ps, %d delay buffers added" \
    $round [tcl::mathfunc::min {*}[dict values $means]] $latest $added]
  if {$added == 0} break
}

# Clock gates near the slew limit
# Every clock gate is an ICGx1, the only one that synthesis uses. Where the
# slew at a gate's registers exceeds the tree's margin at the slow corner on
# either extraction, the gate takes the ICGx2 of its threshold, which has the
# same pins. The layout tool's extraction read up to 4 ps more than sign-off's
# at some gates' registers.
set upsized 0
dict for {cell slew} $signoff_gate_slews {
  if {[dict exists $layout_gate_slews $cell]} {
    set slew [expr {max($slew, [dict get $layout_gate_slews $cell])}]
  }
  if {$slew > $clock_gate_slew} {
    replace_cell $cell [string map {ICGx1_ ICGx2_} [get_property $cell ref_name]]
    incr upsized
  }
}
puts "eco: $upsized clock gates over $clock_gate_slew ps of slew upsized"

repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
repair_design -slew_margin 20 -cap_margin 10
close_round $reports.drc.rpt

# Limits on sign-off's extraction
# A repair buffer can end up far from what it drives once placed and routed:
# in R5's first build one such net gave 128 ps of slew at SS, over the 100 ps
# limit. Where the extracted wires break a slew or capacitance limit, the
# design is repaired and routed once more.
set misses [limit_misses]
puts "eco: $misses pins over their slew or capacitance limits on the routed wires"
if {$misses} {
  open_round
  repair_design -slew_margin 20 -cap_margin 10
  close_round $reports.drc_again.rpt
  puts "eco: [limit_misses] pins over their limits after the second repair"
}

# Reports
# On sign-off's extraction of the routed DEF.
report_stage
