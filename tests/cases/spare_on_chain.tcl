# Bad placement for the chain check: a spare flop stitched into a chain,
# between a flop of the chain and the one before it

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_stage

set block [ord::get_db_block]
set spare [$block findInst ${spare_prefix}c10_sdfh_0]
if {$spare eq "NULL"} {
  error "spare ${spare_prefix}c10_sdfh_0 not found"
}
# The first flop whose scan input comes from another flop's output
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} continue
  set link [[$inst findITerm SI] getNet]
  if {$link eq "NULL"} continue
  set driver [$link getFirstOutput]
  if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    set flop $inst
    break
  }
}
set tie [[$spare findITerm SI] getNet]
$tie setDoNotTouch 0
[$spare findITerm SI] disconnect
$tie setDoNotTouch 1
[$spare findITerm SI] connect $link
set stitched [odb::dbNet_create $block spare_chain_link]
[$spare findITerm QN] connect $stitched
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $stitched
puts "stitched [$spare getName] in front of [$flop getName]"

write_db $::env(FLOW_OUTPUT).odb
