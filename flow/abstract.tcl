# LEF abstract of the routed block, before its obstructions are redrawn

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $::env(FLOW_INPUT)

# Every layer in use is blocked over the whole die, and the pins keep their
# shapes. scripts/abstract_lef.py then keeps M1 to M7 and draws M8 from the
# mesh, so that the chip can reach the M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).raw.lef
