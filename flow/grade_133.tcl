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

# transition limits: the grade's constraints hold data transitions to 0.75 ns and clock transitions to 0.375 ns
# (Timing constraints, section Transition limits of the 133 MHz grade). repair_design keeps 10% of each limit
# in hand, so that a transition that the estimated wires read just under the limit stays under it once the
# wires are routed and extracted, and repairs again at global route, where the routed estimates first show the
# detours around the macros
set repair_slew_margin 10
set groute_repair_design 1
set groute_slew_margin 10
# after routing, an ECO on the extracted wires (flow/slew_eco.tcl) makes the drivers stronger where a net reads over
# the data limit less 15%: in the first layout without it, sign-off's extraction read six pins on three long nets
# of inv_1 pairs at 0.754 to 0.790 ns, 12 to 14% over the flow's own extraction (0.677 to 0.696 ns), and those nets
# had passed the global route's estimate with 10% in hand. A margin of 25% at global route instead added 368
# buffers there and left a gcell edge over its capacity after the repair
set route_slew_limit 0.75
set route_slew_margin 15
# test_mode and scan_en are held by case analysis in every mode, so the wires of their nets are not estimated and
# repair_design leaves them alone: in release 2.1's first layout the test_mode net to the clock multiplexers and the
# scan output multiplexers (1.85 mm from its inverter) reached 0.779 ns. The slew repair lifts their case analysis
set repair_lifted_ports {test_mode scan_en}
# the srams' clock branch fans out from one buffer to four leaf buffers up to 1.1 mm away; the farthest leaf
# buffer's input reached 0.532 ns in the same layout, over the 0.375 ns clock limit. A tree builder's limit on
# the distance between buffers made the branch six levels deep and cost the read paths 0.55 ns, so only the long
# arms get a repeater
set sram_clock_arm_reach 700
# global routing: the grade's slew repair adds about 600 buffers, many of them round the buffer column, and in four
# trials one vertical gcell edge at a buffer pair's channel mouth came out one track over the adjusted capacity,
# with free tracks left (GRT-9010). Reserving less of Metal4 alone or of Metal2 alone moved the edge elsewhere;
# reserving less of both left no edge over
set layer_adjustments {Metal2 0.35 Metal3 0.15 Metal4 0.05 Metal5 0.0}
