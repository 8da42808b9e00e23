# Outline, macro rows, taps and pins

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(FLOW_INPUT)
link_design isv
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros by kind
set hold_macros {}
set digest_macros {}
set table_macros {}
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  switch -- [$master getName] {
    fakeram_256x128 { lappend hold_macros $inst }
    fakeram_256x64 { lappend digest_macros $inst }
    fakeregfile_128x64 { lappend table_macros $inst }
  }
}
if {[llength $hold_macros] != 4 || [llength $digest_macros] != 4 || [llength $table_macros] != 2} {
  error "expected 4 hold, 4 digest and 2 table macros, found [llength $hold_macros], [llength $digest_macros] and [llength $table_macros]"
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set hold_macros [lsort -command $by_name $hold_macros]
set digest_macros [lsort -command $by_name $digest_macros]
set table_macros [lsort -command $by_name $table_macros]

# Outline
# The outline is the one frozen with the RTL, so later netlists keep the
# macro rows, pins and trunk where they were. The margin keeps the core origin
# on the 2.16 um grid where rows (0.27 um) and M4 tracks (0.048 um) meet.
lassign $core_outline core_width core_height
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: logic %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $logic_area $macro_area $core_width $core_height [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]

# Macro rows
# Macros sit on the 2.16 um grid in y, so their M4 pins lie on tracks and
# their edges on row boundaries, and on the 0.432 um grid in x (sites and M5).
proc snap {value step} {
  expr {$step * floor($value / $step + 1e-6)}
}
proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
proc place_row {macros x y orientation} {
  global macro_channel
  foreach inst $macros {
    lassign [macro_size $inst] width height
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.432] [snap $y 2.16]] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $macro_channel}]
  }
}

# Hold buffer: one row along the south edge, centred, pins facing west towards
# stage T. The merge stage reads them from the east end of the row.
lassign [macro_size [lindex $hold_macros 0]] hold_width hold_height
set hold_row_width [expr {4 * $hold_width + 3 * $macro_channel}]
set hold_x [expr {$core_lx + ($core_width - $hold_row_width) / 2}]
place_row $hold_macros $hold_x $core_ly R0

# Digest ring: one row along the north edge, in the east half beside the
# digest stages, pins facing west. It slides west where the half is too narrow.
lassign [macro_size [lindex $digest_macros 0]] digest_width digest_height
set digest_row_width [expr {4 * $digest_width + 3 * $macro_channel}]
set east_half [expr {$core_width / 2}]
set digest_x [expr {$core_ux - $east_half + max(0.0, ($east_half - $digest_row_width) / 2)}]
set digest_x [expr {min($digest_x, $core_ux - $digest_row_width - $macro_channel)}]
set digest_y [expr {$core_ly + [snap [expr {$core_height - $digest_height}] 2.16]}]
place_row $digest_macros $digest_x $digest_y R0

# Tracker and slot-pointer RAMs: a column west of the hold row, stacked in
# name order from the top and mirrored so that their pins face east into
# stage T, which lies between them and the hold row.
lassign [macro_size [lindex $table_macros 0]] table_width table_height
set stage_t_width 20.0
set table_x [expr {$hold_x - $stage_t_width - $table_width}]
# The pitch is a whole number of 2.16 um steps, so both tables stay on the
# grid and the channel between them stays near macro_channel.
set table_y [snap [expr {$core_ly + ($core_height - 2 * $table_height - $macro_channel) / 2}] 2.16]
set table_pitch [expr {2.16 * round(($table_height + $macro_channel) / 2.16)}]
foreach inst [lreverse $table_macros] {
  place_macro -macro_name [$inst getName] -location [list [snap $table_x 0.432] $table_y] -orientation MY
  $inst setPlacementStatus FIRM
  set table_y [expr {$table_y + $table_pitch}]
}

# Taps and keep-outs
# Rows stop 2 um short of every macro, which keeps cells out of the halo.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Ingress on the west edge, egress on the east, the request port and the APB
# on the north, clock and reset at the south-west corner, test on the south.
# Every pin stays where release 1.1 put it, since the chip is floorplanned
# around them: flow/pins.tcl holds that release's pins, written from its LEF
# by scripts/pin_list.py. Placed afresh, 1,309 of the 1,326 pins moved with
# the netlist of the SRAM clock gates.
source [file join [file dirname [info script]] pins.tcl]

report_design_area
write_stage
