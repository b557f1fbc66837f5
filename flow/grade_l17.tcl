# the wide-capture derivative at 17 lags: the low-power revision's settings, then what differs
source flow/grade_133lp.tcl

# floorplan: a square core at 52% with the final cells, derived from the first placement in a core of 2020 um.
# Its standard cells (1,002,443 um2) grow by release 2.2's share from placement to the final layout (970,049 over
# 909,833 um2), and with the macros (1,060,054 um2) they fill 52% of a square core of 2023.3 um
set core_side 2023.5

# a placement region for the correlator (flow/grid_l17.tcl): its registers and the logic between them, in a band down
# the middle of the compute region, from this far east of the buffer column's edge, where the channels' mouths open, to
# the map pair, and as tall as the correlator's cells need at this density, centred on the core
set correlator_cells u_core.u_corr.*
set correlator_mouth_clearance 110.0
set correlator_density 0.45

# long arms (flow/cts_l17.tcl). In the first layout of this outline sign-off's extraction read three scan_en nets to
# clock gate enables at 0.86 to 1.28 ns, nets of 1 to 1.7 mm whose drivers the slew repairs had already sized up, and
# a 1.2 mm arm of the core clock tree from a buf_8 at 0.433 ns against the 0.375 ns limit; the flow's own estimates
# had read all of them under their limits. So the test pins' nets get a repeater on every arm over this reach, and a
# tree buffer on an arm over the other takes the root's size
set lifted_arm_reach 500.0
set lifted_repeater sg13g2_buf_4
set lifted_arm_split 0

# after the long arms, no second transition ECO (flow/arms_l17.tcl)
set arms_slew_eco 0
set clock_arm_upsize_reach 1000.0
# the repairs after the tree add more of these nets, and a net whose loads lie in the buffer column's channels is
# routed round the SRAMs at up to three times its span (1.7 mm for a span of 0.58 mm, read at 0.774 ns against the flow's
# 0.578 ns), so the routed database also gets a repeater on every test pin net routed over this length (flow/arms_l17.tcl)
set lifted_wire_reach 800.0

# global routing: with the repeaters and the hold repair after them, one vertical gcell edge at (1343, 990) um, east of
# the buffer column between two channel mouths, came out one track over the adjusted capacity with free tracks left
# (GRT-9010), where releases 2.1 and 2.2 met the same in their trials. The correlator's region keeps the other logic
# out of its band, so the 110 um strip beside the column is denser than in release 2.2, and Metal2 keeps back less
set layer_adjustments {Metal2 0.25 Metal3 0.15 Metal4 0.05 Metal5 0.0}

# the first whole sign-off of the release layout read one spare tie net as open (its pins in two parts) in its
# extraction, while LVS and the router found it whole; the same extraction of the final DEF gave the same, and the net
# routed again read whole. The derivative's final stage therefore extracts its DEF the same way and routes such a net
# again (flow/reroute_l17.tcl, scripts/open_nets.tcl)
