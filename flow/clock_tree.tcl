# Clock trunk, leaf trees and timing repair after the tree

source [file join [file dirname [info script]] common.tcl]

# Both corners are loaded, so that hold repair at the fast corner sees the
# setup paths of the slow one. The flow's derates are the slow corner's at
# both, which makes the capture clock at the fast corner 2% later than
# sign-off takes it, on the safe side for hold.
read_stage {SS FF}

# The platform prices clock wires at about 51 ohm/um. We price them as M6,
# the trunk's layer, until the tree is routed.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
  expr {double($value) / $::dbu}
}
proc centre {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro rows
set hold_top 0
set hold_boxes {}
set digest_bottom [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 {
      set hold_top [expr {max($hold_top, [$box yMax])}]
      lappend hold_boxes [list [um [$box xMin]] [um [$box xMax]]]
    }
    fakeram_256x64 {
      set digest_bottom [expr {min($digest_bottom, [$box yMin])}]
    }
  }
}
set hold_boxes [lsort -real -index 0 $hold_boxes]
set spine_y [expr {[um [expr {($hold_top + $digest_bottom) / 2}]]}]

# Macro clock gates
# Each SRAM clock pin has a clock gate of its own in the RTL: a latch that is
# open while the clock is low, and an AND gate. The tree builder would put the
# SRAMs on a tree of their own, clocked well before the registers around them,
# so we take both cells of each gate off the clock now and hang them on the
# register tree once it is built. Left as sinks, the latches took one tap
# from 221 to 230 sinks in R6c, its tree grew a level, and the balance took
# the whole tree 11 ps later.
set clock_net [[$block findBTerm clk] getNet]
proc macro_pin_of {gate} {
  foreach iterm [[[$gate findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}
set macro_gates {}
set gate_cells {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match AND2* [[$inst getMaster] getName]] || [macro_pin_of $inst] eq ""} continue
  set latch ""
  foreach input {A B} {
    set net [[$inst findITerm $input] getNet]
    if {$net ne $clock_net} {
      set latch [[$net getFirstOutput] getInst]
    }
  }
  if {$latch eq "" || ![string match DLL* [[$latch getMaster] getName]] || [[$latch findITerm CLK] getNet] ne $clock_net} {
    error "clock tree: the clock gate [$inst getName] of an SRAM has no latch on clk"
  }
  lappend macro_gates [list $inst $latch]
  lappend gate_cells $inst $latch
}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    error "clock tree: [$inst getName] is clocked without its clock gate"
  }
  if {$inst in $gate_cells} {
    $iterm disconnect
  } else {
    lappend sinks [list $iterm {*}[centre [$inst getBBox]]]
  }
}
puts "clock tree: [llength $sinks] sinks on clk, [llength $macro_gates] macro clock gates taken off"

# Tap clusters
# The sinks of clk are grouped around taps by k-means, started from a grid of
# at least clock_taps points over the core, and each tap buffer stands at the
# centre of its group.
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set columns [expr {int(ceil(sqrt($clock_taps * 1.4)))}]
set rows [expr {int(ceil(double($clock_taps) / $columns))}]
set centres {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    lappend centres [list [expr {$core_lx + ($i + 0.5) * ($core_ux - $core_lx) / $columns}] \
      [expr {$core_ly + ($j + 0.5) * ($core_uy - $core_ly) / $rows}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  set members [lrepeat [llength $centres] {}]
  foreach sink $sinks {
    lassign $sink iterm x y
    set best 0
    set best_distance 1e9
    set k 0
    foreach point $centres {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    lset members $best [concat [lindex $members $best] [list $sink]]
  }
  set moved {}
  set kept {}
  foreach group $members point $centres {
    if {[llength $group] == 0} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lappend kept $group
  }
  set centres $moved
}
set members $kept

# Cells of the trunk
# A cell goes on the row site nearest to the point asked for, and detailed
# placement moves the cells that it covers.
proc place_cell {name master x y} {
  global db
  set inst [odb::dbInst_create $::block [$db findMaster $master] $name]
  move_cell $inst $x $y
}
proc move_cell {inst x y} {
  global block dbu
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  set best_distance 1e18
  set px [expr {round($x * $dbu) - $width / 2}]
  set py [expr {round($y * $dbu) - $height / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set cx [expr {max([$box xMin], min([$box xMax] - $width, $px))}]
    set cx [expr {[$box xMin] + $site * (($cx - [$box xMin]) / $site)}]
    set distance [expr {abs($cx - $px) + abs([$box yMin] - $py)}]
    if {$distance < $best_distance} {
      set best [list $cx [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  lassign $best cx cy orient
  $inst setOrient $orient
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  return $inst
}
proc drive {inst net_name} {
  global block
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Clock gates across taps
# A gate whose registers lie apart, near different taps or spread beyond the
# reach of its own weak drive, is split into copies, one beside each compact
# group of its registers and clocked from that group's tap. A gate that
# stands away from its registers, or that repair buffered, is rebuilt the same
# way beside them, without those buffers.
proc nearest_centre {x y} {
  set best 0
  set best_distance 1e9
  set k 0
  foreach point $::centres {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
    incr k
  }
  return $best
}
proc gated_registers {net} {
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [gated_registers [[$inst findITerm Y] getNet]] more inner
      lappend registers {*}$more
      lappend buffers $inst {*}$inner
    } else {
      lappend registers $iterm
    }
  }
  list $registers $buffers
}
proc compact_groups {registers} {
  set points [lmap register $registers { list $register {*}[centre [[$register getInst] getBBox]] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || ($dx + $dy <= $::gate_span && [llength $points] <= $::gate_fanout)} {
    return [list $registers]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [compact_groups [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 0 }]] \
    [compact_groups [lmap point [lrange $sorted $half end] { lindex $point 0 }]]
}
set split_gates 0
set copies 0
set regrouped [lrepeat [llength $centres] {}]
foreach group $members {
  foreach sink $group {
    set iterm [lindex $sink 0]
    set inst [$iterm getInst]
    set home [nearest_centre [lindex $sink 1] [lindex $sink 2]]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lset regrouped $home [concat [lindex $regrouped $home] [list $iterm]]
      continue
    }
    lassign [gated_registers [[$inst findITerm GCLK] getNet]] registers buffers
    set by_tap [dict create]
    foreach register $registers {
      lassign [centre [[$register getInst] getBBox]] x y
      dict lappend by_tap [nearest_centre $x $y] $register
    }
    set parts {}
    dict for {part tap_registers} $by_tap {
      foreach group [compact_groups $tap_registers] {
        lappend parts $part $group
      }
    }
    if {[llength $parts] == 2 && [llength $buffers] == 0} {
      lassign [centre [$inst getBBox]] gate_x gate_y
      set far 0
      foreach register [lindex $parts 1] {
        lassign [centre [[$register getInst] getBBox]] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_span} {
          set far 1
        }
      }
      if {!$far} {
        lset regrouped $home [concat [lindex $regrouped $home] [list $iterm]]
        continue
      }
    }
    incr split_gates
    set enable [[$inst findITerm ENA] getNet]
    set test [[$inst findITerm SE] getNet]
    set n 0
    foreach {part group_registers} $parts {
      set sum_x 0.0
      set sum_y 0.0
      foreach register $group_registers {
        lassign [centre [[$register getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group_registers]
      set copy [place_cell [$inst getName]_$n [[$inst getMaster] getName] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test
      set gated [odb::dbNet_create $block [$copy getName]_clock]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      foreach register $group_registers {
        $register disconnect
        $register connect $gated
      }
      lset regrouped $part [concat [lindex $regrouped $part] [list [$copy findITerm CLK]]]
      incr copies
      incr n
    }
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    set net [[$inst findITerm GCLK] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
set members $regrouped
puts "clock tree: $split_gates clock gates split or rebuilt into $copies copies"

# Trunk
# Sign-off's extraction prices a wire of any width at the minimum width's
# resistance, about 12 ohm/um on M6 and M7, so no net of the trunk may rely on
# its width: each net runs at most about 100 um from its driver to any load,
# and branches near its driver rather than at its far end. With one root net
# of 200 um to the northwest repeater, the hub and the upper repeater, the
# slew at the far end was 91 ps on that extraction.
#
# Three root buffers stand at the clock pin. The north root feeds the west
# column's repeater and the southwest one. The other two each feed one
# repeater in the first channel of the hold row, 80 um away: one drives the
# branch along the core's bottom edge to the east band, the other rises
# through the channel to the hub on the spine. With both on one root, their
# inputs saw 53 ps. The hub drives the spine's three repeaters and the upper
# one in the northwest. The spine's east repeater stands 25 um short of the
# east band's taps and 5 um above the spine: 90 um from the farthest tap,
# that tap saw 55 ps, and a second repeater above it for the northeast taps
# took the hub's far inputs to 57 ps. The east band's repeater stands at the
# band's lower west corner, 85 um from the channel: 98 um away, its input saw
# 56 ps. It feeds the band's west taps and a second repeater in the band's
# middle for the east ones, which had balance buffers to spare and saw 56 ps
# at 97 um from the corner. The farthest taps are then five buffers from the
# pin, and the west column's three.
lassign [centre [[$block findBTerm clk] getBBox]] pin_x pin_y
set channels {}
foreach left [lrange $hold_boxes 0 end-1] right [lrange $hold_boxes 1 end] {
  lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}
set hold_east [lindex $hold_boxes end 1]
set channel_x [lindex $channels 0]
set leg 70.0

# The south branch runs 3.5 um inside the core, in the gap between the first
# M6 straps of the supply grid. Along the core's edge the straps pushed the
# wide route from the root onto minimum-width M4 for 44 um.
set south_y [expr {$core_ly + 3.5}]
set repeater_plan [list \
  north_low root_north [expr {$pin_x + 2.0}] [expr {($core_ly + $spine_y) / 2}] \
  south_west root_north [expr {($pin_x + $channel_x) / 2}] [expr {$core_ly + 15.0}] \
  south root_south $channel_x $south_y \
  channel root_channel $channel_x [expr {$south_y + 2.0}] \
  east south [expr {$hold_east + 3.0}] [expr {$core_ly + 10.0}] \
  east_far east [expr {($hold_east + $core_ux) / 2 + 10.0}] [expr {[um $hold_top] / 2.5}] \
  north channel $channel_x $spine_y \
  spine north [expr {$pin_x + 0.75 * $leg}] $spine_y \
  spine_mid north [expr {$pin_x + 1.65 * $leg}] $spine_y \
  spine_east north [expr {$pin_x + 2.45 * $leg}] [expr {$spine_y + 5.0}] \
  upper north [expr {$pin_x + $leg / 2}] [expr {($spine_y + $core_uy) / 2}]]

set trunk_cells {}
set trunk_nets [list $clock_net]
set repeaters [dict create]
set repeater_nets [dict create]
foreach {name y} [list root_north [expr {$core_ly + 1.0}] root_south $south_y root_channel [expr {$south_y + 2.0}]] {
  set root [place_cell clk_$name $trunk_buffer $pin_x $y]
  [$root findITerm A] connect $clock_net
  dict set repeaters $name $root
  dict set repeater_nets $name [drive $root clk_trunk_$name]
}
foreach {name driver x y} $repeater_plan {
  set inst [place_cell clk_$name $trunk_buffer $x $y]
  [$inst findITerm A] connect [dict get $repeater_nets $driver]
  dict set repeaters $name $inst
  dict set repeater_nets $name [drive $inst clk_trunk_$name]
}
dict for {name net} $repeater_nets {
  lappend trunk_cells [dict get $repeaters $name]
  lappend trunk_nets $net
}

# Taps
# Each tap hangs on the nearest repeater within tap_reach that has room, so
# that no repeater drives more than twice its share of the taps, and none
# more than seven. A tap that finds none hangs on its nearest repeater. The
# roots, the two channel repeaters and the hub form the backbone and feed no
# taps. An eighth and ninth tap from the east band took the spine's east
# repeater's farthest taps to 66 ps, an eighth gave the middle one's 54.5 ps
# in R6a, and a seventh the upper one's 58.2 ps in R6g. Without the reach,
# taps pushed out by full repeaters hung 126 and 130 um from theirs, and the
# far one read 60.4 ps (R6h). Shared out so that the farthest tap was as
# near as it could be (79 um), the spine's east repeater read 57.7 ps (R6j).
set backbone {root_north root_south root_channel south channel north}
set capacity [expr {min(7, int(ceil(2.0 * [llength $centres] / ([dict size $repeaters] - [llength $backbone]))))}]
set capacities [dict create upper 6]
set tap_reach 75.0
set pairs {}
set k 0
foreach point $centres {
  lassign $point x y
  dict for {name inst} $repeaters {
    if {$name in $backbone} continue
    lassign [centre [$inst getBBox]] rx ry
    lappend pairs [list $k $name [expr {abs($x - $rx) + abs($y - $ry)}]]
  }
  incr k
}
set feeder [dict create]
set load [dict create]
foreach pair [lsort -real -index 2 $pairs] {
  lassign $pair k name distance
  set room [expr {[dict exists $capacities $name] ? [dict get $capacities $name] : $capacity}]
  if {[dict exists $feeder $k] || $distance > $tap_reach || ([dict exists $load $name] && [dict get $load $name] >= $room)} continue
  dict set feeder $k $name
  dict incr load $name
}
foreach pair [lsort -real -index 2 $pairs] {
  lassign $pair k name distance
  if {[dict exists $feeder $k]} continue
  dict set feeder $k $name
  dict incr load $name
}

set tap_nets {}
set k 0
foreach group $members point $centres {
  lassign $point x y
  set tap [place_cell clk_tap_$k $tap_buffer $x $y]
  lappend trunk_cells $tap
  [$tap findITerm A] connect [dict get $repeater_nets [dict get $feeder $k]]
  set tap_net [drive $tap clk_leaf_$k]
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets [$tap_net getName]
  puts [format "clock tree: tap %2d at (%5.1f, %5.1f) on the %s repeater, %4d sinks" $k $x $y [dict get $feeder $k] [llength $group]]
  incr k
}

# Trunk placement and rules
# Trunk and tap buffers are legalized once and then fixed. Every trunk net
# takes the minimum width at double spacing on M6 and M7 (a width between
# the width table's steps is routed at the minimum). The next step, 0.16 um,
# has about a fifth of the resistance by the kit's sheet resistance, but
# sign-off's extraction prices it at the minimum width's, so it bought
# nothing that sign-off sees, and around the supply straps near the core's
# edge the router took the wide wire down to M4 and M5 for 10 um with 16
# more cuts. At the minimum width the two extractions agree within 2% on
# each trunk net.
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Leaf trees
# The tree builder makes the clusters below each tap and the whole tree of
# pclk from its pin. The gates' own nets are left out, since each gate now
# drives a compact group, so it balances each tap's tree with the delay
# behind the gates counted.
clock_tree_synthesis -clk_nets [concat $tap_nets pclk] -buf_list $clock_buffers -apply_ndr none \
  {*}[tool_options clock_tree_synthesis]

# First level under the taps
# The tree builder drives the clusters under a tap with BUFx12f, whose input
# takes 2.5 fF, twice that of BUFx12 with the same output stage. With 18 of
# them, a west tap's net read 54 ps in R6a to R6c. Given only BUFx12, the
# builder put up to 47 buffers on one tap's net instead, which read 61 ps
# in R6d. So the builder keeps its sizes and the first level then takes
# BUFx12, which halves the capacitance on the taps' nets.
set swapped 0
foreach tap_net $tap_nets {
  foreach iterm [[$block findNet $tap_net] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUFx12f_* [[$inst getMaster] getName]]} {
      $inst swapMaster [$db findMaster $tap_load_buffer]
      incr swapped
    }
  }
}
puts "clock tree: $swapped buffers under the taps take $tap_load_buffer"

# Macro clock gates on the register tree
# Each SRAM clock gate's AND gate stands at the pin and is fed from the input
# net of the nearest leaf buffer's driver, a level earlier than the registers
# around it, so the macro is clocked with them. The AND gate takes about 41 ps
# at SS where a leaf buffer takes 30: fed at the leaf, the pointer RAM's write
# clock was the latest sink of the tree at 346 ps in R6b. Where the leaf's
# driver is a tap, the gate is fed at the leaf. The long wire carries only the
# gate's clock input and the pin's 25 fF hangs on a short one: driven from
# beside the leaf, a 58 um wire to a digest macro's pin, routed on
# minimum-width M5, gave that pin 63 ps of slew. The latch, clocked with the
# registers on the nearest leaf buffer's net, closes after the AND gate
# opens, before any register's output can move the enable, as the
# clock-gating checks at the AND gate show.
set tree_nets $tap_nets
set leaf_buffers {}
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
  set net [$block findNet [lindex $tree_nets $i]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend tree_nets [[[$inst findITerm Y] getNet] getName]
    } elseif {[string match SDFH* $master]} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match BUF* [[$driver getMaster] getName]] && $driver ni $trunk_cells} {
        lappend leaf_buffers $driver
      }
    }
  }
}
set leaf_buffers [lsort -unique $leaf_buffers]
proc nearest_leaf {x y} {
  set nearest ""
  set nearest_distance 1e9
  foreach leaf $::leaf_buffers {
    lassign [centre [$leaf getBBox]] lx ly
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  return $nearest
}
foreach pair $macro_gates {
  lassign $pair gate latch
  set iterm [macro_pin_of $gate]
  set inst [$iterm getInst]
  lassign [centre [$iterm getBBox]] x y
  set nearest [nearest_leaf $x $y]
  set source $nearest
  set parent [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$parent getMaster] getName]] && $parent ni $trunk_cells} {
    set source $parent
  }
  set source_net [[$source findITerm A] getNet]
  $gate swapMaster [$db findMaster $macro_clock_gate]
  move_cell $gate $x $y
  foreach input {A B} {
    if {[[$gate findITerm $input] getNet] eq "NULL"} {
      [$gate findITerm $input] connect $source_net
    }
  }
  [[$gate findITerm Y] getNet] setSigType CLOCK
  [$latch findITerm CLK] connect [[[nearest_leaf {*}[centre [$latch getBBox]]] findITerm Y] getNet]
  lassign [centre [$source getBBox]] sx sy
  puts [format "clock tree: %s/%s fed from the input of %s, %.1f um from the pin" [$inst getName] [[$iterm getMTerm] getName] \
    [$source getName] [expr {abs($x - $sx) + abs($y - $sy)}]]
}

# Tap balance
# The tree builder balances the tree of each tap on its own, and the taps
# nearer the root are clocked earlier. We time the trees and put a small
# buffer in front of each tap whose registers are early, round by round,
# until each tap's mean arrival is near the latest one of the first round.
# The short nets between these buffers and the tap are local wiring and do
# not take the trunk's rule. The taps on the south branch's repeaters count
# south_branch_lag later than their estimate, as the routed wires show.
set_propagated_clock [all_clocks]
set target ""
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set means [tap_means $tap_nets]
  foreach tap_net [dict keys $means] {
    if {[dict get $feeder [string range $tap_net 9 end]] in $south_branch_repeaters} {
      dict set means $tap_net [expr {[dict get $means $tap_net] + $south_branch_lag}]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  if {$target eq ""} {
    set target $latest
    set slowest [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 9]
    puts "clock tree: latest taps [join [lmap {net mean} $slowest { format {%s %.1f} $net $mean }] {, }]"
    set trunk_slews [lmap inst $trunk_cells {
      format {%s %.1f} [$inst getName] [get_property [get_pins [$inst getName]/A] slew_max]
    }]
    puts "clock tree: estimated slew at trunk inputs [join [lsort -real -decreasing -index 1 $trunk_slews] {, }]"
  }
  set added 0
  dict for {tap_net mean} $means {
    if {$target - $mean < $balance_step} continue
    delay_tap [[[$block findNet $tap_net] getFirstOutput] getInst] delay
    incr added
  }
  puts [format "clock tree: balance round %d, tap means %.1f to %.1f ps, %d delay buffers added" \
    $round [tcl::mathfunc::min {*}[dict values $means]] $latest $added]
  if {$added == 0} break
}

# The trunk stays as built through the repairs.
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Timing after the tree
# Port budgets now count from the mean arrival of the built tree, so the
# constraints are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
repair_design
repair_timing -setup -hold -setup_margin $setup_margin
repair_design
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage
report_clock_latency
report_clock_skew
report_clock_skew -hold

write_stage
