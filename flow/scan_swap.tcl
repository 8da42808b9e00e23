# Scan flops in place of the plain ones

source [file join [file dirname [info script]] common.tcl]

read_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops
# Each DFFHQNx1-3 becomes the SDFH of the same size and threshold, with the
# same name. The synchronizers' flops stay plain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavor]} {
    continue
  }
  if {[is_synchronizer_cell $name]} {
    incr kept
    continue
  }
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] ${name}.scan]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"

# Clock gates
# Their test enable follows scan_en, so gated registers shift too.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test [$inst findITerm SE]
    $test disconnect
    $test connect $scan_enable
    incr gates
  }
}
puts "scan swap: $gates clock gates enabled by scan_en"

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

write_stage
