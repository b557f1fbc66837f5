# releases 3.2 and 3.3: the wide-capture derivative's settings, on its own netlist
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
# track with free tracks left. Metal2 keeps back less again. With the start buffer's repair the same edge came out one
# track over once more, below the SW corner of u_map_lo, where a dozen repair buffers sit under the macro and their
# nets climb its west side. Keeping back less on Metal2 (0.10) left the edge at 4 tracks, so its capacity there is
# mostly Metal4's, which now keeps back nothing
set layer_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.0 Metal5 0.0}

# transitions: the first layout on the repaired sources had a scan net out of a buffer capture register, rdata[55]
# of u_buf1_lo, routed 524 um, which the route stage's ECO read under its target of 0.637 ns and the flow read at
# 0.708 ns after the long arms (sign-off: 0.790 ns at its driver and 0.802 ns at its far load, over 0.75 ns). The
# transition ECO runs once more after the long arms
set arms_slew_eco 1

# via resistance: the platform's wire values give each cut a tenth of the technology LEF's resistance (2 against
# 20 ohm on Via1 to Via4), while sign-off extracts with the LEF's. On the first layout of the start buffer's repair the
# flow read a 2.2 mm BIST address net (an inv_16 to two SRAM repeaters) at 0.297 ns, and sign-off at 0.848 ns, over
# 0.75 ns; with the LEF's cuts the flow read 0.735 ns, and a ring clock arm 0.413 ns for sign-off's 0.445 ns (limit
# 0.375 ns). Estimates, repairs and the transition ECO take the LEF's cuts in this level
set cut_resistance_from_lef 1
