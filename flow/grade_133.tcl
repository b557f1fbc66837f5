# the 133 MHz speed grade's settings over flow/config.tcl: the same floorplan, pads, macros, grid, scan and
# tree; what differs is listed here with its reason

# spares: every cell within reach of a group with any one group out of service, which takes about twice as many
# groups as release 1.0's single reach. To stay near 1% of the cell area, a group holds one of each gate and
# no buffer (94 um2 against 185); an ECO of ECO 1's size takes two neighbouring groups
set spare_cells {
  sg13g2_nand2_2 1 sg13g2_nor2_2 1 sg13g2_inv_2 1 sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
}
set spare_pitch 230.0
set spare_rank 2
set spare_added_groups 40
# grid points in the SRAM pairs' pin channels are left out, which keep their own groups: a trial with grid
# groups there too (four in a channel) overflowed global routing at the mouth of a buffer channel, where the
# read buses leave
set spare_skip_channels 1
set spare_added_groups 60
