source flow/config.tcl
source $::env(FLOW_HOOKS)

read_db $build/route.odb
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# the cells standing in each row, by the row's bottom edge
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [string match CORE* [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    lappend standing([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# decap from the left of each gap, as long as the share owed allows, in sites; it goes in after the timing
# repairs on the routed design, which need the free rows, and the router then clears the wires around it
set decap_masters {}
foreach name $decap_cells {
  set master [$db findMaster $name]
  lappend decap_masters [list $master [expr {[$master getWidth] / $site_width}]]
}
set owed 0.0
set free_sites 0
set decap_sites 0
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cursor [$box xMin]
  set intervals [expr {[info exists standing([$box yMin])] ? [lsort -integer -index 0 $standing([$box yMin])] : {}}]
  lappend intervals [list [$box xMax] [$box xMax]]
  foreach interval $intervals {
    lassign $interval left right
    if {$right <= [$box xMin] || $left < $cursor && $right <= $cursor} {
      continue
    }
    set gap [expr {(min($left, [$box xMax]) - $cursor) / $site_width}]
    if {$gap > 0} {
      incr free_sites $gap
      set owed [expr {$owed + $decap_share * $gap}]
      set x $cursor
      set room $gap
      foreach entry $decap_masters {
        lassign $entry master sites
        while {$sites <= $room && $sites <= $owed + 2} {
          set decap [odb::dbInst_create $block $master "decap_$count"]
          $decap setOrient [$row getOrient]
          $decap setLocation $x [$box yMin]
          $decap setPlacementStatus FIRM
          incr x [expr {$sites * $site_width}]
          incr room -$sites
          incr decap_sites $sites
          set owed [expr {$owed - $sites}]
          incr count
        }
      }
      # what a row of small gaps could not take is carried on only in part, so that decap stays spread out
      set owed [expr {min($owed, 16.0)}]
    }
    set cursor [expr {max($cursor, $right)}]
  }
}
global_connect
check_placement

set site_area [expr {$site_width * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu * $dbu)}]
puts [format "decap: %d cells, %.0f um2 in %.1f%% of the %.0f um2 of free row space" $count \
  [expr {$decap_sites * $site_area}] [expr {100.0 * $decap_sites / $free_sites}] [expr {$free_sites * $site_area}]]

# wires routed again around the decap
detailed_route -output_drc $build/decap_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/decap_antennas.rpt]
set wiring_faults [wiring_faults]
puts "route: $violations violations, $antennas antenna nets, $wiring_faults wiring faults with decap"

write_db $build/decap.odb
write_def $build/decap.def
if {$violations || $antennas || $wiring_faults} {
  error "decap: $violations violations, $antennas antenna nets, $wiring_faults wiring faults"
}
