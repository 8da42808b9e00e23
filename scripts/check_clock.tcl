# Insertion delay, skew and slew of the clock trees at one corner and mode,
# on each extraction of the routed layout

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set insertion_limit 350.0
set skew_limit 80.0
set slew_limit 60.0

# Timing as sign-off reads it
# One corner is loaded at a time, under the names that sign-off gives it, so
# the constraints pick that corner's derates, and the mode's own constraints
# hold the test controls.
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_MODE) $mode
read_kit $corner
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints isv_$mode.sdc]
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# SRAM clock pins
set macro_clock_pins 0
foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
  foreach name {clk rclk wclk} {
    incr macro_clock_pins [llength [get_pins -quiet [get_full_name $cell]/$name]]
  }
}

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

# Clock network
# From each clock port we follow the nets through buffers, inverters, the
# clock gates' clock pins and the AND gates of the SRAMs' clock gates, whose
# other input comes from a latch off the tree. Every pin passed is a pin of
# the tree, and the clock pins of registers, latches and macros at the ends
# are its sinks.
proc output_pins {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}
proc tree_of {port} {
  set tree {}
  set sinks {}
  set nets [list [get_nets -of_objects [get_ports $port]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend tree $pin
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      # The arrival at an SRAM clock pin is the clock's through the AND gate.
      # The enable's path from the latch would pass the gate as data, and the
      # pin's latest arrival would then be the latch's, half a cycle on.
      if {[string match AND2* $master]} {
        set enable [expr {[get_property $pin lib_pin_name] eq "A" ? "B" : "A"}]
        set_disable_timing -from $enable -to Y $cell
      }
      if {[regexp {^(BUF|INV|HB|CKINV|AND2)} $master] || ([string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK")} {
        foreach out [output_pins $cell] {
          lappend nets [get_nets -of_objects $out]
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  list $tree $sinks
}

# Each clock
# Insertion is the latest arrival of the rising edge at a sink, derates
# included, and skew is the spread of those arrivals over every sink, so one
# derate stands on both ends. The five pins of the tree with the largest slew
# are listed, as the trunk's design reads them.
proc check_clocks {extraction} {
  global corner mode insertion_limit skew_limit slew_limit macro_clock_pins
  foreach clock {clk pclk} {
    lassign [tree_of $clock] tree sinks
    set latest -1e9
    set earliest 1e9
    set latest_pin ""
    set earliest_pin ""
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
      }
    }
    set slews {}
    foreach pin $tree {
      set pin_slew 0.0
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew ne "" && $slew > $pin_slew} {
          set pin_slew $slew
        }
      }
      lappend slews [list [get_full_name $pin] $pin_slew]
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    lassign [lindex $slews 0] worst_slew_pin worst_slew
    if {$worst_slew eq ""} {
      set worst_slew 0.0
    }
    set skew [expr {$latest - $earliest}]
    puts [format "clock %s at %s in %s on the %s extraction: insertion %.1f ps, skew %.1f ps over %d sinks, slew %.1f ps over %d pins" \
      $clock $corner $mode $extraction $latest $skew [llength $sinks] $worst_slew [llength $tree]]
    puts "clock $clock latest and earliest sinks on the $extraction extraction: $latest_pin, $earliest_pin"
    puts "clock $clock largest slews on the $extraction extraction: [join [lmap item [lrange $slews 0 4] { format {%s %.1f} {*}$item }] {, }]"
    if {[llength $sinks] == 0} {
      fail "clock $clock reaches no sink on the $extraction extraction"
    }
    if {$clock eq "clk"} {
      set macro_sinks [llength [lsearch -all -inline -regexp [lmap pin $sinks { get_property [get_cells -of_objects $pin] ref_name }] {^fake}]]
      if {$macro_sinks != $macro_clock_pins} {
        fail "clock clk reaches $macro_sinks of the $macro_clock_pins SRAM clock pins on the $extraction extraction"
      }
    }
    if {$worst_slew > $slew_limit} {
      fail [format "clock %s slew %.1f ps at %s is over %.0f ps on the %s extraction" $clock $worst_slew $worst_slew_pin $slew_limit $extraction]
    }
    if {$clock ne "clk"} continue
    if {$latest > $insertion_limit} {
      fail [format "clock %s insertion %.1f ps at %s is over %.0f ps on the %s extraction" $clock $latest $latest_pin $insertion_limit $extraction]
    }
    if {$skew > $skew_limit} {
      fail [format "clock %s skew %.1f ps from %s to %s is over %.0f ps on the %s extraction" $clock $skew $earliest_pin $latest_pin $skew_limit $extraction]
    }
  }
}

# Extractions
# CHECK_SPEF pairs each extraction's name with its SPEF file: the layout
# tool's, which prices each wire at its drawn width, and sign-off's, which is
# OpenROAD's from the routed DEF and prices a wire of any width at the
# minimum width's resistance. Each is read in turn and replaces the one before
# on every net, since both hold every net of the layout. The limits hold on
# each.
set extractions $::env(CHECK_SPEF)
if {[llength $extractions] == 0 || [llength $extractions] % 2} {
  fail "CHECK_SPEF must pair each extraction's name with its SPEF file"
  exit 1
}
foreach {extraction spef} $extractions {
  if {![file readable $spef]} {
    fail "no SPEF for the $extraction extraction at $spef"
    continue
  }
  read_spef $spef
  check_clocks $extraction
}

if {$failures} {
  puts "clock checks: $failures failures at $corner in $mode"
  exit 1
}
puts "clock checks: all passed at $corner in $mode on the [join [dict keys $extractions] { and }] extractions"
