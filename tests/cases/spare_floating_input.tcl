# Bad placement for the spare checks: one input of a spare gate taken off
# its tie net and left floating

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_stage

set inst [[ord::get_db_block] findInst ${spare_prefix}c05_nand2_0]
if {$inst eq "NULL"} {
  error "spare ${spare_prefix}c05_nand2_0 not found"
}
set net [[$inst findITerm B] getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
puts "left input B of [$inst getName] floating"

write_db $::env(FLOW_OUTPUT).odb
