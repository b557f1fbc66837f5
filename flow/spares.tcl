source flow/config.tcl
source flow/spare_distance.tcl

read_db $build/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

proc macro_named {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "spares: no macro matches $pattern"
}

# a group's cells in three rows around (x, y), inputs on tie cells of their own, kept from every later repair
proc place_group {group x y} {
  global block db dbu core row_height site_width row_orient spare_cells spare_tie spare_tie_loads
  set cells {}
  foreach {master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [odb::dbInst_create $block $master "spare_${group}_[string range $master_name 7 end]_$index"]
    }
  }
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set tie_master [$db findMaster $spare_tie]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }
  for {set first 0; set index 0} {$first < [llength $inputs]} {incr first $spare_tie_loads; incr index} {
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$index"]
    set net [odb::dbNet_create $block "spare_${group}_tie_${index}_low"]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
  }

  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set row_width [expr {$total / 3 + 8 * $site_width}]
  set left [expr {[$core xMin] + (($x - $row_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row_height - 1) * $row_height}]
  set cursor $left
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + $row_width} {
      set cursor $left
      incr bottom $row_height
    }
    set orient [expr {[info exists row_orient($bottom)] ? $row_orient($bottom) : "R0"}]
    $inst setOrient $orient
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr cursor $width
  }
}

# two groups in each buffer channel, at a quarter and three quarters of its length, and one in the map channel
set targets {}
set channels {}
foreach pair $buffer_pairs {
  set upper [[macro_named [lindex $pair 0]] getBBox]
  set lower [[macro_named [lindex $pair 1]] getBBox]
  set y [expr {([$lower yMax] + [$upper yMin]) / 2}]
  lappend targets [list [expr {[$lower xMin] + [$lower dx] / 4}] $y]
  lappend targets [list [expr {[$lower xMin] + 3 * [$lower dx] / 4}] $y]
  lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
}
set upper [[macro_named [lindex $map_pair 0]] getBBox]
set lower [[macro_named [lindex $map_pair 1]] getBBox]
lappend targets [list [expr {([$lower xMin] + [$lower xMax]) / 2}] [expr {([$lower yMax] + [$upper yMin]) / 2}]]
lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]

# a grid elsewhere, without the points that fall on a macro or within spare_grid_halo of it
set halo [expr {round($spare_grid_halo * $dbu)}]
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $rows}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y)}]
    set covered 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $x > [$box xMin] - $halo && $x < [$box xMax] + $halo
          && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set covered 1
      }
    }
    if {$spare_skip_channels} {
      foreach channel $channels {
        lassign $channel left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      lappend targets [list $x $y]
    }
  }
}
puts "spares: grid of $columns x $rows at [format %.1f [expr {$pitch_x / $dbu}]] x [format %.1f [expr {$pitch_y / $dbu}]] um"

set group 0
foreach target $targets {
  place_group $group {*}$target
  incr group
}
detailed_placement

# a further group at the row point farthest from any group, until every site in the rows is within reach;
# with spare_rank 2, until every site is within reach of two groups, so that it stays within reach with any
# one group out of service
lassign [worst_row_distance $block $spare_row_step $spare_rank] worst point
while {$worst > $spare_reach - $spare_reach_margin && $group < [llength $targets] + $spare_added_groups} {
  lassign $point x y
  puts [format "spares: the row point (%.0f, %.0f) is %.1f um from a group; group %d added there" \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $worst $group]
  place_group $group {*}$point
  incr group
  detailed_placement
  lassign [worst_row_distance $block $spare_row_step $spare_rank] worst point
}
check_placement
lassign [worst_spare_distance $block] worst worst_cell
lassign [worst_spare_distance $block 2] worst_out worst_out_cell

set spare_area 0.0
set cell_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    $inst setPlacementStatus FIRM
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" $group $spare_count \
  $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
puts "spares: farthest cell [$worst_cell getName] at [format %.1f $worst] um from a group centre, reach $spare_reach um"
puts "spares: with its nearest group out of service, farthest cell [$worst_out_cell getName] at\
  [format %.1f $worst_out] um from a group centre"
if {$worst > $spare_reach} {
  error "spares: [$worst_cell getName] lies [format %.1f $worst] um from the nearest group"
}
if {$spare_rank == 2 && $worst_out > $spare_reach} {
  error "spares: [$worst_out_cell getName] lies [format %.1f $worst_out] um from its second nearest group"
}

write_db $build/spares.odb
write_def $build/spares.def
