# release 3.2: the wide-capture derivative's settings, on its own netlist
source flow/grade_l17.tcl

# long arms: in this level's first tree stage the six far loads of one test_mode net lay more than the reach from their
# own centre, so each repeater, placed half way to that centre, left the same six beyond the reach of the next. The chain
# closed on the centre without end (486,000 repeaters in 11 minutes). Such loads are split until each part lies within
# half the reach of its centre, with a repeater for each part
set lifted_arm_split 1

# global routing: after the hold and slew repairs three vertical gcell edges came out over the adjusted capacity by three
# tracks in all, with free tracks left (GRT-9010), two east of the buffer column at (1321, 997) and (1321, 1436) um and
# one at (1991, 1624) um, as releases 2.1 to 3.0 met in their trials. With the repaired pass controller the first
# global route left one more, a vertical edge at (1991, 1156) um on the correlator region's east side, over by one
# track with free tracks left. Metal2 keeps back less again
set layer_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.05 Metal5 0.0}

# transitions: the first layout on the repaired sources had a scan net out of a buffer capture register, rdata[55]
# of u_buf1_lo, routed 524 um, which the route stage's ECO read under its target of 0.637 ns and the flow read at
# 0.708 ns after the long arms (sign-off: 0.790 ns at its driver and 0.802 ns at its far load, over 0.75 ns). The
# transition ECO runs once more after the long arms
set arms_slew_eco 1
