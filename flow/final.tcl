source flow/config.tcl
source flow/timing.tcl
source flow/spare_distance.tcl
source $::env(FLOW_HOOKS)

read_corners
read_db $build/decap.odb
set ::clock_tree_built 1
read_modes
read_wire_rc
set_routing_layers -signal $signal_layers

# plain fill cells in every gap left, since decap cells beside some cells break the kit's rule M1.b
filler_placement $fill_cells
global_connect
check_placement
set block [ord::get_db_block]
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set violations [route_violations $build/final_drc.rpt]
set antennas [check_antennas -report_file $build/final_antennas.rpt]
set wiring_faults [wiring_faults]
puts "final: $violations violations, $antennas antenna nets, $wiring_faults wiring faults"
lassign [worst_spare_distance $block] worst worst_cell
puts "final: farthest cell [$worst_cell getName] at [format %.1f $worst] um from a spare group, reach $spare_reach um"
lassign [worst_spare_distance $block 2] worst_out worst_out_cell
puts "final: with its nearest group out of service, farthest cell [$worst_out_cell getName] at\
  [format %.1f $worst_out] um from a spare group"
if {$spare_rank == 2 && $worst_out > $worst} {
  set worst $worst_out
}
report_design_area

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list $bond_pad {*}$fill_cells] $build/final.v

read_extracted $::env(FLOW_PLATFORM)/IHP_rcx_patterns.rules
report_scene_slacks final
report_checks -path_delay max -group_path_count 5 > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_limits.rpt
if {$violations || $antennas || $wiring_faults || $worst > $spare_reach} {
  error "final: $violations violations, $antennas antenna nets, $wiring_faults wiring faults, spares [format %.1f $worst] um"
}
