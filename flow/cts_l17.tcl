source flow/cts.tcl

# long arms in a larger die
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# far loads that lie farther apart than half the reach from their centre are halved at the median of their wider
# spread until each part keeps within it, so that a repeater's chain toward a part's centre ends
proc split_spread {loads reach} {
  global units
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load pin x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / double([llength $loads])}]
  set cy [expr {$sum_y / double([llength $loads])}]
  set spread 0.0
  set xs {}
  set ys {}
  foreach load $loads {
    lassign $load pin x y
    set spread [expr {max($spread, (abs($x - $cx) + abs($y - $cy)) / double($units))}]
    lappend xs $x
    lappend ys $y
  }
  if {[llength $loads] < 2 || $spread <= $reach / 2.0} {
    return [list $loads]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_spread [lrange $sorted 0 [expr {$half - 1}]] $reach] \
    [split_spread [lrange $sorted $half end] $reach]]
}

# the test pins' distribution, held constant in every mode and so never timed: from each pad through the buffers and
# inverters of the repairs, the loads of a net that lie farther from its driver than the reach share one repeater,
# placed half way to their centre, and the repeater's own net is measured in turn. With lifted_arm_split the far loads
# are first split by split_spread, one repeater each part
set repeaters 0
foreach port $repair_lifted_ports {
  set nets [list [$block findNet [get_full_name [get_nets -of_objects [get_pins u_pad_$port/p2c]]]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [driver_of $net]
    lassign [centre [$driver getInst]] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [centre $inst] lx ly
      if {(abs($lx - $dx) + abs($ly - $dy)) / double($units) > $lifted_arm_reach} {
        lappend far [list "[$inst getName]/[[$iterm getMTerm] getName]" $lx $ly]
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set parts [list $far]
    if {$lifted_arm_split} {
      set parts [split_spread $far $lifted_arm_reach]
    }
    if {[llength $parts] > 1} {
      puts "lifted nets: [llength $far] loads of [$net getName] beyond $lifted_arm_reach um split in [llength $parts] parts"
    }
    set net_name [$net getName]
    foreach part $parts {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $part {
        lassign $load pin lx ly
        lappend pins $pin
        incr sum_x $lx
        incr sum_y $ly
      }
      set mx [expr {($dx + $sum_x / double([llength $part])) / 2.0 / $units}]
      set my [expr {($dy + $sum_y / double([llength $part])) / 2.0 / $units}]
      set repeater [insert_buffer -buffer_cell $lifted_repeater -load_pins [get_pins $pins] -location [list $mx $my] \
        -buffer_name ${port}_repeater -net_name ${port}_arm]
      set repeater_inst [$block findInst [get_full_name $repeater]]
      puts [format "lifted nets: a repeater at (%.0f, %.0f) for %d loads of %s beyond %.0f um" $mx $my [llength $part] \
        $net_name $lifted_arm_reach]
      lappend nets [[$repeater_inst findITerm X] getNet]
      incr repeaters
    }
  }
}
puts "lifted nets: $repeaters repeaters on the arms of [join $repair_lifted_ports {, }] over $lifted_arm_reach um"

# clock tree buffers that drive an arm longer than the reach take the root's size
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getInst] getName] eq [$sram_root getName] ||
      ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] eq $clock_root_buffer} {
    continue
  }
  lassign [centre $inst] dx dy
  set arm 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] lx ly
      set arm [expr {max($arm, (abs($lx - $dx) + abs($ly - $dy)) / double($units))}]
    }
  }
  if {$arm > $clock_arm_upsize_reach} {
    puts [format "clock tree: %s from %s to %s for its %.0f um arm" [$inst getName] [[$inst getMaster] getName] \
      $clock_root_buffer $arm]
    replace_cell [get_cells [$inst getName]] $clock_root_buffer
    incr resized
  }
}
puts "clock tree: $resized buffers resized on arms over $clock_arm_upsize_reach um"

detailed_placement
check_placement
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_scene_slacks "long arms"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_limits.rpt
report_checks -path_delay max -group_path_count 5 > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/cts_hold.rpt

write_db $build/cts.odb
write_def $build/cts.def
