# Global placement, timing-driven

source [file join [file dirname [info script]] common.tcl]

read_stage

# Port buffers
# Each switching port gets a buffer of its own near its pin.
buffer_ports

# Egress band
# The egress unit and the buffers of its ports are held in a band along the
# east edge while the cells are spread. Left free, its 1,100 registers
# followed the merge into the middle of the core in some draws, and out_ready,
# which enables all of them, then missed by up to 85 ps. The region is a fence
# for every other cell, and later repairs add cells that join no group, so it
# is removed once global placement is done.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_start [expr {[$core xMax] - round($egress_band_width * [$block getDbUnitsPerMicron])}]
set region [odb::dbRegion_create $block egress_band]
odb::dbBox_create $region $band_start [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region egress_band]
foreach bterm [$block getBTerms] {
  if {[string match out_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getGroup] eq "NULL"} {
        $group addInst [$iterm getInst]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_egress.* [$inst getName]] && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
puts "egress band: [llength [$group getInsts]] cells east of x = [ord::dbu_to_microns $band_start] um"

global_placement -timing_driven -routability_driven -density $place_density {*}[tool_options global_placement]
odb::dbRegion_destroy $region

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_stage
