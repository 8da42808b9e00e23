# Bad floorplan for the floorplan checks: the top tenth of the core and its rows taken off

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 10}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $cut} {
    odb::dbRow_destroy $row
  }
}
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] $cut]
puts "took the core above [expr {$cut / 1000.0}] um off"

write_db $::env(FLOW_OUTPUT).odb
