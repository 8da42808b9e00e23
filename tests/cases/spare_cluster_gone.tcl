# Bad placement for the spare checks: one grid cluster of spares removed,
# which leaves the sites around it without a cluster in reach

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_stage

# dont_touch comes off every cell and net of the cluster first: a cell on a
# dont_touch net can't be removed, nor a net on a dont_touch cell.
set block [ord::get_db_block]
set cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] ${spare_prefix}c10_*]
set nets [lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] ${spare_prefix}c10_*]
foreach name $cells {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach name $nets {
  odb::dbNet_destroy [$block findNet $name]
}
set removed 0
foreach name $cells {
  odb::dbInst_destroy [$block findInst $name]
  incr removed
}
puts "removed the $removed cells of spare cluster c10"
if {!$removed} {
  error "spare cluster c10 not found"
}

write_db $::env(FLOW_OUTPUT).odb
