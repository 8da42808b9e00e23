# Floorplan, constraint, supply and scan checks of a floorplanned or placed design

source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

# Constraints that match nothing
# While the constraints are read, every name or pattern in a query must find
# something on its own.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        set patterns $word
      }
    }
    if {"-of_objects" ni $options && "-quiet" ni $options} {
      foreach pattern $patterns {
        if {[llength [checked_QUERY {*}$options -quiet $pattern]] == 0} {
          fail "constraint query 'QUERY $pattern' matches nothing"
        }
      }
    }
    checked_QUERY {*}$args
  }]
}
read_stage
foreach query $queries {
  rename $query {}
  rename checked_$query $query
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set stage $::env(CHECK_STAGE)
proc um {value} {
  expr {double($value) / $::dbu}
}
proc corners {box {margin 0}} {
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Unconstrained endpoints
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  fail "check_setup finds unconstrained endpoints, unclocked registers or loops"
}

# Macros
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
set grid [expr {max(1, int(round([[ord::get_db_tech] getManufacturingGrid])))}]
foreach inst [concat {*}[dict values $macros]] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other [concat {*}[dict values $macros]] {
    if {$other ne $inst && [overlaps [corners $box] [corners [$other getBBox]]]} {
      fail "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# Macro rows
# The hold buffer stands along the south edge in the middle and the digest
# ring along the north edge in the east half, both facing west with 8 to 10 um
# channels. The two tables stand west of the hold row, mirrored to face east.
proc check_row {kind count orientation edge} {
  global macros core
  set axis [expr {$edge eq "column" ? "y" : "x"}]
  set members [lsort -command [list apply {{axis a b} {expr {[[$a getBBox] ${axis}Min] - [[$b getBBox] ${axis}Min]}}} $axis] [dict get $macros $kind]]
  if {[llength $members] != $count} {
    fail "$count $kind macros expected, [llength $members] found"
    return {}
  }
  set previous ""
  foreach inst $members {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      fail "macro [$inst getName] is [$inst getOrient], not $orientation"
    }
    if {$edge eq "south" && [um [expr {[$box yMin] - [$core yMin]}]] > 0.5} {
      fail "macro [$inst getName] is off the south edge"
    }
    if {$edge eq "north" && [um [expr {[$core yMax] - [$box yMax]}]] > 2.2} {
      fail "macro [$inst getName] is off the north edge"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box ${axis}Min] - [[$previous getBBox] ${axis}Max]}]]
      if {$channel < 8.0 || $channel > 10.0} {
        fail [format "channel of %.2f um before macro %s" $channel [$inst getName]]
      }
    }
    set previous $inst
  }
  list [um [[[lindex $members 0] getBBox] xMin]] [um [[[lindex $members end] getBBox] xMax]]
}
set core_centre [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set core_third [um [expr {[$core dx] / 3}]]
lassign [check_row fakeram_256x128 4 R0 south] hold_west hold_east
if {$hold_west ne "" && abs(($hold_west + $hold_east) / 2 - $core_centre) > $core_third / 2} {
  fail "the hold row is not in the middle third"
}
lassign [check_row fakeram_256x64 4 R0 north] digest_west digest_east
if {$digest_west ne "" && ($digest_west + $digest_east) / 2 < $core_centre} {
  fail "the digest row is not in the east half"
}
lassign [check_row fakeregfile_128x64 2 MY column] table_south table_north
set table_east [um [[[lindex [dict get $macros fakeregfile_128x64] 0] getBBox] xMax]]
if {$hold_west ne "" && $table_east > $hold_west} {
  fail "the tracker and slot-pointer RAMs are not west of the hold row"
}

# Keep-outs
# No row, and no cell once placed, comes within the halo of a macro.
set halo [expr {int(($macro_halo - 0.01) * $dbu)}]
foreach inst [concat {*}[dict values $macros]] {
  set keepout [corners [$inst getBBox] $halo]
  foreach row [$block getRows] {
    if {[overlaps [corners [$row getBBox]] $keepout]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
  if {$stage eq "placed"} {
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isBlock] && [overlaps [corners [$cell getBBox]] $keepout]} {
        fail "cell [$cell getName] enters the keep-out of [$inst getName]"
      }
    }
  }
}

# Pin sides
set sides {in_* west out_* east rr_* north apb_* north pclk north presetn north clk south rst_n south scan_* south test_mode south}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  set wanted ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$side ne $wanted} {
    fail "pin $name is on the '$side' edge, not $wanted"
  }
  if {$name in {clk rst_n} && [um [expr {[$box xMin] - [$die xMin]}]] > 10.0} {
    fail "pin $name is not at the south-west corner"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        fail "pin $name lies above M7"
      }
    }
  }
}

# Routing layers
# Signals route on M1 to M7 and the supply mesh tops out on M8 and M9.
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] lowest highest
  foreach layer [list $lowest $highest] {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$level < 1 || $level > 7} {
      fail "$kind routing layer $layer lies outside M1 to M7"
    }
  }
  if {$highest ne "M7"} {
    fail "$kind routing stops at $highest, not M7"
  }
}

# Outline and utilization at the floorplan
if {$stage eq "floorplan"} {
  set aspect [expr {double([$core dx]) / [$core dy]}]
  puts [format "outline of the core: %.2f x %.2f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]
  if {abs($aspect - $core_aspect) > 0.02} {
    fail [format "the core is %.3f:1, not %.1f:1" $aspect $core_aspect]
  }
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
  set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "utilization at the floorplan: %.2f%%" $utilization]
  if {abs($utilization - 100.0 * $core_utilization) > 1.0} {
    fail [format "utilization %.2f%% is not within 1 point of %.0f%%" $utilization [expr {100.0 * $core_utilization}]]
  }
}

if {$stage eq "placed"} {

  # Placement
  if {[catch {check_placement} message]} {
    fail "check_placement: $message"
  }

  # Supplies
  set supplies {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    set grid_layers {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend grid_layers [[$shape getTechLayer] getName]
        }
      }
    }
    foreach layer $supply_layers {
      if {$layer ni $grid_layers} {
        fail "the $net mesh has no straps on $layer"
      }
    }
    if {[catch {check_power_grid -net $net} message]} {
      fail "check_power_grid $net: $message"
    }
  }

  # Scan chains
  # Each chain runs from scan_in[k] to scan_out[k] through scan flops of one
  # clock, never through a synchronizer, and every scan flop is on one chain.
  proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    return $loads
  }
  proc through_buffers {net} {
    set found {}
    foreach iterm [next_loads $net] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend found {*}[through_buffers [[$inst findITerm Y] getNet]]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    return $found
  }
  set on_chain [dict create]
  set chain_count 0
  for {set k 0} {$k < 16} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set clocks {}
    set length 0
    while 1 {
      set targets [lsearch -all -inline -regexp [lmap target [through_buffers $net] {
        expr {[string match *BTerm* $target] ? "port [$target getName]" : "pin [[$target getInst] getName] [[$target getMTerm] getName] $target"}
      }] {^(port scan_out|pin .* SI )}]
      if {[llength $targets] != 1} {
        fail "scan chain $k forks or stops after $length flops"
        break
      }
      set target [lindex $targets 0]
      if {[string match "port *" $target]} {
        if {$target ne "port scan_out\[$k\]"} {
          fail "scan chain $k ends on $target"
        } else {
          incr chain_count
        }
        break
      }
      set inst [[lindex $target 3] getInst]
      if {[is_synchronizer_cell [$inst getName]]} {
        fail "scan chain $k passes synchronizer flop [$inst getName]"
      }
      if {[dict exists $on_chain [$inst getName]]} {
        fail "flop [$inst getName] is on two chains"
        break
      }
      dict set on_chain [$inst getName] $k
      lappend clocks [clock_port [$inst findITerm CLK]]
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    set domain ""
    dict for {port span} $scan_chains {
      if {$k >= [lindex $span 0] && $k <= [lindex $span 1]} {
        set domain $port
      }
    }
    if {[lsort -unique $clocks] ne $domain} {
      fail "scan chain $k runs on clocks [lsort -unique $clocks], not $domain alone"
    }
    puts "scan chain $k: $length flops on $domain"
  }
  if {$chain_count != 16} {
    fail "$chain_count of 16 scan chains reach their outputs"
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
}

if {$failures} {
  puts "floorplan checks: $failures failures"
  exit 1
}
puts "floorplan checks: all passed ($stage)"
