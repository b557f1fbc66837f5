# the core clock of releases 1.0 and 1.1 in func and bist: 117.6 MHz, setup uncertainty 3% of the period
set core_period 8.503
set core_setup_uncertainty 0.256
