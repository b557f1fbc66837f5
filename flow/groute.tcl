source flow/config.tcl
source flow/timing.tcl

read_corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_modes
read_wire_rc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_dont_touch [get_nets -of_objects [get_pins *u_macro/A_DOUT*]]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the congestion report is written only where some gcell edge is over its capacity
file delete $build/groute_congestion.rpt
global_route -congestion_report_file $build/groute_congestion.rpt
if {[file exists $build/groute_congestion.rpt]} {
  error "global route: overflow, see $build/groute_congestion.rpt"
}
estimate_parasitics -global_routing
report_scene_slacks global_route

# hold repair on the routed estimates, and the touched nets routed again; with groute_repair_design the slew
# limits are repaired first on the same estimates
global_route -start_incremental
if {$groute_repair_design} {
  repair_slews -global_routing read_modes 1 $groute_slew_margin
  report_scene_slacks "slew repair"
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
if {[file exists $build/groute_congestion.rpt]} {
  error "global route: overflow after repair, see $build/groute_congestion.rpt"
}
estimate_parasitics -global_routing
report_scene_slacks repaired

repair_antennas $antenna_cell -ratio_margin $antenna_margin
puts "antennas: [check_antennas -report_file $build/groute_antennas.rpt] nets over the ratio after repair"
report_scene_slacks antennas
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/groute_limits.rpt

write_guides $build/groute.guide
write_db $build/groute.odb
write_def $build/groute.def
