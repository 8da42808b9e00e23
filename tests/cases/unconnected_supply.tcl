# Bad placement for the floorplan checks: one flop's VDD pin left open

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_stage

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "opened VDD of [$inst getName]"
    break
  }
}

write_db $::env(FLOW_OUTPUT).odb
