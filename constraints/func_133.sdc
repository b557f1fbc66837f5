# func mode of the 133 MHz speed grade: its core clock setting, then the mode's shared constraints
source [file join [file dirname [info script]] core_clock_133.sdc]
source [file join [file dirname [info script]] modes func.sdc]

# the grade's transition limits (Timing constraints, section Transition limits of the 133 MHz grade), on the paths
# of the core clock, whose 7.5 ns period they come from: data 0.75 ns, a tenth of the period; clock 0.375 ns, a
# twentieth. Both lie inside the slews at which the library is characterized (0.0186 to 2.5074 ns). The link and
# ring clocks' paths, with periods of 20 and 100 ns, keep the library's limits, and so do the pins that face the
# board, which they time.
set_max_transition -data_path 0.75 [get_clocks core_clk]
set_max_transition -clock_path 0.375 [get_clocks core_clk]
