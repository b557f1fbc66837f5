foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare cells carry their group's number in their names; a group counts only while every cell in it is
# unused, with its inputs on the group's tie nets and its outputs open, since an ECO takes spares out of service
set group_pattern {^spare_([0-9]+)_}
set used [dict create]
foreach inst [$block getInsts] {
  if {![regexp $group_pattern [$inst getName] -> group]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && ![string match "spare_${group}_tie_*" [$net getName]]
        || [$iterm isOutputSignal] && ![string match "spare_${group}_tie_*" [$net getName]]} {
      dict set used $group 1
    }
  }
}

set cells {}
set sums [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  lappend cells [list [$inst getName] $x $y]
  if {[regexp $group_pattern [$inst getName] -> group] && ![dict exists $used $group]} {
    lassign [expr {[dict exists $sums $group] ? [dict get $sums $group] : {0.0 0.0 0}}] sum_x sum_y count
    dict set sums $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
}
if {[dict size $sums] == 0} {
  puts "spare_distance: no spare cells in $::env(CHECK_DEF)"
  exit 1
}

# a group's centre is the mean of its cells' centres
set centres {}
set sizes {}
set spare_cells 0
dict for {group entry} $sums {
  lassign $entry sum_x sum_y count
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lappend sizes $count
  incr spare_cells $count
}

# largest distance from a cell's centre to its nearest group's centre, and to its second nearest, which is the
# nearest once any one group is out of service (the worst group to lose for a cell is its nearest)
set worst 0.0
set worst_cell ""
set worst_out 0.0
set worst_out_cell ""
foreach cell $cells {
  lassign $cell name x y
  set nearest Inf
  set second Inf
  set nearest_group ""
  foreach centre $centres group [dict keys $sums] {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set second $nearest
      set nearest $distance
      set nearest_group $group
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [format "%s at (%.1f, %.1f)" $name $x $y]
  }
  if {$second > $worst_out} {
    set worst_out $second
    set worst_out_cell [format "%s at (%.1f, %.1f), group %s out of service" $name $x $y $nearest_group]
  }
}
set limit 250.0
# CHECK_SPARES_ONE_OUT=1 also bounds the second figure, as the 133 MHz grade's spares must meet it
set one_out [expr {[info exists ::env(CHECK_SPARES_ONE_OUT)] && $::env(CHECK_SPARES_ONE_OUT) eq "1"}]
set pass [expr {$worst <= $limit}]
set pass_out [expr {!$one_out || $worst_out <= $limit}]

puts [format "spare_groups_used %d (%s)" [dict size $used] [join [lsort -integer [dict keys $used]] ", "]]
puts [format "spare_cells %d" $spare_cells]
puts [format "spare_groups %d (%d to %d cells)" [llength $centres] [tcl::mathfunc::min {*}$sizes] \
  [tcl::mathfunc::max {*}$sizes]]
puts [format "cells_measured %d" [llength $cells]]
puts [format "spare_distance_um %.1f (limit at most %.0f, %s) %s" $worst $limit $worst_cell \
  [expr {$pass ? "pass" : "FAIL"}]]
puts [format "spare_distance_one_out_um %.1f (%s, %s) %s" $worst_out \
  [expr {$one_out ? [format "limit at most %.0f" $limit] : "not bounded"}] $worst_out_cell \
  [expr {!$one_out ? "reported" : $pass_out ? "pass" : "FAIL"}]]
if {!$pass || !$pass_out} {
  exit 1
}
