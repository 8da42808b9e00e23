# scan_en to the SRAM clock gates' latches, in the shift mode at one corner
#
# Sign-off's shift mode holds scan_en at 1, so these paths go untimed there.
# Here scan_en is free, with the shift mode's input delays, as it rises and
# falls between shift cycles.

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set def $::env(FLOW_INPUT)
set sdc [file join [file dirname [info script]] .. .. constraints isv_shift.sdc]
foreach file [list $def $spef $sdc] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}

set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_MODE) shift
read_kit $corner
read_def $def
source $platform_dir/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# One path each way to every latch
# scan_en may reach a latch while it is open, and then borrows time from the
# clock gate's AND, whose gating check after the latch gives the margin left.
set latches [get_cells -hierarchical $eco_latch_pattern]
if {[llength $latches] != $eco_gate_count} {
  fail "[llength $latches] SRAM clock gate latches, not $eco_gate_count"
}
proc slack_of {paths what} {
  if {![llength $paths]} {
    fail "no path $what"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
set worst [dict create setup 1e9 gating 1e9 hold 1e9]
set table {}
foreach latch $latches {
  set name [get_full_name $latch]
  set data [get_pins -of_objects $latch -filter "direction == input && name == D"]
  set output [get_pins -of_objects $latch -filter "direction == output"]
  set setup [slack_of [find_timing_paths -from [get_ports scan_en] -to $data -path_delay max] "from scan_en to $name"]
  # The timer infers no gating check at some ANDs (the pointer RAM's write
  # clock), which then show as a dash.
  set after [find_timing_paths -through $output -path_delay max]
  set gating [expr {[llength $after] ? [[lindex $after 0] slack] * 1e12 : "-"}]
  set hold [slack_of [find_timing_paths -from [get_ports scan_en] -to $data -path_delay min] "from scan_en to $name"]
  lappend table [list $name $setup $gating $hold]
  foreach kind {setup gating hold} {
    if {[set $kind] ne "-"} {
      dict set worst $kind [expr {min([dict get $worst $kind], [set $kind])}]
    }
  }
}
puts [format "%-70s %9s %9s %9s" latch setup gating hold]
foreach row [lsort -index 0 $table] {
  puts [format "%-70s %9.1f %9s %9.1f" [lindex $row 0] [lindex $row 1] \
    [expr {[lindex $row 2] eq "-" ? "-" : [format %.1f [lindex $row 2]]}] [lindex $row 3]]
}
puts [format "scan_en paths at %s: %d latches, worst setup %+.1f ps, gating %+.1f ps, hold %+.1f ps" \
  $corner [llength $latches] [dict get $worst setup] [dict get $worst gating] [dict get $worst hold]]
dict for {kind slack} $worst {
  if {$slack < 0} {
    fail "a scan_en path misses $kind at $corner"
  }
}
