# the low-power revision of the 133 MHz grade: the grade's settings, then what differs
source flow/grade_133.tcl

# global routing: as in the grade's trials, one vertical gcell edge east of a buffer pair's channel mouth came out one
# track over the adjusted capacity with free tracks left (GRT-9010, at (1318, 1318) and (1332, 979) um in the first
# two layouts of this revision). The gated branches of the SRAMs' address, data and capture registers add clock
# nets along the column's east side there. A region adjustment cuts capacity further rather than returning it (13
# edges over in a trial), so Metal2 keeps back less everywhere
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.05 Metal5 0.0}

# transitions: the revision's check counts the scan_en and test_mode nets too, which the modes hold constant, so
# the routed ECO reads them with their case analysis lifted as the repair before it does. In release 2.1 the
# scan_en distribution left 38 pins over 0.75 ns after routing. In this revision's first layout one scan_en net
# (a buf_2 of the repair's chain) was still at 0.862 ns after one round, so a second round may follow
set route_slew_lift 1
set route_slew_rounds 3
