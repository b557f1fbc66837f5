# shift mode of the 133 MHz grade's low-power revision: the shift mode of every release
source [file join [file dirname [info script]] shift.sdc]

# transition limits of func, on core_clk at its 50 ns test period (Timing constraints, section Transition limits of
# the low-power revision)
set_max_transition -data_path 0.75 [get_clocks core_clk]
set_max_transition -clock_path 0.375 [get_clocks core_clk]
