source flow/config.tcl

read_db $build/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# the scan enable as the pad delivers it
set scan_enable [[[sta::sta_to_db_inst [get_cells u_pad_scan_en]] findITerm p2c] getNet]

# scan twin of each flop, except the first stage of every synchronizer
array set twin $scan_cells
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    continue
  }
  if {[string match $scan_exclude [$inst getName]]} {
    incr skipped
    continue
  }
  # the flop is made anew under its name, since a master with more pins can't be swapped in
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $skipped synchronizer first stages left plain"

write_db $build/scan.odb
write_def $build/scan.def
