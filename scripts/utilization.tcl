foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and macros, without fill and decap
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= 0.0 || $cells == 0} {
  puts "utilization: no core or no cells in $::env(CHECK_DEF)"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# the core is sized for 52% with the final cells, so earlier stages lie below it
set target 52.0
set stage $::env(CHECK_STAGE)
switch $stage {
  floorplan - placed {
    set low 40.0
    set high [expr {$target + 1.0}]
  }
  final {
    set low [expr {$target - 1.0}]
    set high [expr {$target + 1.0}]
  }
  default {
    error "unknown stage $stage"
  }
}
set pass [expr {$utilization >= $low && $utilization <= $high}]

puts [format "core_area_um2 %.0f" $core_area]
puts [format "cells %d" $cells]
puts [format "cell_area_um2 %.0f" $cell_area]
puts [format "macros %d" $macros]
puts [format "macro_area_um2 %.0f" $macro_area]
puts [format "utilization_pct %.2f (%s, limit %.0f to %.0f) %s" $utilization $stage $low $high \
  [expr {$pass ? "pass" : "FAIL"}]]
if {!$pass} {
  exit 1
}
