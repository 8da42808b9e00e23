# Flat timing at every port of the routed block, for the check of its timing models

source [file join [file dirname [info script]] .. flow common.tcl]

# Timing as sign-off reads it, one corner in the functional mode
set corner $::env(CHECK_CORNER)
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_MODE) func
read_kit $corner
read_db $::env(FLOW_INPUT)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints isv_func.sdc]
# A load set after the parasitics are read is timed wrongly until they are
# read again.
read_spef $::env(CHECK_SPEF)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Worst path through each port, late and early
# Each line holds the port, its direction, the side, the clocks at both ends,
# the slack, and the arrivals at the port's pin and at the path's end.
set out [open $::env(FLOW_OUTPUT).txt w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set path [find_timing_paths -from $port -path_delay $side]
    } else {
      set path [find_timing_paths -to $port -path_delay $side]
    }
    if {![llength $path]} {
      continue
    }
    set clocks {}
    foreach end {startpoint_clock endpoint_clock} {
      set clock [get_property $path $end]
      lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    }
    set points [get_property $path points]
    puts $out [format "%s %s %s %s %s %.3f %.3f %.3f" $name $direction $side {*}$clocks \
      [get_property $path slack] [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
  }
}
close $out
