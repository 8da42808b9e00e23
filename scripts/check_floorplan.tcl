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

set db [ord::get_db]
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
# Each warning of check_setup lists its pins below it. The spare flops'
# clocks are tied, so their clock pins are unclocked, and nothing else may be
# listed.
sta::redirect_string_begin
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
set setup_report [sta::redirect_string_end]
set section ""
set setup_items [dict create]
foreach line [split $setup_report \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.*)\.$} $line -> count section]} {
    dict set setup_items $section {}
  } elseif {[regexp {^\s+(\S+)$} $line -> item] && $section ne ""} {
    dict lappend setup_items $section $item
  } else {
    fail "check_setup line not understood: $line"
  }
}
set spare_clock_pins 0
dict for {section items} $setup_items {
  set others [lsearch -all -inline -not -glob $items $spare_prefix*]
  if {$section eq "unclocked register/latch pins"} {
    incr spare_clock_pins [expr {[llength $items] - [llength $others]}]
  } else {
    set others $items
  }
  if {[llength $others]} {
    fail "check_setup finds [llength $others] $section, among them [lindex $others 0]"
  }
}
if {!$setup_clean && ![dict size $setup_items]} {
  fail "check_setup fails and lists nothing"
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
      if {[string match $spare_prefix* [$inst getName]]} {
        fail "scan chain $k passes spare flop [$inst getName]"
      }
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
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]
        && ![string match $spare_prefix* [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
}

# Spare cells
# Each cluster holds the cells of the recipe, twice the gates beside a
# macro, with the tie cells that its inputs need. Every input of a spare is
# tied low by a tie cell of its own cluster and every output is open; gates,
# tie cells and tie nets are dont_touch, flops are not, and all are fixed in
# place. Every standard-cell site lies within spare_reach of a cluster's
# centre, and every macro has its cluster within spare_merge of its control
# pins.
proc spare_recipe {factor flops} {
  global db spare_cluster spare_flop spare_flavor spare_tie spare_tie_loads
  set recipe [dict create]
  set inputs 0
  foreach {kind count} $spare_cluster {
    set count [expr {$kind eq $spare_flop ? $flops : $count * $factor}]
    set master ${kind}_ASAP7_75t_$spare_flavor
    dict set recipe $master $count
    foreach mterm [[$db findMaster $master] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs $count
      }
    }
  }
  dict set recipe ${spare_tie}_ASAP7_75t_$spare_flavor [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
  return $recipe
}
proc check_spares {} {
  global block dbu spare_prefix spare_flop spare_flavor spare_tie spare_tie_loads spare_reach spare_merge \
    spare_edge_flops spare_clock_pins
  set tie_master ${spare_tie}_ASAP7_75t_$spare_flavor
  set flop_master ${spare_flop}_ASAP7_75t_$spare_flavor

  # Spares that an ECO has taken are wired up, every other one stays tied.
  set used [dict create]
  if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    set handle [open $::env(CHECK_SPARES_USED)]
    foreach name [split [string trim [read $handle]] \n] {
      dict set used $name 0
    }
    close $handle
  }
  set clusters [dict create]
  set kinds [dict create]
  set flops 0
  set design 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match $spare_prefix* $name]} {
      if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr design
      }
      continue
    }
    if {![regexp {^([ce][0-9]+)_[a-z0-9]+_[0-9]+$} [string range $name [string length $spare_prefix] end] -> label]} {
      fail "spare $name belongs to no cluster"
      continue
    }
    dict lappend clusters $label $inst
    dict incr kinds $master
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "spare $name is [$inst getPlacementStatus], not fixed"
    }
    if {$master eq $flop_master} {
      incr flops
      if {[$inst isDoNotTouch]} {
        fail "spare flop $name is dont_touch, which stops the tree builder"
      }
    } elseif {![$inst isDoNotTouch]} {
      fail "spare $name is not dont_touch"
    }
    if {[dict exists $used $name]} {
      dict set used $name 1
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        set pin "[$mterm getName] of spare $name, which an ECO uses,"
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          fail "$pin is open"
        } elseif {[$mterm getIoType] ne "OUTPUT"} {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tie_master} {
            fail "$pin is still tied"
          }
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      set pin "[$mterm getName] of spare $name"
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$master eq $tie_master} {
          if {$net eq "NULL"} {
            fail "$pin drives nothing"
            continue
          }
          if {![$net isDoNotTouch]} {
            fail "tie net [$net getName] is not dont_touch"
          }
          set loads [expr {[llength [$net getITerms]] - 1}]
          if {$loads > $spare_tie_loads || [llength [$net getBTerms]]} {
            fail "tie net [$net getName] has $loads loads and [llength [$net getBTerms]] ports"
          }
          foreach load [$net getITerms] {
            if {$load ne $iterm && ![string match $spare_prefix${label}_* [[$load getInst] getName]]} {
              fail "$pin ties [[$load getInst] getName], outside its cluster"
            }
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "$pin is connected to [$net getName], not open"
        }
        continue
      }
      if {$net eq "NULL"} {
        fail "$pin is floating"
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master
          || ![string match $spare_prefix${label}_* [[$driver getInst] getName]]} {
        fail "$pin is on [$net getName], not tied by its cluster"
      }
    }
  }
  if {![dict size $clusters]} {
    fail "the layout has no spare cells"
    return
  }
  dict for {name found} $used {
    if {!$found} {
      fail "spare $name, which an ECO uses, is not in the layout"
    }
  }
  if {[dict size $used]} {
    puts "spares: [dict size $used] used by ECOs"
  }
  if {$spare_clock_pins != $flops} {
    fail "check_setup lists $spare_clock_pins unclocked spare flops of $flops"
  }

  # Recipes and centres
  set centres {}
  set edges {}
  set total 0
  dict for {label members} $clusters {
    set edge [string match e* $label]
    set wanted [expr {$edge ? [spare_recipe 2 $spare_edge_flops] : [spare_recipe 1 1]}]
    set held [dict create]
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      dict incr held [[$inst getMaster] getName]
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    foreach master [lsort -unique [concat [dict keys $wanted] [dict keys $held]]] {
      set want [expr {[dict exists $wanted $master] ? [dict get $wanted $master] : 0}]
      set have [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
      if {$want != $have} {
        fail "spare cluster $label holds $have $master, not $want"
      }
    }
    set centre [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $label]
    lappend centres $centre
    if {$edge} {
      lappend edges $centre
    }
    incr total [llength $members]
  }
  puts [format "spares: %d cells in %d clusters (%d beside macros), %.2f%% of the %d other cells placed" \
    $total [dict size $clusters] [llength $edges] [expr {100.0 * $total / $design}] $design]
  puts "spares by kind: [join [lmap {master count} [lsort -stride 2 -index 0 $kinds] { string cat "$master $count" }] {, }]"

  # Every site within reach
  set worst 0.0
  set worst_site {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {$dbu / 2}]} {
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
  }
  set worst [expr {$worst / $dbu}]
  puts [format "spares: the farthest site, at (%.2f, %.2f), is %.2f um from a cluster's centre" \
    [um [lindex $worst_site 0]] [um [lindex $worst_site 1]] $worst]
  if {$worst > $spare_reach} {
    fail [format "the site at (%.2f, %.2f) is %.2f um from every spare cluster, over %.1f um" \
      [um [lindex $worst_site 0]] [um [lindex $worst_site 1]] $worst $spare_reach]
  }

  # A cluster beside each macro's control pins
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![regexp {clk|^ce_in$|^we_in$} [[$iterm getMTerm] getName]]} continue
      set pin [$iterm getBBox]
      lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
      lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    }
    set px [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set py [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set nearest 1e18
    foreach centre $edges {
      set nearest [expr {min($nearest, hypot($px - [lindex $centre 0], $py - [lindex $centre 1]))}]
    }
    if {$nearest > $spare_merge * $dbu} {
      fail [format "macro %s has no macro cluster within %.1f um of its control pins" [$inst getName] $spare_merge]
    }
  }
}
if {$stage in {placed final}} {
  check_spares
}

if {$failures} {
  puts "floorplan checks: $failures failures"
  exit 1
}
puts "floorplan checks: all passed ($stage)"
