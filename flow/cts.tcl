source flow/config.tcl
source flow/timing.tcl
source $::env(FLOW_HOOKS)

read_corners
read_db $build/spares.odb
read_sdc -mode func $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_dont_touch [get_nets -of_objects [get_pins *u_macro/A_DOUT*]]
estimate_parasitics -placement
report_scene_slacks placement

# trees for the three clocks, the SRAMs' clock pins built ahead of the registers
build_clock_trees $clock_buffers $clock_root_buffer $clock_cluster_size $clock_max_skew \
  [get_pins {*u_macro/A_CLK *u_macro/A_BIST_CLK}] $sram_clock_advance

# port delays follow the tree once it is built, so every mode's constraints are read again
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_scene_slacks tree

# setup and hold in every scene, the test modes' hold included
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_scene_slacks repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_limits.rpt
report_checks -path_delay max -group_path_count 5 > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/cts_hold.rpt

write_db $build/cts.odb
write_def $build/cts.def
