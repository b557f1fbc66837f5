source flow/config.tcl
source flow/timing.tcl
source flow/spare_distance.tcl
source $::env(FLOW_HOOKS)

# release 3.0's routed database in, the change's own folder out
set eco_build $::env(ECO_BUILD)
read_corners
read_db $build/final.odb
set ::clock_tree_built 1
read_modes
read_wire_rc
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# names hold the escapes of the netlist, which the patterns leave out
proc register_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the pass controller's registers that the busy test reads, and the write requests that it gates
set pass u_core.u_pass
set nets [dict create]
set sources [dict create]
proc take_q {key pattern} {
  set inst [register_named $pattern]
  dict set ::nets $key [pin_net $inst Q]
  dict set ::sources $key $inst
}
proc take_d {key pattern} {
  set inst [register_named $pattern]
  dict set ::nets $key [pin_net $inst D]
  dict set ::sources $key $inst
  return $inst
}
foreach bit {0 1} {
  take_d store_buffer_$bit "$pass.write_buffer\\\[$bit\\\]*"
  take_q pass_state_$bit "$pass.pass_state\\\[$bit\\\]*"
  take_q current_buffer_$bit "$pass.current_buffer\\\[$bit\\\]*"
  take_q waiting_buffer_$bit "$pass.waiting_buffer\\\[$bit\\\]*"
}
take_q waiting "$pass.waiting\$*"
for {set stage 0} {$stage < 3} {incr stage} {
  take_q arrival_$stage "$pass.arrival_q\\\[$stage\\\]*"
  foreach bit {0 1} {
    set index [expr {2 * $stage + $bit}]
    take_q arrival_repeat_${stage}_$bit "$pass.arrival_repeat_q\\\[$index\\\]*"
    take_q arrival_buffer_${stage}_$bit "$pass.arrival_buffer_q\\\[$index\\\]*"
  }
}
set write_valid [take_d pixel_store "$pass.write_valid\$*"]
set line_clear [take_d empty_line "$pass.line_clear\$*"]
set overrun [take_d overrun_rule "$pass.overrun\$*"]

# the busy test. A pair reads its buffer and the one before, so only the buffer after it is free of the pair:
# buffer 1 for a pair in buffer 0, 2 for 1, and 0 for 2 (and for 3, which does not occur). Each mux4 selects, by
# the pair's buffer, whether the word's store buffer differs from that free one. The test against buffer 0 is
# made twice, since its ten loads are over the library's fanout limit of 8
set cone {
  sg13g2_nand2b_1 {A_N store_buffer_1 B store_buffer_0} store_not_1
  sg13g2_nand2b_1 {A_N store_buffer_0 B store_buffer_1} store_not_2
  sg13g2_or2_1    {A store_buffer_1 B store_buffer_0} store_not_0
  sg13g2_or2_1    {A store_buffer_1 B store_buffer_0} store_not_0_copy
  sg13g2_mux4_1   {S0 current_buffer_0 S1 current_buffer_1 A0 store_not_1 A1 store_not_2 A2 store_not_0 A3 store_not_0_copy}
    reads_pass
  sg13g2_mux4_1   {S0 waiting_buffer_0 S1 waiting_buffer_1 A0 store_not_1 A1 store_not_2 A2 store_not_0 A3 store_not_0_copy}
    reads_waiting
  sg13g2_mux4_1   {S0 arrival_buffer_0_0 S1 arrival_buffer_0_1 A0 store_not_1 A1 store_not_2 A2 store_not_0 A3 store_not_0_copy}
    reads_due_0
  sg13g2_mux4_1   {S0 arrival_buffer_1_0 S1 arrival_buffer_1_1 A0 store_not_1 A1 store_not_2 A2 store_not_0 A3 store_not_0_copy}
    reads_due_1
  sg13g2_mux4_1   {S0 arrival_buffer_2_0 S1 arrival_buffer_2_1 A0 store_not_1 A1 store_not_2 A2 store_not_0 A3 store_not_0_copy}
    reads_due_2
  sg13g2_or2_1    {A pass_state_1 B pass_state_0} pass_running
  sg13g2_a22oi_1  {A1 pass_running A2 reads_pass B1 waiting B2 reads_waiting} free_of_pass
  sg13g2_or2_1    {A arrival_repeat_0_1 B arrival_repeat_0_0} due_pair_0
  sg13g2_or2_1    {A arrival_repeat_1_1 B arrival_repeat_1_0} due_pair_1
  sg13g2_or2_1    {A arrival_repeat_2_1 B arrival_repeat_2_0} due_pair_2
  sg13g2_nand3_1  {A arrival_0 B due_pair_0 C reads_due_0} free_of_due_0
  sg13g2_nand3_1  {A arrival_1 B due_pair_1 C reads_due_1} free_of_due_1
  sg13g2_nand3_1  {A arrival_2 B due_pair_2 C reads_due_2} free_of_due_2
  sg13g2_and4_1   {A free_of_pass B free_of_due_0 C free_of_due_1 D free_of_due_2} store_free
  sg13g2_nand4_1  {A free_of_pass B free_of_due_0 C free_of_due_1 D free_of_due_2} store_busy
  sg13g2_and2_1   {A pixel_store B store_free} write_valid_next
  sg13g2_and2_1   {A empty_line B store_free} line_clear_next
  sg13g2_or2_1    {A pixel_store B empty_line} store_word
  sg13g2_a21o_1   {A1 store_word A2 store_busy B1 overrun_rule} overrun_next
}

# each cell's place: the mean of the registers whose nets it takes or drives, else of the cone's
set cells {}
set targets [dict create]
set sum_x 0
set sum_y 0
set count 0
foreach {master pins output} $cone {
  set xs {}
  set ys {}
  foreach {pin source} $pins {
    if {[dict exists $sources $source]} {
      lassign [centre [dict get $sources $source]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach {name register} [list write_valid_next $write_valid line_clear_next $line_clear overrun_next $overrun] {
    if {$output eq $name} {
      lassign [centre $register] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict set targets $output [list $x $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set cone_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
puts [format "eco2: the registers of the busy test centre on (%.1f, %.1f)" \
  [expr {[lindex $cone_centre 0] / double($dbu)}] [expr {[lindex $cone_centre 1] / double($dbu)}]]

# the nearest spare groups, for the record of the method
set group_distances {}
dict for {group centre} [spare_group_centres $block] {
  lassign $centre x y
  lappend group_distances [list $group [expr {hypot($x - [lindex $cone_centre 0], $y - [lindex $cone_centre 1]) / $dbu}]]
}
foreach entry [lrange [lsort -real -index 1 $group_distances] 0 5] {
  puts [format "eco2: spare group %d at %.1f um" {*}$entry]
}

# free row space is held by fill cells: runs of abutting fill cells in each row, by row origin
set fill_masters $fill_cells
set runs [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y fills} $runs {
  dict set runs $y [lsort -integer -index 0 $fills]
}

# the nearest stretch of fill in a row within the search height that takes the cell whole, on the site grid
set search [expr {40 * $dbu}]
proc free_place {width x y} {
  set best {}
  set best_distance Inf
  dict for {row_y fills} $::runs {
    if {abs($row_y - $y) > $::search} {
      continue
    }
    set start ""
    set end ""
    foreach fill [concat $fills [list {Inf Inf {}}]] {
      lassign $fill fill_start fill_end
      if {$start ne "" && $fill_start == $end} {
        set end $fill_end
        continue
      }
      if {$start ne "" && $end - $start >= $width} {
        set place_x [expr {max($start, min($end - $width, $x - $width / 2))}]
        set place_x [expr {$start + (($place_x - $start) / $::site_width) * $::site_width}]
        set distance [expr {hypot($place_x + $width / 2 - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $place_x $row_y]
        }
      }
      set start $fill_start
      set end $fill_end
    }
  }
  if {$best eq ""} {
    error "eco2: no free row space for a cell [expr {$width / double($::dbu)}] um wide near ($x, $y)"
  }
  return $best
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

global_route -start_incremental

set touched [dict create]
foreach {master_name pins output} $cone {
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  lassign $cone_centre x y
  if {[dict exists $targets $output]} {
    lassign [dict get $targets $output] x y
  }
  lassign [free_place $width $x $y] place_x place_y

  # the fill cells under the new cell give way, and the gap that they leave beside it is filled again later
  set fills [dict get $runs $place_y]
  set kept {}
  set orient ""
  foreach fill $fills {
    lassign $fill fill_start fill_end inst
    if {$fill_end > $place_x && $fill_start < $place_x + $width} {
      set orient [$inst getOrient]
      odb::dbInst_destroy $inst
    } else {
      lappend kept $fill
    }
  }
  dict set runs $place_y $kept

  set inst [odb::dbInst_create $block $master "eco2_${output}_gate"]
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "eco2_$output"]
  dict set nets $output $net
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  dict set touched [$net getName] $net
  foreach {pin source} $pins {
    set source_net [dict get $nets $source]
    [$inst findITerm $pin] connect $source_net
    dict set touched [$source_net getName] $source_net
  }
  puts [format "eco2: %s (%s) at (%.2f, %.2f), %.1f um from its place" [$inst getName] $master_name \
    [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}] \
    [expr {hypot($place_x + $width / 2 - $x, $place_y - $y) / $dbu}]]
}

# the gated write requests and the new overrun rule reach their registers
foreach {register next} [list $write_valid write_valid_next $line_clear line_clear_next $overrun overrun_next] {
  set d_pin [$register findITerm D]
  $d_pin disconnect
  $d_pin connect [dict get $nets $next]
}

# no other cell moves; the gaps beside the new cells take fill again
check_placement
filler_placement $fill_cells
global_connect

# the touched nets lose their wires and are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco2: [dict size $touched] nets touched: [lsort [dict keys $touched]]"

detailed_route -output_drc $eco_build/eco2_drc.rpt -verbose 1
check_placement
set violations [route_violations $eco_build/eco2_drc.rpt]
set antennas [check_antennas -report_file $eco_build/eco2_antennas.rpt]
set wiring_faults [wiring_faults]
puts "eco2: $violations violations, $antennas antenna nets, $wiring_faults wiring faults"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
lassign [worst_spare_distance $block] worst worst_cell
puts "eco2: farthest cell [$worst_cell getName] at [format %.1f $worst] um from a spare group, reach $spare_reach um"
lassign [worst_spare_distance $block 2] worst_out worst_out_cell
puts "eco2: with its nearest group out of service, farthest cell [$worst_out_cell getName] at\
  [format %.1f $worst_out] um from a spare group"
report_design_area

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells [list $bond_pad {*}$fill_cells] $eco_build/final.v

# the patched paths and the whole design on extracted wires
read_extracted $::env(FLOW_PLATFORM)/IHP_rcx_patterns.rules
report_scene_slacks eco2
foreach register [list $write_valid $line_clear $overrun] {
  set pin "[$register getName]/D"
  puts "eco2 [$register getName]:"
  report_checks -path_delay min_max -to [get_pins $pin] -format end
  report_checks -path_delay max -to [get_pins $pin] -format full_clock -fields {capacitance slew fanout} \
    >> $eco_build/eco2_patched_setup.rpt
  report_checks -path_delay min -to [get_pins $pin] -format full_clock -fields {capacitance slew fanout} \
    >> $eco_build/eco2_patched_hold.rpt
}
report_checks -path_delay max -group_path_count 5 > $eco_build/eco2_setup.rpt
report_checks -path_delay min -group_path_count 5 > $eco_build/eco2_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_build/final_limits.rpt
if {$violations || $antennas || $wiring_faults || $worst > $spare_reach} {
  error "eco2: $violations violations, $antennas antenna nets, $wiring_faults wiring faults, spares [format %.1f $worst] um"
}
