# ECO 1, final database: the routed nets' wiring drawn into the connected
# database, which keeps every attribute that a DEF does not carry

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set encoder [odb::dbWireEncoder]
set nets 0
set wire NULL
proc finish {} {
  if {$::wire ne "NULL"} {
    $::encoder end
  }
}
set handle [open $::env(ECO_WIRING)]
while {[gets $handle line] >= 0} {
  set fields [split $line]
  switch [lindex $fields 0] {
    net {
      finish
      set net [$block findNet [lindex $fields 1]]
      if {$net eq "NULL"} {
        puts "FAIL: no net [lindex $fields 1]"
        exit 1
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
      incr nets
    }
    path {
      lassign $fields - layer x1 y1 x2 y2
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x1 $y1
      $encoder addPoint $x2 $y2
    }
    via {
      lassign $fields - layer x y name
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia [$tech findVia $name]
    }
    rect {
      lassign $fields - layer x y dx1 dy1 dx2 dy2
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x $y
      $encoder addRect $dx1 $dy1 $dx2 $dy2
    }
    default {
      puts "FAIL: wiring line can't be read: $line"
      exit 1
    }
  }
}
finish
close $handle
puts "eco final: wiring of $nets nets drawn"

write_stage
write_verilog -remove_cells [concat $tap_cell $filler_cells] $::env(FLOW_OUTPUT).v
