# Bad floorplan for the floorplan checks: the first hold macro turned upside down

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_stage

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R180"
    break
  }
}

write_db $::env(FLOW_OUTPUT).odb
