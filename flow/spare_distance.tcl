proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# centre of each spare group, as the mean of its cells' centres
proc spare_group_centres {block} {
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![is_spare $inst] || ![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
      continue
    }
    lassign [box_centre [$inst getBBox]] x y
    dict update sums $group entry {
      lassign [expr {[info exists entry] ? $entry : {0 0 0}}] sum_x sum_y count
      set entry [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
  }
  set centres [dict create]
  dict for {group entry} $sums {
    lassign $entry sum_x sum_y count
    dict set centres $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $centres
}

# distance from (x, y) to the nearest group centre with rank 1, and to the second nearest with rank 2, which is
# the nearest once the group closest to the point is out of service
proc ranked_distance {x y centres rank} {
  set nearest Inf
  set second Inf
  foreach centre $centres {
    lassign $centre group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $nearest} {
      set second $nearest
      set nearest $distance
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  return [expr {$rank == 2 ? $second : $nearest}]
}

# largest straight-line distance from a standard cell's centre to the nearest group centre (rank 1) or to the
# second nearest (rank 2), in microns, with the cell that has it; fill and decap cells are left out
proc worst_spare_distance {block {rank 1}} {
  set dbu [$block getDbUnitsPerMicron]
  set centres [dict values [spare_group_centres $block]]
  set worst 0.0
  set worst_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
        || [is_spare $inst] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_centre [$inst getBBox]] x y
    set nearest [ranked_distance $x $y $centres $rank]
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $inst
    }
  }
  return [list [expr {$worst / $dbu}] $worst_cell]
}

# the same over points along every row, at the given rank, so that cells that later steps add anywhere stay within reach;
# returns the distance in microns and the point in database units
proc worst_row_distance {block step {rank 1}} {
  set dbu [$block getDbUnitsPerMicron]
  set centres [dict values [spare_group_centres $block]]
  set pitch [expr {round($step * $dbu)}]
  set worst 0.0
  set worst_point {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $pitch} {
      set nearest [ranked_distance $x $y $centres $rank]
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  return [list [expr {$worst / $dbu}] $worst_point]
}
