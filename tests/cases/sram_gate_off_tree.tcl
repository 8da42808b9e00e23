# Bad clock tree for the clock checks: one SRAM clock gate's AND gate swapped
# for an OR gate of the same pins, which the tree's trace does not follow

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_stage

set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match AND2* $master] || [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set gate $inst
    }
  }
  if {$gate ne ""} break
}
if {$gate eq ""} {
  puts "no SRAM clock gate found"
  exit 1
}
$gate swapMaster [[ord::get_db] findMaster [regsub {^AND2x[0-9]+} [[$gate getMaster] getName] OR2x6]]
puts "[$gate getName] is now [[$gate getMaster] getName]"

write_db $::env(FLOW_OUTPUT).odb
