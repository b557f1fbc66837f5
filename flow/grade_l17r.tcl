# release 3.2: the wide-capture derivative's settings, on its own netlist
source flow/grade_l17.tcl

# long arms: in this level's first tree stage the six far loads of one test_mode net lay more than the reach from their
# own centre, so each repeater, placed half way to that centre, left the same six beyond the reach of the next. The chain
# closed on the centre without end (486,000 repeaters in 11 minutes). Such loads are split until each part lies within
# half the reach of its centre, with a repeater for each part
set lifted_arm_split 1
