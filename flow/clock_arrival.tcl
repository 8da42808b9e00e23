# Clock arrival at the register that port delays count from, at one corner and mode

source [file join [file dirname [info script]] common.tcl]

# Timing as sign-off reads it
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_MODE) $mode
read_kit $corner
read_db $::env(FLOW_INPUT)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints isv_$mode.sdc]
# A load set after the parasitics are read is timed wrongly until they are
# read again.
read_spef $::env(VIEW_SPEF)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Reference register of each clock
# Both of its arrivals are kept: -max inputs count from the late one and -max
# outputs from the early one, and -min delays the other way round.
set out [open $::env(FLOW_OUTPUT).txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "clock $name has no reference register: is its tree built?"
  }
  set pin [lindex $words $at+1]
  puts $out [format "%s %s %s %.3f %.3f %s" $mode $corner $name \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
}
close $out
