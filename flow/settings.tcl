# Kit and flow settings, by stage

# Kit
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap name $macro_names { string cat $lef_dir/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Liberty of the three thresholds at one corner (SS, TT or FF), RVT first
set thresholds {RVT LVT SLVT}
proc corner_libs {corner} {
  global lib_dir thresholds
  set files {}
  foreach flavor $thresholds {
    lappend files \
      $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  return $files
}

# Synthesis
# Every flop must have a scan twin (DFFHQN to SDFH), so the flops with Q and
# the falling-edge flops are barred. Scan flops come in by swap, and ICGx1 is
# the only clock gate that synthesis infers. DLLx1 serves the latches of the
# SRAMs' clock gates, the only latches of the RTL. The x1p and xp cells crowd
# pins.
set clock_gate_cell ICGx1_ASAP7_75t_R
set synchronizer_modules {isv_sync isv_reset_sync}
# Cells of the synchronizer instances, which stay off the scan chains
set synchronizer_cells {u_core_reset[./]* u_apb_reset[./]* u_host.u_sync_request[./]* u_host.u_sync_status[./]*}
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLLx2* DLLx3* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Floorplan
# The outline was sized at the RTL freeze for cells and macros to fill 52% of
# a core 1.4 times as wide as tall, with whole rows and sites on each side.
set core_utilization 0.52
set core_aspect 1.4
set core_outline {223.128 159.3}
set core_margin 2.16
set macro_channel 9.0
set macro_halo 2.0

# Placement
set place_density 0.60
set egress_band_width 10.0

# Scan
# Chains 0 to 14 hold the core registers and chain 15 the APB registers, as
# the constraints of the test ports assume.
set scan_chains {clk {0 14} pclk {15 15}}

# Spare cells
# Clusters of spare cells for metal-only ECOs, named spare.cNN_* on the
# regular grid and spare.eNN_* beside a macro's control pins. The grid's
# pitch keeps every standard-cell site within spare_reach (um) of a cluster's
# centre, and a grid cluster within spare_merge of a macro's cluster gives way
# to it. A cluster holds the gates of spare_cluster (kind and count) and the
# macros' clusters twice as many gates and spare_edge_flops flops. Every input
# is tied low by a tie cell of the cluster, at most spare_tie_loads inputs to
# a tie cell, and every output is left open. The spares are RVT, the
# threshold of most of the logic.
set spare_prefix spare.
set spare_reach 25.0
set spare_merge 10.0
set spare_flavor R
set spare_cluster {
  INVx2 2 NAND2x1 1 NOR2x1 1 AND2x2 2 OR2x2 1 AOI21x1 1 OAI21x1 1 AO22x1 2 XOR2x1 1 BUFx4 1 SDFHx1 1
}
set spare_flop SDFHx1
set spare_edge_flops 2
set spare_tie TIELOx1
set spare_tie_loads 24

# Clock tree
# The trunk and the upper levels of the tree route on M6 and M7, the layers
# with the lowest resistance below the mesh. The clock's buffers are SLVT:
# the strongest for the trunk and the taps, and the middle sizes for the
# leaf levels, which the tree builder aims at 40 ps of slew (at 45 ps, with
# smaller taps, the leaf buffers under one tap read 54 ps once routed).
# Against LVT they take about 6 ps less a trunk stage at SS and about a sixth
# less at each leaf level, which pays for the fifth buffer that the trunk's
# shorter nets need to the farthest taps, and costs a few hundred cells of
# SLVT. A clock gate drives at most 8 registers within 12 um, and the ECO
# upsizes one whose registers see more than 50 ps. A balance buffer in front
# of a tap adds 20 to 27 ps, and a tap gets one while its registers are 18 ps
# or more earlier than the latest tap's: with 25 ps a tap may stay 25 ps
# early, and with 12 ps a buffer took a tap 15 ps past the latest. The AND
# gates of the SRAMs' clock gates stand at their pins and drive the pins'
# 25 fF themselves, so they are the strongest of SLVT.
set trunk_layers M6-M7
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx24_ASAP7_75t_SL
set macro_clock_gate AND2x6_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_taps 36
set clock_slew_aim 40
set clock_skew_aim 50
set gate_span 12.0
set gate_fanout 8
set balance_buffer BUFx2_ASAP7_75t_L
set balance_step 18
set balance_rounds 10
set clock_gate_slew 50
set tap_load_buffer BUFx12_ASAP7_75t_SL
# On sign-off's extraction of the routed wires, the taps of the south
# branch's repeaters (east and east_far) came out 13 to 25 ps after their
# estimate on placement, and the others 2 to 9 ps after it, in R6 and in the
# trials R7a and R7b. The tap balance counts them this much later, so that
# it gives them no buffer that the routed wires make up for: the insertion
# at SS fell from 344.8 to 334.7 ps (R7b to R7).
set south_branch_repeaters {east east_far}
set south_branch_lag 10

# Timing repair
# Every repair from the clock tree on aims setup at 45 ps of slack. Without
# an aim, R6a's new netlist came out of the same repairs at +39.8 ps where
# R5's had come out at +79.5 ps. Routing and the ECO add to the aim: 45 ps
# gave +113.0 ps at sign-off's extraction (R6f) and 85 ps +132.4 ps (R6e),
# for the same power.
set setup_margin 45

# Routing
# Signals stay on M1 to M7, and M1 holds the cell pins and rails, so routes
# start on M2. Clock nets above the leaves take the trunk layers. M8 and M9
# carry the supply mesh.
set signal_layers M2-M7
set clock_layers $trunk_layers
set supply_layers {M8 M9}

# Extraction
# The technology LEF gives the cuts no resistance, and extraction would take
# the vias as shorts. They get the platform's values, in ohms a cut.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# ECO
# A tap whose registers are 36 ps or more earlier than the latest tap's on
# sign-off's extraction gets another balance buffer.
set eco_balance_gap 36
# Hold is repaired to 14 ps of slack on sign-off's extraction of the routed
# wires, with both corners loaded. With 10 ps, R4 came out of sign-off at
# +11.4 ps, and with 13 ps R5 came out at +13.2 ps and R6a at +13.0 ps.
set hold_margin 14

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
