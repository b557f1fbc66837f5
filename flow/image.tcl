foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the supply straps would hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
# only the wires of the nets that IMAGE_NETS lists, where it is given
if {[info exists ::env(IMAGE_NETS)]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[lsearch -exact $::env(IMAGE_NETS) [$net getName]] < 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# a part of the die, in um, where IMAGE_AREA gives one
if {[info exists ::env(IMAGE_AREA)]} {
  save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
} else {
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}
