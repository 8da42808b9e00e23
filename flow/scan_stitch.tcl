# Scan chains stitched by location after global placement

source [file join [file dirname [info script]] common.tcl]

read_stage

set block [ord::get_db_block]

# Clock domains
# A flop belongs to the clock port that its clock pin reaches, and each
# domain has its own range of chains.
# Spare flops, added after the stitching, never join a chain.
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match $spare_prefix* [$inst getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chains"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within a domain
# The domain's flops are cut into as many strips, by x, as it has chains, each
# strip holding the same count. A chain climbs the west half of its strip and
# comes back down the east half, so it starts and ends near the south edge
# with the test pins.
proc order_strip {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  return [concat $west $east]
}

dict for {port span} $scan_chains {
  lassign $span first_chain last_chain
  if {![dict exists $flops $port]} {
    error "no scan flops on clock $port"
  }
  set members [lsort -integer -index 1 [dict get $flops $port]]
  set count [expr {$last_chain - $first_chain + 1}]
  set total [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    set chain [expr {$first_chain + $k}]
    set strip [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set ordered [lmap member [order_strip $strip] { lindex $member 0 }]

    # Chain input
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [[lindex $ordered 0] findITerm SI] connect $input_net

    # Links
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set previous [[[lindex $ordered [expr {$i - 1}]] findITerm QN] getNet]
      [[lindex $ordered $i] findITerm SI] connect $previous
    }

    # Chain output
    # The RTL ties scan_out low through a port buffer, which now takes the
    # last flop instead.
    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set last_net [[[lindex $ordered end] findITerm QN] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $last_net
      }
    }
    puts [format "scan chain %2d: %5d flops on %s, from %s to %s" $chain [llength $ordered] $port \
      [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  }
}

# Test input buffers
# Their names keep no brackets. A parasitics file reads those as a bus index,
# and sign-off's timing then found these nets without wires.
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
  }
}

# Cells left without a load
# The tie cell and buffers that drove scan_out now drive nothing.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}

write_stage
