# ECO 1, routing: only the nets that gained pins are routed
#
# The router moves wires of nets that it was not asked to route, whatever
# their wire type or dont_touch. So this session holds every other net's
# wiring as special wiring, which the router never changes, and the routed
# nets' wiring is spliced back into the layout afterwards.

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(FLOW_INPUT)
set block [ord::get_db_block]

set routed {}
set handle [open $::env(ECO_ROUTED)]
foreach name [split [string trim [read $handle]] \n] {
  dict set routed $name 1
}
close $handle

# Held nets
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [dict size $routed] to route"

# Layers above the ECO's
# A routed net may keep wire above eco_layers, which the router must keep
# without adding to it. Around each routed net those layers are blocked, but
# for a hole around every shape already there, narrower than a new wire with
# its spacing.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($eco_hole_margin * $dbu)}]
set reach [expr {round($eco_block_reach * $dbu)}]
proc grow {box by} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]]
}
proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && \
    [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Shapes on the blocked layers
set existing [dict create]
foreach name $eco_blocked_layers {
  dict set existing $name {}
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {[dict exists $existing $layer]} {
            dict lappend existing $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[dict exists $existing [[$sbox getTechLayer] getName]]} {
        dict lappend existing [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set origin [list [expr {[$shape xMin] - [[$via getBBox] xMin]}] [expr {[$shape yMin] - [[$via getBBox] yMin]}]]
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[dict exists $existing $layer]} {
          lassign $origin x y
          dict lappend existing $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[dict exists $existing [[$shape getTechLayer] getName]]} {
      dict lappend existing [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [dict exists $existing [$layer getName]]} {
      set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      [$inst getTransform] apply $rect
      dict lappend existing [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}

# Regions around the routed nets, each blocked but for its holes
set blocked 0
foreach name [dict keys $routed] {
  set region {}
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$region eq ""} {
      set region $pin
    } else {
      set region [list [expr {min([lindex $region 0], [lindex $pin 0])}] [expr {min([lindex $region 1], [lindex $pin 1])}] \
        [expr {max([lindex $region 2], [lindex $pin 2])}] [expr {max([lindex $region 3], [lindex $pin 3])}]]
    }
  }
  lassign [grow $region $reach] x1 y1 x2 y2
  set region [list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] \
    [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]
  foreach layer_name $eco_blocked_layers {
    set layer [$tech findLayer $layer_name]
    set holes {}
    foreach box [dict get $existing $layer_name] {
      set hole [grow $box $margin]
      if {[overlaps $hole $region]} {
        lappend holes $hole
      }
    }
    set edges [list [lindex $region 1] [lindex $region 3]]
    foreach hole $holes {
      foreach y [list [lindex $hole 1] [lindex $hole 3]] {
        if {$y > [lindex $region 1] && $y < [lindex $region 3]} {
          lappend edges $y
        }
      }
    }
    set edges [lsort -integer -unique $edges]
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
      set low [lindex $edges $i]
      set high [lindex $edges [expr {$i + 1}]]
      set spans {}
      foreach hole $holes {
        if {[lindex $hole 1] <= $low && [lindex $hole 3] >= $high} {
          lappend spans [list [lindex $hole 0] [lindex $hole 2]]
        }
      }
      set x [lindex $region 0]
      foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $x} {
          odb::dbObstruction_create $block $layer $x $low [lindex $span 0] $high
          incr blocked
        }
        set x [expr {max($x, [lindex $span 1])}]
      }
      if {$x < [lindex $region 2]} {
        odb::dbObstruction_create $block $layer $x $low [lindex $region 2] $high
        incr blocked
      }
    }
  }
}
puts "eco route: $blocked blockages on [join $eco_blocked_layers {, }] around the routed nets"

# Routes
set_routing_layers -signal $eco_layers
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $eco_layers -] 0] \
  -top_routing_layer [lindex $eco_blocked_layers end] -output_drc $::env(FLOW_OUTPUT).drc.rpt -verbose 1

write_def $::env(FLOW_OUTPUT).def
