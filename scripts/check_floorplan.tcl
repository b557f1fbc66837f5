source flow/config.tcl

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc judge {name pass detail} {
  global failures checks
  incr checks
  if {$pass} {
    puts "check $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# targets of the floorplan and scan plan
set target_utilization 0.52
set target_channel 80.0
set target_strip 150.0
set target_layers Metal2-Metal5
set target_chains 4
set pad_sides {
  west {link_clk link_valid link_start link_stall link_data[0] link_data[1] link_data[2] link_data[3]
        link_data[4] link_data[5] link_data[6] link_data[7] link_data[8] link_data[9] link_data[10]
        link_data[11] link_data[12] link_data[13]}
  north {link_data[14] link_data[15] link_data[16] link_data[17] link_data[18] link_data[19]
         link_data[20] link_data[21] link_data[22] link_data[23]}
  east {map_data[0] map_data[1] map_data[2] map_data[3] map_data[4] map_data[5] map_data[6] map_data[7]
        map_valid}
  south {core_clk rst_n test_mode scan_en ring_clk ring_sel ring_in ring_out}
}
set supply_sides {
  west {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  north {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  east {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  south {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
}

# settings of the flow
judge settings_utilization [expr {$core_utilization == $target_utilization}] "core sized for $core_utilization of the final cells"
judge settings_layers [expr {$signal_layers eq $target_layers}] "signals on $signal_layers"
judge settings_chains [expr {$scan_chains == $target_chains}] "$scan_chains scan chains"
judge settings_channel [expr {$pin_channel >= $target_channel}] "pin channels of $pin_channel um"

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
judge square_core [expr {abs($core_width - $core_height) <= $row_height}] \
  "core [format %.1f $core_width] x [format %.1f $core_height] um, die [format %.0f [microns [$die dx]]] um"
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
# the placed cells lie below the final 52%, which the tree, repair and spares fill
judge utilization [expr {$utilization >= $target_utilization - 0.05 && $utilization <= $target_utilization + 0.01}] \
  "[format %.1f [expr {100 * $utilization}]]% of the core, [llength $cells] cells and [llength $macros] macros"

# pads: signals on their sides and supplies spread over all four
proc side_of {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  set width [$die dx]
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {[$die dy] - $y}]]
  set best west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $side
    }
  }
  return $best
}
set pin_layer_faults {}
foreach {side ports} $pad_sides {
  set wrong {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend wrong "$port (no pin)"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[side_of $box] ne $side} {
          lappend wrong "$port ([side_of $box])"
        }
        if {[[$box getTechLayer] getName] ne $port_pin_layer} {
          lappend pin_layer_faults "$port on [[$box getTechLayer] getName]"
        }
        if {$side eq "north" && ([$box xMax] - [$die xMin]) * 2 > [$die dx]} {
          lappend wrong "$port (east half)"
        }
      }
    }
  }
  judge pads_$side [expr {[llength $wrong] == 0}] "[llength $ports] signal pins [expr {[llength $wrong] ? "misplaced: $wrong" : "in place"}]"
}
judge port_layer [expr {[llength $pin_layer_faults] == 0}] "port pins on $port_pin_layer [join $pin_layer_faults {, }]"
foreach {side counts} $supply_sides {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master] && [side_of [$inst getBBox]] eq $side} {
      dict incr found $master
      if {$side eq "north" && ([[$inst getBBox] xMin] - [$die xMin]) * 2 < [$die dx]} {
        dict incr found "$master in the west half"
      }
    }
  }
  set pass 1
  foreach {master count} $counts {
    if {![dict exists $found $master] || [dict get $found $master] != $count} {
      set pass 0
    }
  }
  judge supplies_$side $pass "[dict size $found] kinds: $found"
}

# macros: buffer pairs in the west column, map pair at the east edge, each pair facing across its channel
proc find_macro {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc check_pair {name pair} {
  global target_channel row_height
  lassign $pair upper_pattern lower_pattern
  set upper [find_macro $upper_pattern]
  set lower [find_macro $lower_pattern]
  if {[llength $upper] != 1 || [llength $lower] != 1} {
    judge pair_$name 0 "[llength $upper] and [llength $lower] macros match $pair"
    return
  }
  set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  set pass [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"
                  && [[$upper getBBox] xMin] == [[$lower getBBox] xMin]
                  && $channel >= $target_channel && $channel < $target_channel + $row_height}]
  judge pair_$name $pass "upper [$upper getOrient], lower [$lower getOrient], channel [format %.2f $channel] um"
}
set index 0
foreach pair $buffer_pairs {
  check_pair buffer$index $pair
  incr index
}
check_pair map $map_pair
set column_left {}
foreach pair $buffer_pairs {
  foreach pattern $pair {
    foreach inst [find_macro $pattern] {
      lappend column_left [microns [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
    }
  }
}
set column_left [lsort -unique -real $column_left]
judge link_strip [expr {[llength $column_left] == 1 && abs([lindex $column_left 0] - $target_strip) <= 10.0}] \
  "buffer column [join $column_left {, }] um from the core's west edge"
set east_gap {}
foreach pattern $map_pair {
  foreach inst [find_macro $pattern] {
    lappend east_gap [format %.2f [microns [expr {[$core xMax] - [[$inst getBBox] xMax]}]]]
  }
}
judge map_east_edge [expr {[llength $east_gap] == 2 && [tcl::mathfunc::max {*}$east_gap] <= 2 * $row_height}] \
  "map macros [join $east_gap {, }] um from the core's east edge"

# keep-outs: no cell on or beside a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
judge keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# capture registers at the pin edge, with nothing between A_DOUT and D
set far {}
set loose {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"} {
      lappend loose "[$macro getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set pin [$iterm getBBox]
    set flop [[$load getInst] getBBox]
    set distance [expr {abs(([$flop xMin] + [$flop xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                        + abs(([$flop yMin] + [$flop yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
    if {$distance > ($target_channel + 20.0) * $dbu} {
      lappend far "[$macro getName]/[[$iterm getMTerm] getName] [format %.0f [microns $distance]] um"
    }
  }
}
judge capture_direct [expr {[llength $loose] == 0}] "[llength $loose] read data pins not straight into one register [lrange $loose 0 3]"
judge capture_near [expr {[llength $far] == 0}] "[llength $far] capture registers beyond the channel [lrange $far 0 3]"

# scan chains, traced through the buffers and inverters that repair put in
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv)_} $master]
}
proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}
proc loads_of {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out [$inst findITerm [expr {[is_inverter $inst] ? "Y" : "X"}]]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[loads_of [$out getNet] [expr {$inverted ^ [is_inverter $inst]}]]
      }
    } elseif {[string match scan_hop_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend found {*}[loads_of [[$inst findITerm X] getNet] $inverted]
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}
proc source_of {net} {
  set inverted 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return [list $driver $inverted]
    }
    set inst [$driver getInst]
    set inverted [expr {$inverted ^ [is_inverter $inst]}]
    set net [[$inst findITerm A] getNet]
  }
}
proc pad_pin_net {pad pin} {
  global block
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [[$inst findITerm $pin] getNet]
}

set scan_flops {}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set scan_enable [pad_pin_net u_pad_scan_en p2c]
set test_mode [pad_pin_net u_pad_test_mode p2c]
set bad_enable {}
foreach flop $scan_flops {
  lassign [source_of [[$flop findITerm SCE] getNet]] driver inverted
  if {$driver eq "NULL" || [$driver getNet] ne $scan_enable || $inverted} {
    lappend bad_enable [$flop getName]
  }
}
set hop_gates 0
foreach inst $cells {
  if {[string match scan_hop_* [$inst getName]]} {
    incr hop_gates
    lassign [source_of [[$inst findITerm B] getNet]] driver inverted
    if {$driver eq "NULL" || [$driver getNet] ne $scan_enable || $inverted} {
      lappend bad_enable [$inst getName]
    }
  }
}
judge scan_enable [expr {[llength $bad_enable] == 0}] \
  "[llength $scan_flops] scan flops and $hop_gates hop gates on scan_en, [llength $bad_enable] not [lrange $bad_enable 0 3]"

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set net [pad_pin_net [lindex $scan_head_pads $chain] p2c]
  set length 0
  set fault ""
  set last ""
  while {$fault eq ""} {
    set next {}
    set tail {}
    foreach load [loads_of $net] {
      lassign $load iterm inverted
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend next [list [$iterm getInst] $inverted]
      } elseif {$pin eq "A1" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        lappend tail [list [$iterm getInst] $inverted]
      }
    }
    if {[llength $next] == 1 && [llength $tail] == 0} {
      lassign [lindex $next 0] flop inverted
      if {$inverted} {
        set fault "inverted before [$flop getName]"
      } elseif {[dict exists $on_chain [$flop getName]]} {
        set fault "[$flop getName] on two chains"
      } elseif {[string match $scan_exclude [$flop getName]]} {
        set fault "synchronizer first stage [$flop getName] on the chain"
      }
      dict set on_chain [$flop getName] $chain
      incr length
      set last [$flop getName]
      set net [[$flop findITerm Q] getNet]
    } elseif {[llength $next] == 0 && [llength $tail] == 1} {
      lassign [lindex $tail 0] mux inverted
      set out [loads_of [[$mux findITerm X] getNet]]
      lassign [source_of [[$mux findITerm S] getNet]] select select_inverted
      set pad_pin [lindex $out 0 0]
      if {$inverted || [llength $out] != 1 || [[$pad_pin getInst] getName] ne [lindex $scan_tail_pads $chain]} {
        set fault "tail does not reach [lindex $scan_tail_pads $chain]"
      } elseif {$select eq "NULL" || [$select getNet] ne $test_mode || $select_inverted} {
        set fault "tail mux not selected by test_mode"
      }
      break
    } else {
      set fault "[llength $next] scan inputs and [llength $tail] tails after [expr {$last eq "" ? "the head" : $last}]"
    }
  }
  lappend lengths $length
  judge chain$chain [expr {$fault eq ""}] "$length flops from [lindex $scan_head_pads $chain] to [lindex $scan_tail_pads $chain] $fault"
}
set unchained [expr {[llength $scan_flops] - [dict size $on_chain]}]
judge chains_cover [expr {$unchained == 0}] "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
judge chains_balanced [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "lengths $lengths"
set synchronizers 0
foreach inst $cells {
  if {[string match $scan_exclude [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    incr synchronizers
  }
}
judge chains_synchronizers [expr {$synchronizers == 0}] "$synchronizers synchronizer first stages made scan flops"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
