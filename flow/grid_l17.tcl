source flow/grid.tcl

# correlator region, clear of the buffer channels' east mouths
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_east 0
set map_west 1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *u_buffers.* [$inst getName]]} {
    set column_east [expr {max($column_east, [$box xMax])}]
  } elseif {[string match *u_map.* [$inst getName]]} {
    set map_west [expr {min($map_west, [$box xMin])}]
  }
}
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set left [expr {$column_east + round($correlator_mouth_clearance * $dbu)}]
set right [expr {$map_west - round($macro_halo * $dbu)}]
# the correlator's cells: its registers, and the logic that lies on a path from one of them to another
proc cone {seeds forward} {
  set seen [dict create]
  set queue $seeds
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
            continue
          }
          set cell [$other getInst]
          set master [$cell getMaster]
          if {[$master isBlock] || [$master isSequential] || ![string match CORE* [$master getType]]} {
            continue
          }
          if {![dict exists $seen $cell]} {
            dict set seen $cell 1
            lappend next $cell
          }
        }
      }
    }
    set queue $next
  }
  return $seen
}
set registers {}
foreach inst [$block getInsts] {
  if {[string match $correlator_cells [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
set after [cone $registers 1]
set before [cone $registers 0]
set members $registers
dict for {cell flag} $after {
  if {[dict exists $before $cell]} {
    lappend members $cell
  }
}
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}

# a band of the correlator's area at its density, centred on the core
set height [expr {round($area / $correlator_density / ($right - $left))}]
set bottom [expr {$middle - $height / 2}]
set top [expr {$bottom + $height}]
if {$left >= $right || $bottom < [$core yMin] || $top > [$core yMax]} {
  error "correlator region ($left $bottom $right $top) does not fit the compute region"
}
set region [odb::dbRegion_create $block correlator]
odb::dbBox_create $region $left $bottom $right $top
$region setRegionType INCLUSIVE
foreach inst $members {
  $region addInst $inst
}
puts [format "region: correlator, %d registers and %d cells of logic, %.0f um2, in (%.1f %.1f) to (%.1f %.1f) um" \
  [llength $registers] [expr {[llength $members] - [llength $registers]}] [expr {$area / $dbu / $dbu}] \
  [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]

write_db $build/grid.odb
write_def $build/grid.def
