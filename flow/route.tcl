source flow/config.tcl
source flow/timing.tcl
source $::env(FLOW_HOOKS)
source flow/slew_eco.tcl

read_corners
read_db $build/groute.odb
set ::clock_tree_built 1
read_modes
read_wire_rc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_dont_touch [get_nets -of_objects [get_pins *u_macro/A_DOUT*]]
set extraction_rules $::env(FLOW_PLATFORM)/IHP_rcx_patterns.rules

detailed_route -output_drc $build/route_drc.rpt -verbose 1
puts "route: [drt::detailed_route_num_drvs] violations left by the first route"

# setup and hold on extracted wires, with the hold margin kept through the earlier steps; this needs the free
# rows, so decap comes after it
repair_routed $hold_margin $extraction_rules $build/route_drc.rpt

# with route_slew_margin, drivers of nets that the extracted wires read near the transition limit are made stronger,
# in up to route_slew_rounds rounds while a net is left over the limit
if {$route_slew_margin > 0} {
  for {set round 1} {$round <= $route_slew_rounds} {incr round} {
    if {[slew_eco $route_slew_limit $route_slew_margin $extraction_rules $build/route_drc.rpt] == 0} {
      break
    }
  }
}

set violations [route_violations $build/route_drc.rpt]
set antennas [check_antennas -report_file $build/route_antennas.rpt]
puts "route: $violations violations, $antennas antenna nets"

# extraction drops the router's patches, so the database is written first
write_db $build/route.odb
write_def $build/route.def

read_extracted $extraction_rules
report_scene_slacks route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_limits.rpt
if {$violations || $antennas} {
  error "route: $violations violations, $antennas antenna nets"
}
