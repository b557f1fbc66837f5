source flow/config.tcl
source flow/timing.tcl

read_corners
read_db $build/spares.odb
read_sdc -mode func $::env(FLOW_SDC)
read_wire_rc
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

# with sram_clock_arm_reach, every arm of the branch from a cell to a buffer that it drives is measured, from the
# branch's net down, and one longer than the reach gets a repeater of the root's kind at its middle
if {$sram_clock_arm_reach > 0} {
  set units [$block getDbUnitsPerMicron]
  set nets [list $sram_clock]
  set repeaters 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set box [[$driver getInst] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set lx [expr {([$box xMin] + [$box xMax]) / 2}]
      set ly [expr {([$box yMin] + [$box yMax]) / 2}]
      set span [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($units)}]
      if {$span > $sram_clock_arm_reach} {
        set repeater [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [$inst getName]/A] \
          -location [list [expr {($dx + $lx) / 2.0 / $units}] [expr {($dy + $ly) / 2.0 / $units}]] \
          -buffer_name sram_clock_repeater]
        set repeater_inst [$block findInst [get_full_name $repeater]]
        [[$repeater_inst findITerm X] getNet] setSigType CLOCK
        puts [format "clock tree: a repeater on the %.0f um arm to %s" $span [$inst getName]]
        incr repeaters
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  puts "clock tree: $repeaters repeaters on the sram branch's arms over $sram_clock_arm_reach um"
  detailed_placement
}

# port delays follow the tree once it is built, so every mode's constraints are read again
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_scene_slacks tree

# setup and hold in every scene, the test modes' hold included
repair_slews -placement read_modes 1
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
