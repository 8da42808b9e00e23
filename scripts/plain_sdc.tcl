# Plain SDC from the project's constraints, for a timer that reads no other Tcl
# usage: tclsh plain_sdc.tcl ?-leave NAME? ?-setup FILE -hold FILE? SOURCE OUTPUT

set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
  unset_case_analysis set_driving_cell set_input_transition set_load
  set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_timing_derate set_max_transition set_max_capacitance
  set_max_fanout group_path
}
set object_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers current_design
}

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

# Arguments
set leave {}
set arrival_files {}
set files {}
for {set at 0} {$at < [llength $argv]} {incr at} {
  set word [lindex $argv $at]
  switch -- $word {
    -leave { lappend leave [lindex $argv [incr at]] }
    -setup { dict set arrival_files max [lindex $argv [incr at]] }
    -hold { dict set arrival_files min [lindex $argv [incr at]] }
    default { lappend files $word }
  }
}
if {[llength $files] != 2} {
  fail "usage: plain_sdc.tcl ?-leave NAME? ?-setup FILE -hold FILE? SOURCE OUTPUT"
}
lassign $files source_file output_file

# Clock arrivals: late and early, by side and clock
set arrivals {}
set corners {}
set references {}
dict for {side file} $arrival_files {
  set channel [open $file]
  foreach line [split [read -nonewline $channel] \n] {
    if {[llength $line] != 6} {
      fail "$file: not an arrival line: $line"
    }
    lassign $line mode corner clock late early pin
    dict set arrivals $side $clock [dict create late $late early $early]
    dict set corners $side $corner
    dict lappend references $clock "$corner $pin, late [format %.1f $late] and early [format %.1f $early] ps"
  }
  close $channel
}

# Output text
set lines {}
proc put {text} {
  lappend ::lines $text
}

proc argument {word} {
  if {[string index $word 0] eq "\[" || [regexp {^[-+]?[\w.:/*]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc emit {command args} {
  put [join [concat $command [lmap word $args { argument $word }]]]
  return ""
}

proc object {command args} {
  set words $command
  foreach word $args {
    if {[string index $word 0] in {- \[}} {
      lappend words $word
    } else {
      lappend words "{$word}"
    }
  }
  return "\[[join $words]\]"
}

proc mean_arrival {clock} {
  return [list -clock $clock -mean_arrival $clock]
}

# A port delay against the mean arrival: the reference register's late
# arrival adds to -max inputs, its early one to -min inputs, and outputs
# count back from the early arrival for -max and the late one for -min.
proc port_delay {direction args} {
  set words {}
  set mean ""
  set sides {}
  set value ""
  set objects ""
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    switch -glob -- $word {
      -mean_arrival { set mean [lindex $args [incr at]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -reference_pin { fail "a reference pin other than at_mean_arrival's can't be resolved" }
      -clock { lappend words $word [lindex $args [incr at]] }
      -* { lappend words $word }
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set objects $word
        }
      }
    }
  }
  if {![string is double -strict $value] || $objects eq ""} {
    fail "set_${direction}_delay $args: no delay or no ports"
  }
  if {$mean eq ""} {
    emit set_${direction}_delay {*}$args
    return ""
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    if {![dict exists $::arrivals $side $mean]} {
      fail "no $side arrival of clock $mean was given"
    }
    set late [dict get $::arrivals $side $mean late]
    set early [dict get $::arrivals $side $mean early]
    switch $direction,$side {
      input,max { set delay [expr {$value + $late}] }
      input,min { set delay [expr {$value + $early}] }
      output,max { set delay [expr {$value - $early}] }
      output,min { set delay [expr {$value - $late}] }
    }
    emit set_${direction}_delay {*}$words -$side [format %.2f $delay] $objects
  }
  return ""
}

# Source files, command by command
proc copy_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set saved [sdc eval info script]
  sdc eval [list info script $file]
  set command ""
  set line_number 0
  foreach line [split $text \n] {
    incr line_number
    if {$command eq ""} {
      set start $line_number
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        put ""
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        put $trimmed
        continue
      }
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[catch {sdc eval $command} message]} {
      fail "$file line $start: $message"
    }
    set command ""
  }
  if {$command ne ""} {
    fail "$file ends inside a command"
  }
  sdc eval [list info script $saved]
}

proc source_file {file} {
  if {[file tail $file] in $::leave} {
    return ""
  }
  copy_file $file
  return ""
}

# Constraints in an interpreter of their own
# Each SDC command there writes itself out with its arguments resolved, while
# plain Tcl runs as usual and any other command stops the script. A sourced
# file is copied the same way, unless -leave names it, and -setup and -hold
# give the clock arrivals (files from flow/clock_arrival.tcl) that port delays
# against at_mean_arrival count from.
interp create sdc
sdc eval {rename source {}}
sdc alias source source_file
foreach command $sdc_commands {
  sdc alias $command emit $command
}
foreach command $object_commands {
  sdc alias $command object $command
}
sdc alias at_mean_arrival mean_arrival
sdc alias set_input_delay port_delay input
sdc alias set_output_delay port_delay output

copy_file $source_file

# Header
set header [list "# Generated by 'make views' (scripts/plain_sdc.tcl) from $source_file; do not edit."]
if {![dict size $arrival_files]} {
  lappend header \
    "# Derates and transition limits of isv at $::env(SIGNOFF_CORNER) for a timer that reads" \
    "# isv's netlist, to be sourced after the mode's SDC. isv's timing models carry" \
    "# these derates already, so a chip that uses a model gives the model's cell none."
} else {
  lappend header \
    "# Plain SDC for isv's netlist: no source, no variables, every value resolved." \
    "# Port delays count from the mean clock arrival at the registers. Sign-off" \
    "# takes them from a reference register at each corner, and here they are" \
    "# numbers from the clock port: -max delays for setup from the arrivals at" \
    "# [dict get $corners max], -min delays for hold from those at [dict get $corners min]."
  dict for {clock found} $references {
    foreach text $found {
      lappend header "#   $clock: $text"
    }
  }
  lappend header \
    "# An input's -max adds the late arrival and its -min the early one; an output's" \
    "# -max takes off the early arrival and its -min the late one. Setup away from" \
    "# [dict get $corners max] and hold away from [dict get $corners min] read tighter than at sign-off, by the" \
    "# change in clock arrival, except the outputs' hold, which reads looser. Outputs" \
    "# also lose the reconvergence credit that sign-off takes against the reference" \
    "# register." \
    "# Derates and transition limits are in the derate script of each corner."
}
set text [string trim [regsub -all {\n{3,}} [join [concat $header {""} $lines] \n] "\n\n"]]
if {[dict size $arrival_files]} {
  append text "\n\n# Clock trees\n# The netlist has them, so the clocks are propagated.\nset_propagated_clock \[all_clocks\]"
}
set channel [open $output_file w]
puts $channel $text
close $channel
