foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows of the core; rows are already cut around the macros and their halos
set row_area 0.0
foreach row [$block getRows] {
  if {[[$row getSite] getClass] eq "PAD"} {
    continue
  }
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}

# space in the rows that no logic cell takes is free; decap and fill share it
set decap_pattern sg13g2_decap_*
set logic_area 0.0
set decap_area 0.0
set fill_area 0.0
set decaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[string match $decap_pattern [$master getName]]} {
    set decap_area [expr {$decap_area + $area}]
    incr decaps
  } elseif {$type eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set free_area [expr {$row_area - $logic_area}]
if {$row_area <= 0.0 || $free_area <= 0.0} {
  puts "decap_share: no free row space in $::env(CHECK_DEF)"
  exit 1
}
set share [expr {100.0 * $decap_area / $free_area}]
set minimum 60.0
set pass [expr {$share >= $minimum}]

puts [format "row_area_um2 %.0f" $row_area]
puts [format "logic_cell_area_um2 %.0f" $logic_area]
puts [format "free_row_area_um2 %.0f" $free_area]
puts [format "decap_cells %d" $decaps]
puts [format "decap_area_um2 %.0f" $decap_area]
puts [format "fill_area_um2 %.0f" $fill_area]
puts [format "decap_share_pct %.2f (limit at least %.0f) %s" $share $minimum [expr {$pass ? "pass" : "FAIL"}]]
if {!$pass} {
  exit 1
}
