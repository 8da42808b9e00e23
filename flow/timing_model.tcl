# Timing model of isv at one corner, in the functional mode

source [file join [file dirname [info script]] common.tcl]

# One corner a session
# With several corners loaded, the fast model takes the slow clock-to-output.
# The corner gets the names that sign-off gives it, so the constraints pick its
# derates.
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_MODE) func
read_kit $corner
read_db $::env(FLOW_INPUT)
read_spef $::env(VIEW_SPEF)

# Constraints without input drivers
# A driving cell on the clock port would go into every arc of the model (about
# 25 ps), and the chip brings its own drivers, so set_driving_cell does
# nothing in this session.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints isv_func.sdc]
# A load set after the parasitics are read is timed wrongly until they are
# read again.
read_spef $::env(VIEW_SPEF)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name isv_$corner $::env(FLOW_OUTPUT).raw.lib

# Arrivals with and without derates
# The layout tool leaves the derates out of the model's clock-to-output and
# clock-tree arcs, while its setup and hold arcs have them. We time each
# output and each clock tree here both ways, with no load on the outputs so
# that the first entry of each table compares, and scripts/liberty_view.py
# scales the arcs that turn out plain.
set_load 0 [all_outputs]
read_spef $::env(VIEW_SPEF)
proc arrivals {kind} {
  set lines {}
  foreach port [all_outputs] {
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      set time [get_property $port $property]
      if {$time ne ""} {
        lappend lines [format "%s output %s %s %.4f" $kind [get_full_name $port] $property $time]
      }
    }
  }
  # Clock tree: the earliest and latest clock pin of a register
  foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    foreach edge {rise fall} {
      set start [get_property $source arrival_max_$edge]
      set late {}
      set early {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set time [get_property $pin arrival_max_$edge]
        if {$time ne ""} {
          lappend late [expr {$time - $start}]
        }
        set time [get_property $pin arrival_min_$edge]
        if {$time ne ""} {
          lappend early [expr {$time - $start}]
        }
      }
      set port [get_full_name $source]
      lappend lines [format "%s clock %s max_clock_tree_path_%s %.4f" $kind $port $edge [tcl::mathfunc::max {*}$late]]
      lappend lines [format "%s clock %s min_clock_tree_path_%s %.4f" $kind $port $edge [tcl::mathfunc::min {*}$early]]
    }
  }
  return $lines
}
set derated [arrivals derated]
unset_timing_derate
set plain [arrivals plain]

# Die area and leakage
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDefUnits]
set leakage [lindex [sta::design_power [sta::cmd_corner]] 2]
set out [open $::env(FLOW_OUTPUT).arrivals w]
puts $out [format "area %.4f" [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
puts $out [format "leakage %.6e" $leakage]
puts $out [join [concat $derated $plain] \n]
close $out
