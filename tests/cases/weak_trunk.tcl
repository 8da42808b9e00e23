# Bad clock tree for the clock checks: the spine repeater cut down to a small buffer

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_stage

set inst [[ord::get_db_block] findInst clk_spine]
$inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "clk_spine is now [[$inst getMaster] getName]"

write_db $::env(FLOW_OUTPUT).odb
