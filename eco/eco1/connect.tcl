# ECO 1, connections: each SRAM clock gate's latch takes its enable through a
# spare AND2 whose other input is scan_en inverted by a spare inverter.

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

# Polarity of every net of scan_en's buffer tree
set polarity [dict create]
set todo [list [list [[$block findBTerm scan_en] getNet] 1]]
while {[llength $todo]} {
  lassign [lindex $todo 0] net level
  set todo [lrange $todo 1 end]
  dict set polarity [$net getName] $level
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp $eco_tree_cells $master]} {
      set next [expr {[string match *INV* $master] ? 1 - $level : $level}]
      lappend todo [list [[$inst findITerm Y] getNet] $next]
    }
  }
}

# Latches and free spares
set latches {}
foreach inst [$block getInsts] {
  if {[string match $eco_latch_pattern [$inst getName]]} {
    lappend latches $inst
  }
}
set latches [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $latches]
if {[llength $latches] != $eco_gate_count} {
  puts "FAIL: [llength $latches] SRAM clock gate latches, not $eco_gate_count"
  exit 1
}
proc free_spares {kind} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match ${::spare_prefix}* $name] && [string match ${kind}* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set free_and [free_spares $eco_and_cell]
set free_inv [free_spares $eco_inv_cell]

proc cluster_of {inst} {
  regexp "^[string map {. \\.} $::spare_prefix](\[a-z0-9\]+)_" [$inst getName] -> cluster
  return $cluster
}

# Plan
# Each latch takes the nearest free AND2, and the AND2s of one cluster share
# the cluster's first inverter.
set plan {}
set inverters [dict create]
set rerouted [dict create]
set report [open $::env(FLOW_OUTPUT).plan w]
set index 0
foreach latch $latches {
  set here [center $latch]
  set best {}
  foreach spare $free_and {
    set d [distance $here [center $spare]]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $spare]
    }
  }
  set gate [lindex $best 1]
  set free_and [lsearch -all -inline -not -exact $free_and $gate]
  set cluster [cluster_of $gate]
  if {![dict exists $inverters $cluster]} {
    set choice ""
    foreach spare $free_inv {
      if {[cluster_of $spare] eq $cluster} {
        set choice $spare
        break
      }
    }
    if {$choice eq ""} {
      puts "FAIL: cluster $cluster has no free inverter"
      exit 1
    }
    set free_inv [lsearch -all -inline -not -exact $free_inv $choice]
    set source ""
    set source_distance 0
    dict for {name level} $polarity {
      if {!$level || $name eq "scan_en"} continue
      foreach iterm [[$block findNet $name] getITerms] {
        set d [distance [center $choice] [center [$iterm getInst]]]
        if {$source eq "" || $d < $source_distance} {
          set source $name
          set source_distance $d
        }
      }
    }
    dict set inverters $cluster [list $choice $source $source_distance]
  }
  lassign [dict get $inverters $cluster] inverter source source_distance
  lappend plan [list $latch $gate $inverter $source $index]
  incr index
}

# Connections
# Spares and tie nets are dont_touch, which bars every change to them: it is
# lifted for the change and set again on the spares taken.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::rerouted [$old getName] 1
    lappend ::removed [list [$old getName] $iterm]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::rerouted [$net getName] 1
  puts $::report "  [$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

set removed {}
set done_inverters {}
foreach step $plan {
  lassign $step latch gate inverter source index
  lassign [dict get $inverters [cluster_of $gate]] - - source_distance
  foreach inst [list $gate $inverter] {
    $inst setDoNotTouch 0
  }
  puts $report "[$latch getName]: [$gate getName], [$inverter getName], scan_en from $source ([um $source_distance] um)"
  set enable [[$latch findITerm D] getNet]
  set inverted_name ${eco_net_prefix}scan_en_n_[cluster_of $gate]
  if {[lsearch $done_inverters $inverter] < 0} {
    set inverted [new_net $inverted_name]
    connect $inverter A [$block findNet $source]
    connect $inverter Y $inverted
    lappend done_inverters $inverter
  }
  set gated [new_net ${eco_net_prefix}enable_$index]
  connect $gate A $enable
  connect $gate B [$block findNet $inverted_name]
  connect $gate Y $gated
  connect $latch D $gated
  foreach inst [list $gate $inverter] {
    $inst setDoNotTouch 1
  }
}

# Tie nets keep their dont_touch.
foreach name [dict keys $rerouted] {
  if {[string match ${spare_prefix}*tie_net* $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}
close $report

# Nets to route again, with the pins that each one keeps and lost
proc pin_line {kind net iterm} {
  set box [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  return "$kind $net [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set list [open $::env(FLOW_OUTPUT).nets w]
foreach name [lsort [dict keys $rerouted]] {
  foreach iterm [[$block findNet $name] getITerms] {
    puts $list [pin_line keep $name $iterm]
  }
}
foreach pair $removed {
  puts $list [pin_line lost {*}$pair]
}
close $list
set list [open $::env(FLOW_OUTPUT).spares w]
foreach step $plan {
  puts $list [[lindex $step 1] getName]
}
foreach inverter [lsort -unique $done_inverters] {
  puts $list [$inverter getName]
}
close $list
puts "eco: [llength $plan] gates, [llength $done_inverters] inverters, [dict size $rerouted] nets to route again"

write_stage
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(FLOW_OUTPUT).v
