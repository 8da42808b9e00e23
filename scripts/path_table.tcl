# Worst setup or hold paths of a layout at one corner and mode, as a table

source [file join [file dirname [info script]] .. flow common.tcl]

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database $::env(FLOW_INPUT)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set check [setting PATH_CHECK setup]
set count [setting PATH_COUNT 10]
set spef [setting CHECK_SPEF ""]
set estimate [setting PATH_ESTIMATE placement]

# Inputs
if {$corner ni {SS TT FF}} {
  fail "the corner is $corner, not SS, TT or FF"
}
if {$check ni {setup hold}} {
  fail "the check is $check, not setup or hold"
}
if {![string is integer -strict $count] || $count < 1} {
  fail "the path count $count is not a whole number above 0"
}
if {$estimate ni {placement global_routing}} {
  fail "wires are estimated by $estimate, not placement or global_routing"
}
set sdc [file join [file dirname [info script]] .. constraints isv_$mode.sdc]
foreach file [concat $database $spef $sdc] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}

# Layout and wires
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::env(SIGNOFF_MODE) $mode
read_kit $corner
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
source $platform_dir/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set wires "parasitics from [file tail $spef]"
} elseif {$estimate eq "global_routing"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route
  estimate_parasitics -global_routing
  set wires "wires estimated from a new global route"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

# Clocks
# The tree builder marks the nets of its trees as clock nets, so a layout
# without any has ideal clocks. Port budgets count from the tree's mean
# arrival only once it is built.
set block [ord::get_db_block]
set ::clock_tree_built 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc $sdc
# A load set after the parasitics are read is timed wrongly until they are
# read again.
if {$spef ne ""} {
  read_spef $spef
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks"
}

# Paths
# Each group gives its worst endpoints, one path each, and the groups are
# merged by slack. An endpoint can stand in more than one group, so each group
# gives twice the count.
set path_delay [dict get {setup max hold min} $check]
set ends [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count [expr {2 * $count}] -endpoint_path_count 1]
if {![llength $ends]} {
  fail "no constrained $check path at $corner in $mode"
}
set ranked {}
foreach end $ends {
  lappend ranked [list [$end slack] $end [$end pin]]
}
set ranked [lsort -real -index 0 $ranked]

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc net_length {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return [list 0.0 0]
  }
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
  # OpenROAD's Tcl gives the wire's length as a pointer, not a number: the
  # half-perimeter stands in there.
  if {$wire ne "NULL" && [string is double -strict [set wire_length [$wire getLength]]]} {
    return [list [expr {double($wire_length) / $per_micron}] 1]
  }
  set box [$db_net getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  list [expr {double($span) / $per_micron}] 0
}

# The pins of a path from its start, each with its arrival. The layout
# tool's timer lists the points of a path; OpenSTA reports them as JSON, and
# each report frees the paths found before, so only the end pins are kept.
set path_reports [expr {[catch {[lindex $ranked 0 1] points}] ? "json" : ""}]
proc path_points {end end_pin path_delay} {
  if {$::path_reports eq ""} {
    return [lmap point [$end points] { list [$point pin] [$point arrival] }]
  }
  package require json
  set file $::env(FLOW_OUTPUT).path.json
  report_checks -path_delay $path_delay -to $end_pin -format json > $file
  set channel [open $file]
  set report [json::json2dict [read $channel]]
  close $channel
  set check [lindex [dict get $report checks] 0]
  set points {}
  foreach point [dict get $check source_path] {
    set name [dict get $point pin]
    set pin [expr {[dict get $point instance] eq "" ? [sta::get_port_pin [get_ports $name]] : [get_pins $name]}]
    lappend points [list $pin [dict get $point arrival]]
  }
  return $points
}

# Stages, net delay and wire
# Every driver after the start point is one cell stage. A net's delay is the
# step in arrival from its driver to the load on the path, and its wire is
# counted once per path over the whole net.
set rows {}
set seen {}
set routed_nets 0
set estimated_nets 0
foreach item $ranked {
  lassign $item slack end end_pin
  set end_name [get_full_name $end_pin]
  if {[dict exists $seen $end_name]} continue
  dict set seen $end_name 1

  set points [path_points $end $end_pin $path_delay]
  set start_pin [lindex $points 0 0]
  set stages 0
  set net_delay 0.0
  set length 0.0
  set nets {}
  set previous ""
  set previous_arrival 0.0
  foreach point $points {
    lassign $point pin arrival
    if {$previous ne "" && [$pin is_load] && [$previous is_driver]} {
      set net_delay [expr {$net_delay + $arrival - $previous_arrival}]
      set net_pin [expr {[$pin is_top_level_port] ? $previous : $pin}]
      set net [$net_pin net]
      if {$net ne "NULL" && $net ne "" && [get_full_name $net] ni $nets} {
        lappend nets [get_full_name $net]
        lassign [net_length $net_pin] net_length routed
        set length [expr {$length + $net_length}]
        if {$routed} {
          incr routed_nets
        } else {
          incr estimated_nets
        }
      }
    } elseif {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
      incr stages
    }
    set previous $pin
    set previous_arrival $arrival
  }
  lappend rows [list \
    [format %+.1f [expr {$slack * 1e12}]] \
    [unit_of $start_pin] [get_full_name $start_pin] \
    [unit_of $end_pin] $end_name \
    $stages [format %.1f [expr {$net_delay * 1e12}]] [format %.1f $length]]
  if {[llength $rows] == $count} break
}

# Table
# A reStructuredText simple table under a line that names the layout.
set header {{Slack (ps)} From {Start point} To {End point} Stages {Nets (ps)} {Wire (um)}}
set widths [lmap title $header { string length $title }]
foreach row $rows {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set numeric {1 0 0 0 0 1 1 1}
proc table_line {cells widths numeric} {
  set parts [lmap cell $cells width $widths right $numeric {
    format [expr {$right ? "%*s" : "%-*s"}] $width $cell
  }]
  string trimright [join $parts "  "]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
if {!$estimated_nets} {
  set length_kind "routed length"
} elseif {!$routed_nets} {
  set length_kind "half-perimeter"
} else {
  set length_kind "routed length, or the half-perimeter where unrouted,"
}
set lines [list \
  "Worst [llength $rows] $check paths at $corner in $mode, on [file tail [file dirname $database]]/[file tail $database]," \
  "with $wires and $clocks. Wire is the $length_kind of the path's nets." \
  "" $rule [table_line $header $widths $numeric] $rule]
foreach row $rows {
  lappend lines [table_line $row $widths $numeric]
}
lappend lines $rule
set table [join $lines \n]
puts $table

if {[info exists ::env(FLOW_OUTPUT)]} {
  set channel [open $::env(FLOW_OUTPUT).txt w]
  puts $channel $table
  close $channel
}
