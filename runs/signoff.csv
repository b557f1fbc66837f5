name,figure,value
octa_chip,bench_repeat_cycles,3166
octa_chip,bench_stall_cycles,0
octa_chip,cell_area_um2,959495
octa_chip,core_area_um2,3.87763e+06
octa_chip,die_area_um2,7.4529e+06
octa_chip,excepted_endpoints,2284
octa_chip,exceptions,39
octa_chip,hold_slack_ns,0.131346
octa_chip,max_delays_ns,128.503
octa_chip,period_ns,8.503
octa_chip,power_mw,35.0569
octa_chip,setup_slack_ns,1.0245
octa_chip,synth_cells,49285
octa_chip,timed_endpoints,69777
octa_chip,wire_length_um,3.69559e+06
octa_chip-eco1,bench_repeat_cycles,3166
octa_chip-eco1,bench_stall_cycles,0
octa_chip-eco1,cell_area_um2,959495
octa_chip-eco1,core_area_um2,3.87763e+06
octa_chip-eco1,die_area_um2,7.4529e+06
octa_chip-eco1,excepted_endpoints,2284
octa_chip-eco1,exceptions,39
octa_chip-eco1,hold_slack_ns,0.131346
octa_chip-eco1,max_delays_ns,128.503
octa_chip-eco1,period_ns,8.503
octa_chip-eco1,power_mw,35.0147
octa_chip-eco1,setup_slack_ns,0.999568
octa_chip-eco1,synth_cells,49382
octa_chip-eco1,timed_endpoints,69777
octa_chip-eco1,wire_length_um,3.6974e+06
octa_chip_133,bench_repeat_cycles,3168
octa_chip_133,bench_stall_cycles,0
octa_chip_133,cell_area_um2,978292
octa_chip_133,core_area_um2,3.87763e+06
octa_chip_133,die_area_um2,7.4529e+06
octa_chip_133,excepted_endpoints,2284
octa_chip_133,exceptions,39
octa_chip_133,hold_slack_ns,0.113056
octa_chip_133,max_delays_ns,127.5
octa_chip_133,period_ns,7.5
octa_chip_133,power_mw,35.8612
octa_chip_133,setup_slack_ns,0.98136
octa_chip_133,synth_cells,49462
octa_chip_133,timed_endpoints,69777
octa_chip_133,wire_length_um,3.60211e+06
octa_chip_133lp,bench_repeat_cycles,3168
octa_chip_133lp,bench_stall_cycles,0
octa_chip_133lp,cell_area_um2,970049
octa_chip_133lp,core_area_um2,3.87763e+06
octa_chip_133lp,die_area_um2,7.4529e+06
octa_chip_133lp,excepted_endpoints,2284
octa_chip_133lp,exceptions,39
octa_chip_133lp,hold_slack_ns,0.118655
octa_chip_133lp,max_delays_ns,127.5
octa_chip_133lp,period_ns,7.5
octa_chip_133lp,power_mw,20.1558
octa_chip_133lp,setup_slack_ns,0.99084
octa_chip_133lp,synth_cells,46888
octa_chip_133lp,timed_endpoints,70185
octa_chip_133lp,wire_length_um,3.53656e+06
octa_chip_l17,bench_edge_shift_error,0.25
octa_chip_l17,bench_repeat_cycles,3184
octa_chip_l17,bench_stall_cycles,0
octa_chip_l17,cell_area_um2,1.08168e+06
octa_chip_l17,core_area_um2,4.10014e+06
octa_chip_l17,die_area_um2,7.76737e+06
octa_chip_l17,excepted_endpoints,2284
octa_chip_l17,exceptions,39
octa_chip_l17,hold_slack_ns,0.127504
octa_chip_l17,max_delays_ns,127.5
octa_chip_l17,period_ns,7.5
octa_chip_l17,power_mw,22.6267
octa_chip_l17,setup_slack_ns,0.905184
octa_chip_l17,synth_cells,52955
octa_chip_l17,timed_endpoints,74563
octa_chip_l17,wire_length_um,4.43925e+06
octa_chip_l17-eco2,bench_edge_shift_error,0.25
octa_chip_l17-eco2,bench_repeat_cycles,3184
octa_chip_l17-eco2,bench_stall_cycles,0
octa_chip_l17-eco2,cell_area_um2,1.08204e+06
octa_chip_l17-eco2,core_area_um2,4.10014e+06
octa_chip_l17-eco2,die_area_um2,7.76737e+06
octa_chip_l17-eco2,excepted_endpoints,2284
octa_chip_l17-eco2,exceptions,39
octa_chip_l17-eco2,hold_slack_ns,0.127635
octa_chip_l17-eco2,max_delays_ns,127.5
octa_chip_l17-eco2,period_ns,7.5
octa_chip_l17-eco2,power_mw,22.6315
octa_chip_l17-eco2,setup_slack_ns,0.905184
octa_chip_l17-eco2,synth_cells,53000
octa_chip_l17-eco2,timed_endpoints,74563
octa_chip_l17-eco2,wire_length_um,4.44459e+06
octa_chip_l17r,bench_edge_shift_error,0.25
octa_chip_l17r,bench_repeat_cycles,3184
octa_chip_l17r,bench_stall_cycles,0
octa_chip_l17r,cell_area_um2,1.09574e+06
octa_chip_l17r,core_area_um2,4.10014e+06
octa_chip_l17r,die_area_um2,7.76737e+06
octa_chip_l17r,excepted_endpoints,2284
octa_chip_l17r,exceptions,39
octa_chip_l17r,hold_slack_ns,0.119123
octa_chip_l17r,max_delays_ns,127.5
octa_chip_l17r,period_ns,7.5
octa_chip_l17r,power_mw,23.2175
octa_chip_l17r,setup_slack_ns,0.737804
octa_chip_l17r,synth_cells,53382
octa_chip_l17r,timed_endpoints,74841
octa_chip_l17r,wire_length_um,4.6472e+06
