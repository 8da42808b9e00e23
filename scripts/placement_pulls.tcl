# Where the units sit after placement and which nets pull the window flops and the CRC

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Unit names
# Registers keep their hierarchical names, so the unit of a register is the
# first part of its name. The tracker's window flops and the digest's CRC are
# counted apart from the rest of their units.
set window_pattern {^u_tracker\.(occupied|requested|need|covered|redo|waiting)_flops}
set crc_pattern {^u_digest\.u_crc\.}
set register_masters {DFF* SDF*}

proc unit_of_name {name} {
  if {[regexp $::window_pattern $name]} {
    return window
  }
  if {[regexp $::crc_pattern $name]} {
    return crc
  }
  if {![regexp {^u_([a-z_]+)[./]} $name -> top]} {
    return top
  }
  if {[string match *_reset $top]} {
    return resets
  }
  return $top
}

proc is_register {master_name} {
  foreach pattern $::register_masters {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Cells, macros and their places
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set id [$inst getId]
  if {$type ni {BLOCK CORE}} {
    continue
  }
  set box [$inst getBBox]
  set cell_x($id) [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cell_y($id) [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cell_name($id) [$inst getName]
  set cell_area($id) [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$type eq "BLOCK"} {
    lappend macros $id
    set label($id) [unit_of_name [$inst getName]]
    set macro_box($id) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  } elseif {$type eq "CORE"} {
    lappend cells $id
    if {[is_register [$master getName]]} {
      set register($id) 1
      set label($id) [unit_of_name [$inst getName]]
      set depth($id) 0
    }
  }
}

set window_count 0
foreach id [array names register] {
  if {$label($id) eq "window"} {
    incr window_count
  }
}
if {$window_count == 0} {
  error "no window flops in $::env(FLOW_INPUT)"
}

# Bands
# The hold row fixes the bands: west of its first macro, above it and east of
# its last one.
set hold_west 1e9
set hold_east 0
foreach id $macros {
  if {[string match u_hold.g_hold_ram* $cell_name($id)]} {
    set hold_west [expr {min($hold_west, [lindex $macro_box($id) 0])}]
    set hold_east [expr {max($hold_east, [lindex $macro_box($id) 2])}]
  }
}
proc band {x} {
  if {$x < $::hold_west} {
    return west
  } elseif {$x > $::hold_east} {
    return east
  }
  return middle
}
set die_x [microns [$die xMax]]
set die_y [microns [$die yMax]]
puts [format "die %.1f x %.1f um, hold row from x %.1f to %.1f" $die_x $die_y $hold_west $hold_east]

# Pins of the top
proc pin_edge {x y} {
  set distances [list [list west $x] [list east [expr {$::die_x - $x}]] \
    [list south $y] [list north [expr {$::die_y - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

# Nets and their ends
# An end is a cell, a macro pin or a top pin, each with its own place. Clock
# and supply nets are left out, as are scan pins and nets without a driver.
set net_ids {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET}} {
    continue
  }
  set net_id [$net getId]
  set ends {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set id [$inst getId]
    if {![info exists cell_x($id)]} {
      continue
    }
    if {[info exists macro_box($id)]} {
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set x $cell_x($id)
      set y $cell_y($id)
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      set ends {}
      break
    }
    if {[$mterm getName] in {SE SI}} {
      continue
    }
    lappend ends [list $id $x $y]
    if {[$iterm isOutputSignal]} {
      set driver $id
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin "pins [pin_edge $x $y]"
    lappend ends [list $pin $x $y]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $pin
    }
  }
  if {[llength $ends] < 2 || $driver eq ""} {
    continue
  }
  lappend net_ids $net_id
  set net_ends($net_id) $ends
  set net_driver($net_id) $driver
  set net_name($net_id) [$net getName]
  foreach end $ends {
    lappend cell_nets([lindex $end 0]) $net_id
  }
}

# Gates by votes
# A gate takes the unit that most of the labelled cells on its nets carry.
# The first pass sees only registers and macros, the second also the gates
# labelled in the first, and so on. Nets of more than 32 ends do not vote.
set vote_limit 32
set unlabelled {}
foreach id $cells {
  if {![info exists label($id)]} {
    lappend unlabelled $id
  }
}
for {set pass 1} {$pass <= 8 && [llength $unlabelled] > 0} {incr pass} {
  set decided {}
  set remaining {}
  foreach id $unlabelled {
    set votes [dict create]
    foreach net_id [lsort -unique [lindex [array get cell_nets $id] 1]] {
      if {[llength $net_ends($net_id)] > $vote_limit} {
        continue
      }
      foreach end $net_ends($net_id) {
        set other [lindex $end 0]
        if {$other ne $id && [info exists label($other)] && $label($other) ne ""} {
          dict incr votes $label($other)
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend remaining $id
      continue
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]]
    lappend decided $id [lindex $ranked 0]
  }
  foreach {id unit} $decided {
    set label($id) $unit
    set depth($id) $pass
  }
  puts [format "labelling pass %d: %d gates labelled, %d left" $pass [expr {[llength $decided] / 2}] [llength $remaining]]
  set unlabelled $remaining
}
foreach id $unlabelled {
  set label($id) none
  set depth($id) 0
}

# Unit map for the pictures
if {[info exists ::env(PLACE_UNIT_MAP)]} {
  set map [open $::env(PLACE_UNIT_MAP) w]
  puts $map "# generated by scripts/placement_pulls.tcl from $::env(FLOW_INPUT)"
  foreach id $cells {
    puts $map "$cell_name($id) $label($id)"
  }
  close $map
}

# Summaries of places
proc percentile {sorted fraction} {
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

proc place_row {name ids} {
  if {[llength $ids] == 0} {
    return [format "%-12s %6d" $name 0]
  }
  set xs {}
  set ys {}
  set bands [dict create west 0 middle 0 east 0]
  foreach id $ids {
    lappend xs $::cell_x($id)
    lappend ys $::cell_y($id)
    dict incr bands [band $::cell_x($id)]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $ids]
  set share {}
  foreach side {west middle east} {
    lappend share [expr {round(100.0 * [dict get $bands $side] / $count)}]
  }
  return [format "%-12s %6d %6.1f %6.1f  %5.1f-%5.1f  %5.1f-%5.1f  %5.1f-%5.1f  %5.1f-%5.1f  %3d %3d %3d" \
    $name $count [expr {[::tcl::mathop::+ {*}$xs] / $count}] [expr {[::tcl::mathop::+ {*}$ys] / $count}] \
    [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] \
    [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9] {*}$share]
}

set place_heading [format "%-12s %6s %6s %6s  %-11s  %-11s  %-11s  %-11s  %3s %3s %3s" \
  unit cells x y "x range" "y range" "x 10-90%" "y 10-90%" "W%" "M%" "E%"]

# Registers of each unit
foreach id $cells {
  lappend unit_cells($label($id)) $id
  if {[info exists register($id)]} {
    lappend unit_registers($label($id)) $id
  } else {
    lappend unit_gates($label($id)) $id
  }
}
set units [lsort [array names unit_cells]]
puts "\nregisters by unit (um)"
puts $place_heading
foreach unit $units {
  if {[info exists unit_registers($unit)]} {
    puts [place_row $unit $unit_registers($unit)]
  }
}

# Gates of each unit
puts "\ngates by unit, with the pass that labelled them"
puts $place_heading
foreach unit $units {
  if {[info exists unit_gates($unit)]} {
    set passes [dict create]
    foreach id $unit_gates($unit) {
      dict incr passes $depth($id)
    }
    puts "[place_row $unit $unit_gates($unit)]  passes [lsort -stride 2 -index 0 -integer $passes]"
  }
}

# Cell area by band
puts "\ncell area by band (um2)"
puts [format "%-12s %8s %8s %8s" unit west middle east]
foreach unit $units {
  set areas [dict create west 0 middle 0 east 0]
  foreach id $unit_cells($unit) {
    dict set areas [band $cell_x($id)] [expr {[dict get $areas [band $cell_x($id)]] + $cell_area($id)}]
  }
  puts [format "%-12s %8.0f %8.0f %8.0f" $unit {*}[dict values $areas]]
}

# Names of the far ends
proc end_label {end} {
  set id [lindex $end 0]
  if {[string match pins* $id]} {
    return $id
  }
  if {[info exists ::macro_box($id)]} {
    regsub -all {\.u_macro$|\\} $::cell_name($id) {} name
    return "macro $name"
  }
  return $::label($id)
}

proc net_length {ends} {
  set xs [lmap end $ends {lindex $end 1}]
  set ys [lmap end $ends {lindex $end 2}]
  return [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs] \
    + [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
}

# Register group of a name, without bit indices and the synthesis suffix
proc register_group {name} {
  regsub -all {\\} $name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

# Registers a few gates away from a net, upstream or downstream, outside a unit
proc registers_near {net_id direction skip_unit limit} {
  set found [dict create]
  set seen [dict create]
  set frontier [list $net_id]
  for {set level 0} {$level < $limit && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      if {$direction eq "up"} {
        set ids [list $::net_driver($current)]
      } else {
        set ids {}
        foreach end $::net_ends($current) {
          if {[lindex $end 0] ne $::net_driver($current)} {
            lappend ids [lindex $end 0]
          }
        }
      }
      foreach id $ids {
        if {[string match pins* $id] || [info exists ::macro_box($id)]} {
          dict lappend found [end_label [list $id]] $id
          continue
        }
        if {$::label($id) eq $skip_unit} {
          continue
        }
        if {[info exists ::register($id)]} {
          dict lappend found [register_group $::cell_name($id)] $id
          continue
        }
        foreach other [lindex [array get ::cell_nets $id] 1] {
          set driven [expr {$::net_driver($other) eq $id}]
          if {($direction eq "up" && !$driven) || ($direction eq "down" && $driven)} {
            lappend next $other
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Nets that leave a unit
# Each net with ends inside and outside the unit is counted by the label of
# its outside ends that are most numerous, and by the direction of its
# driver. The pull is the number of nets whose outside ends all lie east of
# the inside ends, less those all west, and likewise north less south.
proc report_boundary {unit} {
  set classes [dict create]
  set inward {}
  set outward {}
  foreach net_id $::net_ids {
    set inside {}
    set outside {}
    foreach end $::net_ends($net_id) {
      if {[end_label $end] eq $unit} {
        lappend inside $end
      } else {
        lappend outside $end
      }
    }
    if {[llength $inside] == 0 || [llength $outside] == 0} {
      continue
    }
    set labels [dict create]
    foreach end $outside {
      dict incr labels [end_label $end]
    }
    set far [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $labels]] 0]
    set driver $::net_driver($net_id)
    set into [expr {[end_label [list $driver]] ne $unit}]
    set key [list [expr {$into ? "in" : "out"}] $far]
    if {$into} {
      lappend inward $net_id
    } else {
      lappend outward $net_id
    }
    set inside_x [lmap end $inside {lindex $end 1}]
    set inside_y [lmap end $inside {lindex $end 2}]
    set outside_x [lmap end $outside {lindex $end 1}]
    set outside_y [lmap end $outside {lindex $end 2}]
    set pull_x 0
    set pull_y 0
    if {[::tcl::mathfunc::min {*}$outside_x] > [::tcl::mathfunc::max {*}$inside_x]} {
      set pull_x 1
    } elseif {[::tcl::mathfunc::max {*}$outside_x] < [::tcl::mathfunc::min {*}$inside_x]} {
      set pull_x -1
    }
    if {[::tcl::mathfunc::min {*}$outside_y] > [::tcl::mathfunc::max {*}$inside_y]} {
      set pull_y 1
    } elseif {[::tcl::mathfunc::max {*}$outside_y] < [::tcl::mathfunc::min {*}$inside_y]} {
      set pull_y -1
    }
    if {![dict exists $classes $key]} {
      dict set classes $key {0 0 0 0 0 0 0 0}
    }
    lassign [dict get $classes $key] nets inside_ends outside_ends length sum_x sum_y east north
    incr nets
    incr inside_ends [llength $inside]
    incr outside_ends [llength $outside]
    set length [expr {$length + [net_length $::net_ends($net_id)]}]
    set sum_x [expr {$sum_x + [::tcl::mathop::+ {*}$outside_x]}]
    set sum_y [expr {$sum_y + [::tcl::mathop::+ {*}$outside_y]}]
    incr east $pull_x
    incr north $pull_y
    dict set classes $key [list $nets $inside_ends $outside_ends $length $sum_x $sum_y $east $north]
  }
  puts "\nnets leaving $unit, by direction and outside unit"
  puts [format "%-4s %-30s %5s %6s %6s %9s %6s %6s %6s %5s %5s" \
    dir "outside" nets "in" "out" "HPWL" mean x y east north]
  foreach key [lsort -index 1 [dict keys $classes]] {
    lassign [dict get $classes $key] nets inside_ends outside_ends length sum_x sum_y east north
    puts [format "%-4s %-30s %5d %6d %6d %9.0f %6.1f %6.1f %6.1f %5d %5d" {*}$key $nets $inside_ends $outside_ends \
      $length [expr {$length / $nets}] [expr {$sum_x / $outside_ends}] [expr {$sum_y / $outside_ends}] $east $north]
  }

  # Registers behind the nets
  foreach {direction nets title} [list up $inward "registers and pins that drive $unit" \
                                       down $outward "registers and pins that $unit drives"] {
    set groups [dict create]
    foreach net_id $nets {
      dict for {group ids} [registers_near $net_id $direction $unit 4] {
        foreach id $ids {
          dict set groups $group $id 1
        }
      }
    }
    puts "\n$title, within four gates"
    puts [format "%-44s %6s %6s %6s  %-6s" group count x y band]
    set rows {}
    dict for {group members} $groups {
      set ids [dict keys $members]
      set xs [lmap id $ids {expr {[string match pins* $id] ? 0 : $::cell_x($id)}}]
      set ys [lmap id $ids {expr {[string match pins* $id] ? 0 : $::cell_y($id)}}]
      set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $ids]}]
      set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ids]}]
      lappend rows [list $group [llength $ids] $x $y]
    }
    foreach row [lsort -index 1 -integer -decreasing $rows] {
      lassign $row group count x y
      if {[string match pins* $group]} {
        puts [format "%-44s %6d" $group $count]
      } else {
        puts [format "%-44s %6d %6.1f %6.1f  %-6s" $group $count $x $y [band $x]]
      }
    }
  }
}

# Nets inside a unit
proc report_inside {unit} {
  set nets 0
  set length 0
  foreach net_id $::net_ids {
    set all 1
    foreach end $::net_ends($net_id) {
      if {[end_label $end] ne $unit} {
        set all 0
        break
      }
    }
    if {$all} {
      incr nets
      set length [expr {$length + [net_length $::net_ends($net_id)]}]
    }
  }
  set area 0
  foreach id $::unit_cells($unit) {
    set area [expr {$area + $::cell_area($id)}]
  }
  puts [format "\n%s: %d cells, %.0f um2 of cells, %d nets inside with %.0f um HPWL" \
    $unit [llength $::unit_cells($unit)] $area $nets $length]
}

# Room by band
# Core area less macros, against the cell area placed there and the room that
# the target density leaves.
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_height [expr {[microns [$core yMax]] - [microns [$core yMin]]}]
set band_edges [list west $core_west $hold_west middle $hold_west $hold_east east $hold_east $core_east]
set density 0.60
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
puts [format "\nroom by band at density %.2f (um2)" $density]
puts [format "%-8s %8s %8s %8s %8s %8s %8s" band core macros free room cells window]
foreach {side x0 x1} $band_edges {
  set macro_area 0
  foreach id $macros {
    lassign $macro_box($id) mx0 my0 mx1 my1
    set overlap [expr {min($mx1, $x1) - max($mx0, $x0)}]
    if {$overlap > 0} {
      set macro_area [expr {$macro_area + $overlap * ($my1 - $my0)}]
    }
  }
  set cell_total 0
  set window_total 0
  foreach id $cells {
    if {[band $cell_x($id)] eq $side} {
      set cell_total [expr {$cell_total + $cell_area($id)}]
      if {$label($id) eq "window"} {
        set window_total [expr {$window_total + $cell_area($id)}]
      }
    }
  }
  set area [expr {($x1 - $x0) * $core_height}]
  set free [expr {$area - $macro_area}]
  puts [format "%-8s %8.0f %8.0f %8.0f %8.0f %8.0f %8.0f" $side $area $macro_area $free \
    [expr {$free * $density}] $cell_total $window_total]
}

# Window flops, the rest of the tracker, and the CRC
foreach unit {window tracker crc} {
  report_inside $unit
  report_boundary $unit
}

# Macro and top pins
# Nets on each macro and each edge of the top, by the unit at their far end.
puts "\nmacro and top pins, by the unit at the far end"
puts [format "%-34s %5s %6s %6s %8s  %s" "pins" nets x y "HPWL" "units (nets)"]
set groups [dict create]
foreach net_id $net_ids {
  set pins {}
  set units [dict create]
  foreach end $net_ends($net_id) {
    set name [end_label $end]
    if {[string match pins* $name] || [string match macro* $name]} {
      lappend pins $name $end
    } else {
      dict set units $name 1
    }
  }
  foreach {name end} $pins {
    if {![dict exists $groups $name]} {
      dict set groups $name [list 0 0 0 0 {}]
    }
    lassign [dict get $groups $name] nets sum_x sum_y length reached
    incr nets
    set sum_x [expr {$sum_x + [lindex $end 1]}]
    set sum_y [expr {$sum_y + [lindex $end 2]}]
    set length [expr {$length + [net_length $net_ends($net_id)]}]
    foreach unit [dict keys $units] {
      dict incr reached $unit
    }
    dict set groups $name [list $nets $sum_x $sum_y $length $reached]
  }
}
foreach name [lsort [dict keys $groups]] {
  lassign [dict get $groups $name] nets sum_x sum_y length reached
  set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $reached] 0 7]
  puts [format "%-34s %5d %6.1f %6.1f %8.0f  %s" $name $nets [expr {$sum_x / $nets}] [expr {$sum_y / $nets}] $length $top]
}

# Length of every net
set total 0
foreach net_id $net_ids {
  set total [expr {$total + [net_length $net_ends($net_id)]}]
}
puts [format "\nsignal nets %d, HPWL %.0f um" [llength $net_ids] $total]
