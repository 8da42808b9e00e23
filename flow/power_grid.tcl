# Power grid: M1 rails, straps up to a mesh on M8 and M9, M5 over the macros

source [file join [file dirname [info script]] common.tcl]

read_stage

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails follow the rows on M1, doubled on M2 for the vias upwards. M5 and M6
# straps every 5.4 um (20 rows) tap the rails, M7 gathers them every 10.8 um,
# and the mesh on M8 and M9 repeats every 6.25 um so that each net meets the
# 50 um bump grid on M9. The supply pins of the block are the M9 straps.
# We keep the mesh this dense because M8 and M9 are thin for top metal (about
# 0.4 ohm a square) and carry no signals. At a 25 um pitch the current spread
# from each bump along a few straps, and the drop under the table RAMs, which
# stand between two VDD bump columns, was 3.5% of the supply.
# pdngen wants a pair of straps to fit twice into the pitch, so the spacing
# is 1.525 um (the wide-metal rule asks for 1 um). VDD straps then lie 75 nm
# west of the VDD bump centers, still under the pads.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 4.0

# Vias
# V6 and V8 arrays are spread to the pitches that the DRC deck asks for, since
# pdngen packs their cuts closer than the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros bring VDD and VSS as M4 bars across their width. M5 straps over
# each macro join the bars and reach the M6 straps of the core grid above.
# The grid keeps the core straps 1 um off each macro, inside the 2 um row
# keep-out, so that the rails beside the macro still get their vias.
define_pdn_grid -name macros -macro -cells {fakeram_.* fakeregfile_.*} -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage
