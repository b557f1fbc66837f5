set design octa_chip
set build $::env(FLOW_BUILD)

# floorplan
# the core side is frozen from the first full pass: its final standard cells (954,391 um2) and the
# macros (1,060,054 um2) fill 52% of a square core of 1968.2 um
set core_utilization 0.52
set core_side 1968.5
set site CoreSite
set pad_ring_offset 140.0
set core_to_pads 60.0
# the longest pad side keeps a tenth of a pad between pads for fillers, so that no two pads abut
set pad_side_fill 1.1

# pads, from south to north on the west and east sides and from west to east on the others
set pads(west) {
  u_pad_link_data_0 u_pad_link_data_1 u_pad_link_data_2 u_pad_link_data_3 u_pad_vdd_w
  u_pad_link_data_4 u_pad_link_data_5 u_pad_link_data_6 u_pad_iovss_w
  u_pad_link_valid u_pad_link_clk u_pad_link_start u_pad_link_stall u_pad_iovdd_w
  u_pad_link_data_7 u_pad_link_data_8 u_pad_link_data_9 u_pad_link_data_10 u_pad_vss_w
  u_pad_link_data_11 u_pad_link_data_12 u_pad_link_data_13
}
set pads(north_west_half) {
  u_pad_link_data_14 u_pad_link_data_15 u_pad_link_data_16 u_pad_link_data_17 u_pad_link_data_18
  u_pad_link_data_19 u_pad_link_data_20 u_pad_link_data_21 u_pad_link_data_22 u_pad_link_data_23
}
set pads(north_east_half) {
  u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n u_pad_iovss_n u_pad_vdd_n1 u_pad_vss_n1
}
set pads(east) {
  u_pad_vdd_e0 u_pad_map_data_0 u_pad_map_data_1 u_pad_vss_e0 u_pad_map_data_2 u_pad_map_data_3
  u_pad_iovss_e u_pad_map_valid u_pad_iovdd_e u_pad_map_data_4 u_pad_map_data_5 u_pad_vdd_e1
  u_pad_map_data_6 u_pad_map_data_7 u_pad_vss_e1
}
set pads(south) {
  u_pad_vdd_s u_pad_ring_clk u_pad_ring_sel u_pad_ring_in u_pad_ring_out u_pad_iovss_s
  u_pad_core_clk u_pad_iovdd_s u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_vss_s
}
set pad_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set pad_corner sg13g2_Corner
set bond_pad bondpad_70x70
set port_pin_layer Metal5

# macros
set buffer_pairs {
  {*.u_buf0_hi.u_macro *.u_buf0_lo.u_macro}
  {*.u_buf1_hi.u_macro *.u_buf1_lo.u_macro}
  {*.u_buf2_hi.u_macro *.u_buf2_lo.u_macro}
}
set map_pair {*.u_map_hi.u_macro *.u_map_lo.u_macro}
set link_strip 150.0
set pin_channel 80.0
set macro_halo 4.0

# routing
set signal_layers Metal2-Metal5

# power grid
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# scan
set scan_chains 4
set scan_head_pads {u_pad_link_data_0 u_pad_link_data_1 u_pad_link_data_2 u_pad_link_data_3}
set scan_tail_pads {u_pad_map_data_0 u_pad_map_data_1 u_pad_map_data_2 u_pad_map_data_3}
set scan_exclude {*stage1_q*}
set scan_cells {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_mux sg13g2_mux2_1
set scan_hop_gate sg13g2_and2_1
set scan_column_width 60.0
set scan_domain_order {u_pad_link_clk u_pad_ring_clk u_pad_core_clk}

# placement: the target density is the cells' average share of the free rows at global placement (about 32%)
# plus this margin, which holds the tree, the repairs and the spare groups that come later (about 4 points)
# with room to spare, and keeps the placer from packing the logic into dense islands
set place_density_margin 0.10
set derate 0.05

# spare cells: one group of these (master count), all inputs held low by its own tie cells; there are no spare
# flops, since one with its clock pin tied is an unclocked register to the constraint checks, and one on a clock
# would join the tree
set spare_cells {
  sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_inv_2 2 sg13g2_mux2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_xor2_1 1 sg13g2_buf_4 2
}
set spare_tie sg13g2_tielo
# the library's fanout limit
set spare_tie_loads 8
set spare_pitch 300.0
set spare_reach 250.0
# the rows are sampled at this step for the farthest point from any group
set spare_row_step 10.0
# groups placed after the grid and channel ones stop short of the reach, since later legalizing moves cells
set spare_reach_margin 15.0
# those groups are added until every row point is within reach of this many groups, or this many are added
set spare_rank 1
set spare_added_groups 20
# grid points this close to a macro are left out, and with spare_skip_channels those in a macro pair's pin
# channel, which has groups of its own
set spare_grid_halo $macro_halo
set spare_skip_channels 0

# cells that no repair may use: pads, the clock gates that the RTL instantiates, and the kit's latch gates
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# leaves within the library's fanout limit of 8
set clock_cluster_size 8
set clock_max_skew 0.15
# the srams' clock pins are fed from this pad on a branch of their own, which reaches them about 1.1 ns (slow
# corner) ahead of the registers: their inputs need 0.95 ns of hold there, and the read path gains the same
set sram_clock_pad u_pad_core_clk
# hold slack kept in hand at every corner and mode, which the SRAM inputs need
set hold_margin 0.1
# slew repair: the share (percent) of each transition limit that repair_design keeps in hand against the
# estimated wires, and whether the global-route stage repairs the limits once more on the routed estimates, with its
# own margin;
# the releases at 8.503 ns use neither, and the speed grade sets both for its transition limits
set repair_slew_margin 0
set groute_repair_design 0
set groute_slew_margin 0
# the routed ECO for transitions (flow/slew_eco.tcl): the data limit, and the share of it (percent) that the flow's
# extraction must keep below; 0 runs no ECO
set route_slew_limit 0.0
set route_slew_margin 0
# whether the ECO also lifts the case analysis on repair_lifted_ports, to reach the nets that the modes hold
set route_slew_lift 0
# rounds of the ECO while a net is left over the limit
set route_slew_rounds 1
# whether the cut layers keep the technology LEF's resistance in estimates and extraction (read_wire_rc)
set cut_resistance_from_lef 0
# ports whose case analysis the slew repair lifts: a net that every mode holds constant gets no estimated wire, so
# repair_design never sees its slew; the grade lists test_mode and scan_en
set repair_lifted_ports {}
# longest span (um) from a cell of the srams' clock branch to a buffer that it drives; a longer arm gets a
# repeater at its middle. 0 leaves the branch as the tree builder makes it
set sram_clock_arm_reach 0

# global routing: capacity kept back on the crowded lower layers, which shortens detailed routing; Metal3 keeps
# more than usual, since the read buses leave the buffer column between its pairs on it and on Metal5,
# and Metal2 and Metal4 give up less where they turn north and south at the channel mouths
set layer_adjustments {Metal2 0.45 Metal3 0.15 Metal4 0.1 Metal5 0.0}
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# decap in this share of the row space left free after repair, largest cell first; the rest gets plain fill
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.7
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# a speed grade's own settings, over these
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source flow/grade_$::env(FLOW_GRADE).tcl
}
