source flow/config.tcl

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $views/${design}_$corner.spef

# the functional constraints without the board's input drivers, since write_timing_model would count the driving
# cell's delay into every arc of the model: set_driving_cell is set aside while they are read, with the files
# that they source, and is counted so that a change in how the command is found can't pass unseen
set ::views_driving_cells 0
set set_aside {}
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  if {[info commands $command] ne ""} {
    rename $command ${command}_views
    lappend set_aside $command
  }
  proc $command {args} {
    incr ::views_driving_cells
  }
}
read_sdc $::env(FLOW_SDC)
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command {}
}
foreach command [lreverse $set_aside] {
  rename ${command}_views $command
}
if {$::views_driving_cells == 0} {
  error "views: no set_driving_cell line of $::env(FLOW_SDC) was set aside"
}
set_propagated_clock [all_clocks]

puts [format "views: liberty %s, setup WNS %.3f ns, hold WNS %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# the writer gives every supply the core voltage, so IOVDD takes the pad library's
set pad_lib [open [lsearch -inline -glob $::env(VIEWS_LIBS) *sg13g2_io_*]]
if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $pad_lib] -> io_voltage]} {
  error "views: no iovdd voltage in the pad library"
}
close $pad_lib
set model [open $views/${design}_$corner.lib]
set text [read $model]
close $model
if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $io_voltage)" text]} {
  error "views: no IOVDD voltage in the model"
}
set model [open $views/${design}_$corner.lib w]
puts -nonewline $model $text
close $model
