# FLOORPLAN
set core_utilization 0.53
set frozen_die_side 2341.0        ;# um, fixed at RTL freeze by the west edge's 21 pads
set growth_after_scan 1.20       ;# clock tree, repair and hold buffers, upper end of 15 to 20%
set sealring_offset 70.0         ;# die edge to the bond pads, room for the seal ring
set bondpad_master bondpad_70x70
set corner_master sg13g2_Corner
set io_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                       sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set core_site CoreSite

# SCAN
set scan_enable_pad u_pad_scan_en
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# SCAN CHAINS
set scan_chains 8
set scan_in_pad u_pad_in_data_%d
set scan_out_pad u_pad_out_data_%d
set functional_data_inputs {in_data* spi_mosi spi_cs_n}
set port_clocks {in_clk spi_sclk clk_half}
# Chain k starts at the k-th head (flop group 0) and ends at the k-th tail (group 3).
set scan_chain_heads {
  u_core.u_reg_bank.start_phase_value[0][0] u_core.u_reg_bank.start_phase_value[0][1]
  u_core.u_reg_bank.start_phase_value[1][0] u_core.u_reg_bank.start_phase_value[1][1]
  u_core.u_reg_bank.start_phase_value[2][0] u_core.u_reg_bank.start_phase_value[2][1]
  u_core.u_reg_bank.start_phase_value[3][0] u_core.u_reg_bank.start_phase_value[3][1]
}
set scan_chain_tails {
  u_core.u_framer.queue_number[0][0] u_core.u_framer.queue_number[1][0]
  u_core.u_framer.queue_number[2][0] u_core.u_framer.queue_number[3][0]
  u_core.u_framer.queue_number[4][0] u_core.u_framer.queue_number[5][0]
  u_core.u_framer.queue_number[6][0] u_core.u_framer.queue_number[7][0]
}
set shift_group_muxes {*u_group_mux0.u_cell *u_group_mux1.u_cell *u_group_mux2.u_cell *u_group_mux3.u_cell}
# Test-mode clock muxes of the other domains, by the group whose clock they take in test mode
set domain_muxes {
  0 {*u_in_clk_mux.u_cell *u_spi_clk_mux.u_cell *u_in_clk_fall_mux.u_cell}
  3 {*u_clk_half_mux.u_cell *u_out_clk_fall_mux.u_cell}
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_buffer_master sg13g2_buf_1
set synchronizer_first_stage {*sync*.stage1*}
set chain_balance 0.05           ;# longest against shortest chain

# POWER RING
# Ring lines are wider than 5 um, so both rings keep 5 um between lines (TopMetal2 wide-line rule).
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 6.0
set ring_pad_gap 14.0            ;# ring to the inner pad edge, for the pad straps

# MACROS
set macro_channel 40.0           ;# least gap between macros, and between macros and the core edge
set pin_channel 80.0             ;# logic channel between the pin edges of a facing pair
set macro_halo 10.0
set output_strip 60.0            ;# free rows along the east core edge for the output registers
set mouth_depth 160.0            ;# um of thinned cells west of the coefficient pair
set mouth_density 40             ;# percent
set schedule_master RM_IHPSG13_1P_256x64*
set frame_master RM_IHPSG13_2P_256x32*

# GRID
set rail_width 0.44
set sram_cells {RM_IHPSG13_.*}
set strap_width 4.0
set strap_pitch 100.0
set sram_strap_width 3.0
set sram_strap_pitch 20.0

# CLOCK TREE
# The trunk from the clk pad is built by hand on the upper signal layers; the tree builder
# makes the group trees below the muxes at the distribution point.
set trunk_buffer sg13g2_buf_16
set trunk_buffer_spacing 250.0   ;# um of trunk wire a buffer drives
set trunk_layers Metal4-Metal5
set tree_cluster_size 8          ;# the library's fanout limit
set tree_max_skew 0.12
set balance_buffer sg13g2_buf_2
set balance_step 0.12            ;# ns a balance buffer adds at slow
set stagger_buffer sg13g2_buf_2
set stagger_gap 2.0              ;# ns between shift windows at either corner
set stagger_margin 0.15          ;# for routing, taken before any credit for common paths
set hold_margin 0.1              ;# SRAM inputs need it at the fast corner
set hold_buffer_share 0.08       ;# of cell area

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
# Share of each layer's tracks that global routing holds back for the detailed router:
# crowding Metal2 slows detailed routing most.
set layer_adjustments {Metal2 0.55 Metal3 0.45 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10            ;# percent below the allowed ratios
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PLACEMENT
set place_density 0.60

# RELEASE 2.0
# The spare control clusters of release 2.0 sit at the register centroids of the units that take
# most changes, and its clock trees are built from buffers no larger than buf_8, for power.
set spare_anchor_units {}
set tree_buffers {}
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "2.0"} {
  set spare_anchor_units {u_core.u_reg_bank.* u_core.u_datapath.u_zone_scheduler.*}
  set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
}
