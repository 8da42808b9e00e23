# Steps that every layout stage shares

source [file join [file dirname [info script]] settings.tcl]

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
