# Steps that every layout stage shares

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]

# Tool hooks
# The make include may name a file that adds options of the layout tool's own
# to some commands.
set tool_options [dict create]
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
proc tool_options {command} {
  if {[dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}

# Kit views at the slow corner, or at each corner given
proc read_kit {{corners SS}} {
  global tech_lef cell_lefs macro_lefs macro_libs
  set_thread_count $::env(THREADS)
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  if {[llength $corners] == 1} {
    foreach file [concat [corner_libs $corners] $macro_libs] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $file
    }
  }
}

# Constraints, wire values and barred cells
proc read_constraints {} {
  global platform_dir dont_use_cells
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Previous stage
proc read_stage {{corners SS}} {
  global signal_layers clock_layers
  read_kit $corners
  read_db $::env(FLOW_INPUT)
  read_constraints
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# End-of-stage reports
# Slack, the worst paths and the electrical misses, with hold from the clock
# tree on.
proc report_stage {{hold 1}} {
  set reports $::env(FLOW_OUTPUT)
  report_design_area
  report_worst_slack -max
  report_tns
  set fields {-group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1}
  report_checks -path_delay max {*}$fields > $reports.paths.txt
  if {$hold} {
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay min {*}$fields > $reports.hold.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.txt
}

# Cut resistances for extraction
proc price_cuts {} {
  dict for {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Parasitics of the routed wires at each corner loaded
# Extracted with several corners loaded, the wires reach the timing of one
# corner only, and the others are timed without them. The extraction is
# therefore written out and read back for each corner.
proc extract_corners {corners} {
  global platform_dir
  price_cuts
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[tool_options extract_parasitics]
  write_spef $::env(FLOW_OUTPUT).extracted.spef
  foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_OUTPUT).extracted.spef
  }
}

# Parasitics of the routed wires as sign-off extracts them
# OpenROAD's extraction of the stage's DEF, which write_stage has written,
# with the same rules and cut resistances as sign-off's, read for each corner
# loaded. It prices a wire of any width at the minimum width's resistance.
proc signoff_parasitics {corners} {
  set spef $::env(FLOW_OUTPUT).routed.spef
  set log $::env(FLOW_OUTPUT).routed.log
  if {[catch {exec env EXTRACT_DEF=$::env(FLOW_OUTPUT).def EXTRACT_SPEF=$spef \
      openroad -no_splash -exit [file join $::flow_dir extract_routed.tcl] > $log 2>@1} error]} {
    error "extraction of $::env(FLOW_OUTPUT).def failed, see $log: $error"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Clock taps
# The registers and macro pins that a tap's net reaches through buffers and
# clock gates, and the mean of their latest rising arrivals for each tap net.
proc tap_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master] || ([string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK")} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}
proc tap_means {tap_nets} {
  set means [dict create]
  foreach tap_net $tap_nets {
    set arrivals {}
    foreach pin [tap_sinks [get_nets $tap_net]] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    dict set means $tap_net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# A balance buffer in front of a tap, beside it. Its net to the tap is local
# wiring and takes no rule of the trunk's.
proc delay_tap {tap suffix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$tap getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set delay [insert_buffer -buffer_cell $::balance_buffer -load_pins [get_pins [$tap getName]/A] \
    -buffer_name [$tap getName]_$suffix -net_name [$tap getName]_${suffix}ed -location $location]
  [[[$block findInst [get_full_name $delay]] findITerm Y] getNet] setNonDefaultRule NULL
}

# Checkpoint, with a DEF for the tools that can't read the database
proc write_stage {} {
  write_db $::env(FLOW_OUTPUT).odb
  write_def $::env(FLOW_OUTPUT).def
}

# Synchronizer cells, by name
proc is_synchronizer_cell {name} {
  foreach pattern $::synchronizer_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock port that a clock pin reaches through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
