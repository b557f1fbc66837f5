source flow/config.tcl
source flow/timing.tcl
source $::env(FLOW_HOOKS)

read_db $build/final.odb
set_routing_layers -signal $signal_layers

# nets that sign-off's extraction reads as open lose their wires and are routed again
set block [ord::get_db_block]
global_route -start_incremental
foreach name $::env(REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name"
  }
  odb::dbWire_destroy [$net getWire]
  puts "reroute: $name"
}
global_route -end_incremental
detailed_route -output_drc $build/reroute_drc.rpt -verbose 1

set violations [route_violations $build/reroute_drc.rpt]
set antennas [check_antennas -report_file $build/reroute_antennas.rpt]
set faults [wiring_faults]
puts "final: $violations violations, $antennas antenna nets, $faults wiring faults after routing [llength $::env(REROUTE_NETS)] nets again"
if {$violations || $antennas || $faults} {
  error "reroute: $violations violations, $antennas antenna nets, $faults wiring faults"
}
write_db $build/final.odb
write_def $build/final.def
