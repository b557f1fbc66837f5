source flow/config.tcl
source flow/timing.tcl

read_corners
read_db $build/spares.odb
read_sdc -mode func $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_dont_touch [get_nets -of_objects [get_pins *u_macro/A_DOUT*]]
estimate_parasitics -placement
report_scene_slacks placement

# the srams' clock pins leave the register tree and get a short branch of their own from the clock pad, so
# that they are clocked ahead of the registers without delay chains in every register branch
set block [ord::get_db_block]
set clock_root [$block findNet [get_full_name [get_nets -of_objects [get_pins $sram_clock_pad/p2c]]]]
set sram_clock_pins {}
foreach pin [get_pins {*u_macro/A_CLK *u_macro/A_BIST_CLK}] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {[$iterm getNet] ne $clock_root} {
    error "clock tree: [get_full_name $pin] is not on [$clock_root getName]"
  }
  $iterm disconnect
  lappend sram_clock_pins $iterm
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew

# the sram branch starts at a buffer just inside the core above the clock pad
set pad_box [[$block findInst $sram_clock_pad] getBBox]
set core [$block getCoreArea]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clock_root]
$sram_root setLocation [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] [expr {[$core yMin] + 20 * [$block getDbUnitsPerMicron]}]
$sram_root setPlacementStatus PLACED
set sram_clock [odb::dbNet_create $block sram_clock]
$sram_clock setSigType CLOCK
[$sram_root findITerm A] connect $clock_root
[$sram_root findITerm X] connect $sram_clock
foreach iterm $sram_clock_pins {
  $iterm connect $sram_clock
}
global_connect
detailed_placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -clk_nets sram_clock
puts "clock tree: [llength $sram_clock_pins] sram clock pins on a branch from [$clock_root getName]"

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
