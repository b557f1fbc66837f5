source flow/config.tcl
source flow/timing.tcl

read_db $build/grid.odb
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
read_wire_rc
set_routing_layers -signal $signal_layers

# sram read data must reach its capture register with no cell between, so repairs leave these nets alone
set_dont_touch [get_nets -of_objects [get_pins *u_macro/A_DOUT*]]

# target density from the cells' average share of the rows, which the macros' halos already cut
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set place_density [expr {$cell_area / $row_area + $place_density_margin}]
puts [format "global placement: cells fill %.1f%% of the rows, target density %.2f" [expr {100 * $cell_area / $row_area}] $place_density]

# first placement, for the scan order
global_placement -density $place_density -random_seed 1

source flow/scan_stitch.tcl

# placement with the chains, then buffers for fanout and slew
global_placement -incremental -timing_driven -density $place_density -random_seed 1
estimate_parasitics -placement
repair_slews -placement {} 0
global_connect

write_db $build/global.odb
write_def $build/global.def
write_verilog -remove_cells $bond_pad $build/global.v
