set design octa_chip
set build $::env(FLOW_BUILD)

# floorplan
set core_utilization 0.52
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

# placement
set place_density 0.60
set derate 0.05
