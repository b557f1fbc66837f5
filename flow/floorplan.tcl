source flow/config.tcl

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# synthesized area of cells and macros, against the frozen core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" || [$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]
puts "core: side [format %.2f $core_side] um, synthesized cells and macros [format %.0f $cell_area] um2,\
  [format %.1f [expr {100.0 * $cell_area / ($core_width * $core_height)}]]% of it"

# die from the core or from the longest pad side, whichever is larger
set pad_master [[ord::get_db] findMaster sg13g2_IOPadIn]
set pad_width [expr {[$pad_master getWidth] / double($dbu)}]
set pad_depth [expr {[$pad_master getHeight] / double($dbu)}]
set most_pads [llength $pads(west)]
foreach name {north_west_half east south} {
  set most_pads [expr {max($most_pads, [llength $pads($name)])}]
}
set ring_depth [expr {$pad_ring_offset + $pad_depth}]
set die_from_core [expr {max($core_width, $core_height) + 2 * ($ring_depth + $core_to_pads)}]
set die_from_pads [expr {$most_pads * $pad_width * $pad_side_fill + 2 * $ring_depth}]
set die [expr {ceil(max($die_from_core, $die_from_pads))}]
set core_x [expr {round(($die - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2.0 / $row_height) * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts "die: $die um, core [format %.2f $core_width] x [format %.2f $core_height] um at ($core_x, $core_y)"

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supplies of the pads, before they join by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad ring
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site \
  -offset $pad_ring_offset

set row_start $ring_depth
set row_end [expr {$die - $ring_depth}]
set row_middle [expr {$die / 2.0}]
foreach {row names start end} [list \
    IO_WEST $pads(west) $row_start $row_end \
    IO_NORTH $pads(north_west_half) $row_start $row_middle \
    IO_NORTH $pads(north_east_half) $row_middle $row_end \
    IO_EAST $pads(east) $row_start $row_end \
    IO_SOUTH $pads(south) $row_start $row_end] {
  set pitch [expr {($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set location [expr {round($start + $pitch * ($index + 0.5) - $pad_width / 2.0)}]
    place_pad -row $row -location $location $name
    incr index
  }
}
place_corners $pad_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
set bond_width [expr {[[[ord::get_db] findMaster $bond_pad] getWidth] / double($dbu)}]
place_bondpad -bond $bond_pad [get_cells u_pad_*] -offset [list [expr {($pad_width - $bond_width) / 2}] -$bond_width]
remove_io_rows

# chip ports on the metal5 shape of their pad's pad pin, so that no signal shape lies above metal5
set pin_layer [$tech findLayer $port_pin_layer]
foreach inst [get_cells u_pad_*] {
  set inst [sta::sta_to_db_inst $inst]
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set bterms [[$iterm getNet] getBTerms]
  if {[llength $bterms] != 1} {
    continue
  }
  set bterm [lindex $bterms 0]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set transform [$inst getTransform]
  set bpin [odb::dbBPin_create $bterm]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $pin_layer} {
        set rect [$shape getBox]
        $transform apply $rect
        odb::dbBox_create $bpin $pin_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

# a tie cell for each tied pin, so that no tie net spans the die
repair_tie_fanout

write_db $build/floorplan.odb
write_def $build/floorplan.def
