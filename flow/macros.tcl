source flow/config.tcl

read_db $build/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc find_macro {pattern} {
  set found [get_cells $pattern]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [sta::sta_to_db_inst [lindex $found 0]]
}

# a facing pair: upper R0 and lower MX, so that both pin edges (the bottom edge in R0) face the channel
proc place_pair {pair left bottom} {
  global dbu row_height pin_channel
  lassign $pair upper lower
  set upper [find_macro $upper]
  set lower [find_macro $lower]
  set height [expr {[[$lower getMaster] getHeight] / double($dbu)}]
  set upper_bottom [expr {ceil(($bottom + $height + $pin_channel) / $row_height) * $row_height}]
  place_macro -macro_name [$lower getName] -location [list $left $bottom] -orientation MX -exact
  place_macro -macro_name [$upper getName] -location [list $left $upper_bottom] -orientation R0 -exact
  return [expr {$upper_bottom + $height}]
}

# buffer column against the west side, behind the strip for the link registers
set buffer_height [expr {[[[find_macro [lindex $buffer_pairs 0 0]] getMaster] getHeight] / double($dbu)}]
set pair_height [expr {2 * $buffer_height + $pin_channel}]
set pair_count [llength $buffer_pairs]
set gap [expr {($core_top - $core_bottom - $pair_count * $pair_height) / ($pair_count + 1)}]
if {$gap < 0} {
  error "the buffer column is [format %.1f [expr {-$gap * ($pair_count + 1)}]] um taller than the core"
}
# the column's east edge, where the read buses turn, lies on a global-route cell boundary (15 tracks),
# since a cell that a macro half covers keeps too little vertical capacity for them
set buffer_width [expr {[[[find_macro [lindex $buffer_pairs 0 0]] getMaster] getWidth] / double($dbu)}]
set gcell [expr {15 * $site_width}]
set column_left [expr {floor(($core_left + $link_strip + $buffer_width) / $gcell) * $gcell - $buffer_width}]
set bottom [expr {$core_bottom + $gap}]
foreach pair [lreverse $buffer_pairs] {
  set bottom [expr {round($bottom / $row_height) * $row_height}]
  set top [place_pair $pair $column_left $bottom]
  set bottom [expr {$top + $gap}]
}

# map pair against the east side, centred on the map pads
set map_width [expr {[[[find_macro [lindex $map_pair 0]] getMaster] getWidth] / double($dbu)}]
set map_height [expr {[[[find_macro [lindex $map_pair 0]] getMaster] getHeight] / double($dbu)}]
set map_pads [get_cells {u_pad_map_data_* u_pad_map_valid}]
set pad_middle 0.0
foreach pad $map_pads {
  set box [[sta::sta_to_db_inst $pad] getBBox]
  set pad_middle [expr {$pad_middle + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $map_pads]}]
}
set map_pair_height [expr {2 * $map_height + $pin_channel}]
set map_bottom [expr {min(max($pad_middle - $map_pair_height / 2, $core_bottom), $core_top - $map_pair_height - $row_height)}]
set map_bottom [expr {round($map_bottom / $row_height) * $row_height}]
set map_left [expr {floor(($core_right - $map_width) / $site_width) * $site_width}]
place_pair $map_pair $map_left $map_bottom

# rows end a halo short of each macro, so that no cell blocks a pin or abuts the array
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# read data capture registers in the two rows at each macro's pin edge, fixed there before placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_below [expr {[$inst getOrient] eq "R0"}]
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set pin_box [$iterm getBBox]
        lappend captures [list [$load getInst] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      }
    }
  }
  set halo [expr {round($macro_halo * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_below && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list $row [expr {[$box yMin] - [$row_box yMax]}]]
    } elseif {!$pins_below && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list $row [expr {[$row_box yMin] - [$box yMax]}]]
    }
  }
  set rows [lrange [lsort -integer -index 1 $rows] 0 1]
  set index 0
  foreach capture [lsort -integer -index 1 $captures] {
    lassign $capture flop pin_x
    set row [lindex $rows [expr {$index % 2}] 0]
    set row_box [$row getBBox]
    set width [[$flop getMaster] getWidth]
    set pitch [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + round(($pin_x - $width / 2 - [$row_box xMin]) / double($pitch)) * $pitch}]
    if {[info exists row_end($row)] && $x < $row_end($row)} {
      set x $row_end($row)
    }
    set row_end($row) [expr {$x + $width}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    $flop setPlacementStatus FIRM
    incr index
  }
  puts "macros: [llength $captures] capture registers at the pin edge of [$inst getName]"
}

write_db $build/macros.odb
write_def $build/macros.def
