source flow/config.tcl
source flow/timing.tcl
source $::env(FLOW_HOOKS)

# the release's routed database in, the change's own folder out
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
    error "eco1: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# the map byte's registers and the data at their D pins, which is byte_keep ? byte_value : 0 while
# byte_valid is high
for {set bit 0} {$bit < 8} {incr bit} {
  set byte_register($bit) [register_named "u_core.u_map.fifo_data\\\[$bit\\\]*"]
  set byte_data($bit) [pin_net $byte_register($bit) D]
}
set target $byte_register(0)

# the write enable of the map byte is the NAND of byte_valid and byte_keep, high while no kept byte is written
set valid_net [pin_net [register_named {u_core.u_map.byte_valid*}] Q]
set keep_net [pin_net [register_named {u_core.u_map.byte_keep*}] Q]
set skip_nets {}
foreach iterm [$valid_net getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
    continue
  }
  set inputs {}
  foreach other [$inst getITerms] {
    if {[$other isInputSignal]} {
      lappend inputs [[$other getNet] getName]
    }
  }
  if {[lsort $inputs] eq [lsort [list [$valid_net getName] [$keep_net getName]]]} {
    lappend skip_nets [pin_net $inst Y]
  }
}
if {[llength $skip_nets] != 1} {
  error "eco1: [llength $skip_nets] NAND gates of byte_valid and byte_keep"
}
set skip_net [lindex $skip_nets 0]

# the new bit 0 is byte_data(0) | ~(byte_data(1) | ... | byte_data(7) | skip), on spare gates of group 44,
# the group nearest the register
set group 44
set spare_use {
  nor2_2_0  {A byte_data(1) B byte_data(2)}                     eco1_data_1_2_none
  nor2_2_1  {A byte_data(3) B byte_data(4)}                     eco1_data_3_4_none
  nand2_2_0 {A eco1_data_1_2_none B eco1_data_3_4_none}         eco1_data_1_4_any
  a21oi_1_0 {A1 byte_data(5) A2 byte_data(5) B1 byte_data(6)}   eco1_data_5_6_none
  mux2_1_0  {A0 byte_data(7) A1 skip S skip}                    eco1_data_7_or_skip
  inv_2_0   {A eco1_data_7_or_skip}                             eco1_data_7_or_skip_n
  nand2_2_1 {A eco1_data_5_6_none B eco1_data_7_or_skip_n}      eco1_data_5_7_or_skip
  inv_2_1   {A byte_data(0)}                                    eco1_data_0_n
  o21ai_1_0 {A1 eco1_data_1_4_any A2 eco1_data_5_7_or_skip B1 eco1_data_0_n} eco1_byte_0
}

# a spare still unused has its inputs on its group's tie nets and its outputs open
set touched [dict create]
set spare_insts {}
foreach {cell pins output} $spare_use {
  set inst [$block findInst "spare_${group}_$cell"]
  if {$inst eq "NULL"} {
    error "eco1: no spare_${group}_$cell"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match "spare_${group}_tie_*" [[$iterm getNet] getName]]} {
      error "eco1: [$inst getName]/[[$iterm getMTerm] getName] is already on [[$iterm getNet] getName]"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "eco1: [$inst getName] already drives [[$iterm getNet] getName]"
    }
  }
  lappend spare_insts $inst
  dict set nets $output [odb::dbNet_create $block $output]
}
foreach key [array names byte_data] {
  dict set nets byte_data($key) $byte_data($key)
}
dict set nets skip $skip_net

global_route -start_incremental

# spares and their tie nets are kept from repairs by dont_touch, which is lifted for the edit and set again
foreach {cell pins output} $spare_use inst $spare_insts {
  $inst setDoNotTouch 0
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect [dict get $nets $source]
    dict set touched [[dict get $nets $source] getName] [dict get $nets $source]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [dict get $nets $output]
    }
  }
  $inst setDoNotTouch 1
  set name [$inst getName]
  lassign [centre $inst] x y
  lassign [centre $target] target_x target_y
  puts [format "eco1: %s (%s) at (%.2f, %.2f), %.1f um from the register, drives %s" $name \
    [[$inst getMaster] getName] $x $y [expr {hypot($x - $target_x, $y - $target_y)}] $output]
}

# the register takes the new bit
set d_pin [$target findITerm D]
$d_pin disconnect
$d_pin connect [dict get $nets eco1_byte_0]
dict set touched [$byte_data(0) getName] $byte_data(0)

# a tie net that lost every load takes one input of an unused spare from the tie net with the most, so that
# every tie cell still drives a load and no net goes
set tie_loads [dict create]
foreach net [$block getNets] {
  if {[string match "spare_${group}_tie_*" [$net getName]]} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    dict set tie_loads [$net getName] $loads
    $net setDoNotTouch 1
  }
}
dict for {name loads} $tie_loads {
  if {[llength $loads] > 0} {
    continue
  }
  set donor ""
  dict for {other other_loads} $tie_loads {
    if {$donor eq "" || [llength $other_loads] > [llength [dict get $tie_loads $donor]]} {
      set donor $other
    }
  }
  set iterm [lindex [dict get $tie_loads $donor] end]
  dict set tie_loads $donor [lrange [dict get $tie_loads $donor] 0 end-1]
  set net [$block findNet $name]
  set donor_net [$block findNet $donor]
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $donor_net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  $donor_net setDoNotTouch 1
  dict set touched $name $net
  dict set touched $donor $donor_net
  puts "eco1: $name lost every load and takes [$inst getName]/[[$iterm getMTerm] getName] from $donor"
}

# the touched nets lose their wires and are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco1: [dict size $touched] nets touched: [lsort [dict keys $touched]]"

detailed_route -output_drc $eco_build/eco1_drc.rpt -verbose 1
set violations [route_violations $eco_build/eco1_drc.rpt]
set antennas [check_antennas -report_file $eco_build/eco1_antennas.rpt]
set wiring_faults [wiring_faults]
puts "eco1: $violations violations, $antennas antenna nets, $wiring_faults wiring faults"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog -remove_cells [list $bond_pad {*}$fill_cells] $eco_build/final.v

# timing of the new bit and of the whole design on extracted wires
read_extracted $::env(FLOW_PLATFORM)/IHP_rcx_patterns.rules
report_scene_slacks eco1
set d_pin_name "[$target getName]/D"
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts "eco1 bit 0, $name:"
  report_checks -path_delay min_max -to [get_pins $d_pin_name] -scenes $name -format end
}
report_checks -path_delay max -to [get_pins $d_pin_name] -format full_clock -fields {capacitance slew fanout} \
  > $eco_build/eco1_bit0_setup.rpt
report_checks -path_delay min -to [get_pins $d_pin_name] -format full_clock -fields {capacitance slew fanout} \
  > $eco_build/eco1_bit0_hold.rpt
report_checks -path_delay max -group_path_count 5 > $eco_build/eco1_setup.rpt
report_checks -path_delay min -group_path_count 5 > $eco_build/eco1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_build/eco1_limits.rpt
if {$violations || $antennas || $wiring_faults} {
  error "eco1: $violations violations, $antennas antenna nets, $wiring_faults wiring faults"
}
