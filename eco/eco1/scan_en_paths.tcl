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
set latches [get_cells -hierarchical $eco_latch_pattern]
if {[llength $latches] != $eco_gate_count} {
  fail "[llength $latches] SRAM clock gate latches, not $eco_gate_count"
}
set worst [dict create max 1e9 min 1e9]
set table {}
foreach latch $latches {
  set pin [get_pins -of_objects $latch -filter "direction == input && name == D"]
  set row [list [get_full_name $latch]]
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $delay]
    if {![llength $paths]} {
      fail "no $delay path from scan_en to [get_full_name $pin]"
    }
    set slack [expr {[[lindex $paths 0] slack] * 1e12}]
    lappend row [format %.1f $slack]
    dict set worst $delay [expr {min([dict get $worst $delay], $slack)}]
  }
  lappend table $row
}
foreach row [lsort -index 0 $table] {
  puts [format "%-80s setup %8s  hold %8s" {*}$row]
}
puts [format "scan_en paths at %s: %d latches, worst setup %+.1f ps, worst hold %+.1f ps" \
  $corner [llength $latches] [dict get $worst max] [dict get $worst min]]
if {[dict get $worst max] < 0 || [dict get $worst min] < 0} {
  fail "a scan_en path misses at $corner"
}
