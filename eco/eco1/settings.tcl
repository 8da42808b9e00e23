# ECO 1 settings

# Gates
# The latches of the twelve SRAM clock gates, and the spare kinds that gate
# their enables.
set eco_latch_pattern *_clock_gate.enable_latched*
set eco_gate_count 12
set eco_and_cell AND2x2
set eco_inv_cell INVx2
set eco_net_prefix eco1_

# scan_en's buffer tree, through which its polarity is traced
set eco_tree_cells {^(BUF|INV|CKINV|HB)}

# Routing
# The ECO's nets stay below the clock trunk and the supply mesh.
set eco_layers M2-M5

# Kept wire above eco_layers, which five of the enables have on M6, is held
# by blockages on eco_blocked_layers within eco_block_reach (um) of each
# routed net's pins. Each shape already there sits in a hole of the blockage,
# eco_hole_margin (um) wider than the shape on each side, which leaves no
# room for a new wire with its spacing.
set eco_blocked_layers {V5 M6}
set eco_hole_margin 0.08
set eco_block_reach 3.0
