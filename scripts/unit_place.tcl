# where a unit's cells lie against the compute region and the buffer channels' east mouths
# UNIT_LEFS, UNIT_DEF, UNIT_PREFIX, UNIT_MOUTH_CLEARANCE (um)
foreach lef $::env(UNIT_LEFS) {
  read_lef $lef
}
read_def $::env(UNIT_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set prefix $::env(UNIT_PREFIX)
set clearance $::env(UNIT_MOUTH_CLEARANCE)
if {![string is double -strict $clearance] || $clearance <= 0} {
  puts "unit_place: no mouth clearance given ('$clearance')"
  exit 1
}

# macros: the buffer pairs give the mouths
set buffers {}
set maps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
    [expr {[$box yMax] / $dbu}]]
  if {[string match *u_buffers.* [$inst getName]]} {
    lappend buffers $entry
  } elseif {[string match *u_map.* [$inst getName]]} {
    lappend maps $entry
  }
}
if {[llength $buffers] != 6 || [llength $maps] != 2} {
  puts "unit_place: [llength $buffers] buffer and [llength $maps] map macros, not 6 and 2"
  exit 1
}

# a mouth is the east end of the channel between the two macros of a pair
set mouths {}
foreach pair {u_buf0 u_buf1 u_buf2} {
  set boxes [lsearch -all -inline -glob -index 0 $buffers *.$pair\_*]
  set boxes [lsort -real -index 2 $boxes]
  lassign [lindex $boxes 0] name x0 y0 x1 y1
  lassign [lindex $boxes 1] name2 u0 v0 u1 v1
  lappend mouths [list $pair $x1 $y1 $v0]
}
set column_east [lindex [lindex $mouths 0] 1]
set core [$block getCoreArea]
set core_east [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
puts [format "unit_place: compute region x %.1f to %.1f um, y %.1f to %.1f um, middle (%.1f, %.1f)" \
  $column_east $core_east $core_bottom $core_top [expr {($column_east + $core_east) / 2}] [expr {($core_bottom + $core_top) / 2}]]
foreach mouth $mouths {
  lassign $mouth pair x low high
  puts [format "unit_place: mouth of %s at x %.1f um, y %.1f to %.1f um" $pair $x $low $high]
}

# the unit's registers, which keep their names
set xs {}
set ys {}
array set near {}
array set nearest {}
foreach mouth $mouths {
  set near([lindex $mouth 0]) 0
  set nearest([lindex $mouth 0]) 1e9
}
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]] || ![string match *df* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  lappend xs $x
  lappend ys $y
  foreach mouth $mouths {
    lassign $mouth pair mx low high
    set dy [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    set dx [expr {$x > $mx ? $x - $mx : $mx - $x}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $nearest($pair)} {
      set nearest($pair) $distance
    }
    if {$distance < $clearance} {
      incr near($pair)
    }
  }
}
set count [llength $xs]
if {$count == 0} {
  puts "unit_place: no registers under $prefix"
  exit 1
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
proc share {values fraction} {
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}
set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
puts [format "unit_place: %s %d registers, centre (%.1f, %.1f) um, 5%% to 95%% of them in x %.1f to %.1f, y %.1f to %.1f um" \
  $prefix $count $mean_x $mean_y [share $xs 0.05] [share $xs 0.95] [share $ys 0.05] [share $ys 0.95]]
set failed 0
foreach mouth $mouths {
  set pair [lindex $mouth 0]
  puts [format "unit_place: mouth of %s, nearest register %.1f um, %d registers within %.0f um" $pair $nearest($pair) $near($pair) \
    $clearance]
  if {$near($pair) > 0} {
    set failed 1
  }
}
if {$mean_x < $column_east || $mean_x > $core_east} {
  puts "unit_place: the unit's centre lies outside the compute region"
  set failed 1
}
puts "unit_place: [expr {$failed ? {FAIL} : {pass}}]"
exit $failed
