source flow/config.tcl

read_db $build/grid.odb
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers

# sram read data must reach its capture register with no cell between, so repairs leave these nets alone
set_dont_touch [get_nets -of_objects [get_pins *u_macro/A_DOUT*]]

# first placement, for the scan order
global_placement -density $place_density -random_seed 1

source flow/scan_stitch.tcl

# placement with the chains, then buffers for fanout and slew
global_placement -incremental -timing_driven -density $place_density -random_seed 1
estimate_parasitics -placement
repair_design
global_connect

write_db $build/global.odb
write_def $build/global.def
write_verilog -remove_cells $bond_pad $build/global.v
