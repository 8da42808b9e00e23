# Spare cells for metal-only ECOs, once the placement is legal
#
# Clusters of spare gates and flops, spread so that every standard-cell site
# has a cluster within spare_reach, and a cluster of twice the gates beside
# each macro's control pins. The spares come after global placement and scan
# stitching, so the placer spreads no logic around them and no chain takes
# them, and after detailed placement, so the design's own cells keep the
# places that they take without spares. Each spare goes on the free sites
# nearest its cluster's centre, found by querying the rows, and is fixed
# there (FIRM), so that no later legalization moves it. Every input is tied
# low through a tie cell of its cluster and every output left open. Gates,
# tie cells and tie nets are dont_touch, which keeps every repair and
# resizing off them. Flops are not: the tree builder stops on a dont_touch
# flop. Their clock is tied, so no repair times them.

source [file join [file dirname [info script]] common.tcl]

read_stage

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Free room by row
# Each row keeps the intervals (dbu) that cells cover, merged where they
# abut. A row is cut where a macro's keep-out crosses it, and each piece is a
# row of its own.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set covered [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged $interval
    }
  }
  return $merged
}
dict for {y intervals} $covered {
  dict set covered $y [merge_intervals $intervals]
}

# Free runs of a row: the stretches between covered intervals
proc free_runs {row} {
  lassign $row x0 x1 y0
  set runs {}
  set start $x0
  if {[dict exists $::covered $y0]} {
    foreach interval [dict get $::covered $y0] {
      lassign $interval c0 c1
      if {$c1 <= $x0 || $c0 >= $x1} continue
      if {$c0 > $start} {
        lappend runs [list $start $c0]
      }
      set start [expr {max($start, $c1)}]
    }
  }
  if {$x1 > $start} {
    lappend runs [list $start $x1]
  }
  return $runs
}

# A cell on the free sites nearest to a point (dbu), by the distance along
# the rows plus the distance across them. The cell is fixed there and its
# sites marked covered.
proc place_spare {inst cx cy} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e18
  foreach row [lsort -integer -index 0 [lmap row $::rows {
      list [expr {abs(([lindex $row 2] + [lindex $row 3]) / 2 - $cy)}] $row }]] {
    lassign $row dy row
    if {$dy >= $best_distance} break
    lassign $row x0 x1 y0 y1 orient site
    foreach run [free_runs $row] {
      lassign $run r0 r1
      # Sites count from the row's start, so a run's ends are on the grid.
      set x [expr {max($r0, min($r1 - $width, $cx - $width / 2))}]
      set x [expr {$x0 + $site * int(ceil(double($x - $x0) / $site))}]
      if {$x + $width > $r1} continue
      set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
      if {$distance < $best_distance} {
        set best [list $x $y0 $orient]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName] near ([um $cx], [um $cy])"
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set intervals [expr {[dict exists $::covered $y] ? [dict get $::covered $y] : {}}]
  dict set ::covered $y [merge_intervals [concat $intervals [list [list $x [expr {$x + $width}]]]]]
}

# Standard-cell area
# Points on every row at half a micron, the sites that the clusters must
# reach.
set sites {}
foreach row $rows {
  lassign $row x0 x1 y0 y1
  set y [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x <= $x1} {incr x [expr {$dbu / 2}]} {
    lappend sites $x $y
  }
}
puts [format "spares: %d rows, %d sample sites" [llength $rows] [expr {[llength $sites] / 2}]]

# Macros and their clusters
# A macro's control pins (clock, chip and write enables) are the ones that
# late fixes touch most. Its cluster stands just outside its keep-out on the
# pin edge, level with the mean of those pins.
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
set edge_centres {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![regexp {clk|^ce_in$|^we_in$} [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  if {![llength $xs]} {
    error "macro [$inst getName] has no clock or enable pins"
  }
  set px [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set py [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  # Outward from the pin edge, past the keep-out, by the width of a few cells
  set offset [expr {$halo + 2 * $dbu}]
  if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
    set px [expr {[$box xMin] - $offset}]
  } else {
    set px [expr {[$box xMax] + $offset}]
  }
  set py [expr {max([$core yMin] + $dbu, min([$core yMax] - $dbu, $py))}]
  lappend edge_centres [list $px $py [$inst getName]]
}
proc on_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Grid clusters
# A grid of pitch at most spare_reach * sqrt(2) in both directions puts every
# point within spare_reach of a grid point: half the diagonal of a cell of the
# grid. A grid point on a macro or its keep-out, where no site lies, moves to
# the nearest site, and one within spare_merge of a macro's cluster gives way
# to it.
set reach [expr {round($spare_reach * $dbu)}]
set columns [expr {int(ceil([$core dx] / ($reach * sqrt(2))))}]
set lines [expr {int(ceil([$core dy] / ($reach * sqrt(2))))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]
puts [format "spares: grid of %d x %d, pitch %.2f x %.2f um" $columns $lines [um $pitch_x] [um $pitch_y]]
set grid_centres {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {round([$core xMin] + ($i + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($j + 0.5) * $pitch_y)}]
    if {[on_macro $x $y]} {
      set nearest 1e18
      foreach {sx sy} $sites {
        set d [expr {hypot($sx - $x, $sy - $y)}]
        if {$d < $nearest} {
          set nearest $d
          set moved [list $sx $sy]
        }
      }
      lassign $moved x y
    }
    set near 0
    foreach edge $edge_centres {
      if {hypot($x - [lindex $edge 0], $y - [lindex $edge 1]) < $spare_merge * $dbu} {
        set near 1
      }
    }
    if {!$near} {
      lappend grid_centres [list $x $y]
    }
  }
}

# Coverage
# Where a site is still farther than spare_reach from every centre, the
# farthest such site gets a cluster of its own, until none is left.
proc farthest_site {centres} {
  set worst 0.0
  set worst_site {}
  foreach {x y} $::sites {
    set nearest 1e18
    foreach centre $centres {
      set d [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_site [list $x $y]
    }
  }
  list $worst $worst_site
}
while 1 {
  lassign [farthest_site [concat $grid_centres $edge_centres]] worst site
  if {$worst <= $reach} break
  puts [format "spares: site at (%.2f, %.2f) is %.1f um from every cluster, which gets one" \
    [um [lindex $site 0]] [um [lindex $site 1]] [um $worst]]
  lappend grid_centres $site
}

# Cells of the clusters
# The tie cells stand nearest the centre, then the gates in the order of the
# recipe. Each cluster's inputs are shared out among its tie cells in turn.
proc add_cluster {label cx cy factor flops} {
  global block db spare_prefix spare_flavor spare_cluster spare_flop spare_tie spare_tie_loads
  set kinds {}
  foreach {kind count} $spare_cluster {
    if {$kind eq $spare_flop} {
      lappend kinds $kind $flops
    } else {
      lappend kinds $kind [expr {$count * $factor}]
    }
  }
  set inputs 0
  foreach {kind count} $kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavor]
    if {$master eq "NULL"} {
      error "spare master ${kind}_ASAP7_75t_$spare_flavor is not in the kit"
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs $count
      }
    }
  }
  set tie_count [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
  set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_flavor]
  set tie_nets {}
  set held {}
  set cells 0
  for {set k 0} {$k < $tie_count} {incr k} {
    set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${label}_tie_$k]
    place_spare $tie $cx $cy
    set net [odb::dbNet_create $block ${spare_prefix}${label}_tie_net_$k]
    [$tie findITerm L] connect $net
    lappend tie_nets $net
    lappend held $tie
    incr cells
  }
  set next 0
  foreach {kind count} $kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavor]
    set short [string tolower [regsub {x[0-9]+$} $kind {}]]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${spare_prefix}${label}_${short}_$k]
      place_spare $inst $cx $cy
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        $iterm connect [lindex $tie_nets [expr {$next % $tie_count}]]
        incr next
      }
      if {$kind ne $spare_flop} {
        lappend held $inst
      }
      incr cells
    }
  }
  # Once connected: a dont_touch cell or net takes no new connection.
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  return $cells
}

# How far a cluster's cells lie from its centre
proc spread {label x y} {
  set farthest 0.0
  set cells 0
  foreach inst [$::block getInsts] {
    if {![string match $::spare_prefix${label}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set d [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
    set farthest [expr {max($farthest, $d)}]
    incr cells
  }
  format "%d cells within %.2f um" $cells [um $farthest]
}

set total 0
set count 0
foreach centre [lsort -real -index 1 [lsort -real -index 0 $grid_centres]] {
  lassign $centre x y
  set label [format c%02d $count]
  incr total [add_cluster $label $x $y 1 1]
  incr count
  puts [format "spares: cluster %s at (%.2f, %.2f), %s" $label [um $x] [um $y] [spread $label $x $y]]
}
set grid_count $count
set count 0
foreach centre $edge_centres {
  lassign $centre x y macro
  set label [format e%02d $count]
  incr total [add_cluster $label $x $y 2 $spare_edge_flops]
  incr count
  puts [format "spares: cluster %s at (%.2f, %.2f) beside %s, %s" $label [um $x] [um $y] $macro [spread $label $x $y]]
}
# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set design 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match $spare_prefix* [$inst getName]]} {
    incr design
  }
}
puts [format "spares: %d cells in %d grid and %d macro clusters, %.2f%% of the %d cells placed" \
  $total $grid_count $count [expr {100.0 * $total / $design}] $design]

check_placement -verbose
write_stage

# Netlist for the equivalence check, without the taps, which have no function
write_verilog -remove_cells $tap_cell $::env(FLOW_OUTPUT).v
