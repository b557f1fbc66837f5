source flow/config.tcl
source flow/timing.tcl

read_db $build/global.odb
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
read_sdc $::env(FLOW_SDC)
read_wire_rc
set_routing_layers -signal $signal_layers

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# slow corner with ocv derates (the constraints' own where they set them), on wires estimated from the placement
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {fanout} > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_limits.rpt

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells $bond_pad $build/place.v
