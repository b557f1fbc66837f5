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
