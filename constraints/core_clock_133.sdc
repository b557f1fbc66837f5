# the core clock of the 133 MHz speed grade in func and bist: 7.5 ns, setup uncertainty 3% of the period
set core_period 7.5
set core_setup_uncertainty 0.225
