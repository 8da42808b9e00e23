# Derates and electrical limits by corner, shared by every mode

set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
  set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && [regexp -nocase {^(ff|bc|fast)} $::env(SIGNOFF_CORNER)]} {
  set corner_role fast
} elseif {[info exists ::env(SIGNOFF_CORNER)] && [regexp -nocase {^(tt|tc|typ)} $::env(SIGNOFF_CORNER)]} {
  set corner_role typical
}

# Cells and nets
# The slow corner carries 5% for aging on top of 5% OCV on cell delays. At the
# fast corner we check hold with the capturing clock's cells 3% later still.
switch -- $corner_role {
  slow {
    set_timing_derate -late -cell_delay 1.10
    set_timing_derate -late -net_delay 1.05
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
  }
  fast {
    set_timing_derate -late -clock -cell_delay 1.08
    set_timing_derate -late -clock -net_delay 1.05
    set_timing_derate -late -data -cell_delay 1.05
    set_timing_derate -late -data -net_delay 1.05
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
  }
  default {
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -net_delay 1.05
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
  }
}

# Macros
# The SRAMs have typical views only, so they get 10% either way at every corner.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# Transitions
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]
set_max_transition -data_path 100 [all_clocks]
