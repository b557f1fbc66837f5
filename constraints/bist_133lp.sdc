# bist mode of the 133 MHz grade's low-power revision: the grade's core clock setting, then the mode's shared
# constraints
source [file join [file dirname [info script]] core_clock_133.sdc]
source [file join [file dirname [info script]] modes bist.sdc]

# transition limits on the paths of every clock, as in func (Timing constraints, section Transition limits of the
# low-power revision)
set_max_transition -data_path 0.75 [get_clocks {core_clk link_clk ring_clk}]
set_max_transition -clock_path 0.375 [get_clocks {core_clk link_clk ring_clk}]
