# the functional corners are the scenes slow and fast; the test modes add their own
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc read_modes {} {
  read_sdc -mode func $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach sdc $::env(FLOW_TEST_SDCS) {
    set mode [file rootname [file tail $sdc]]
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty $::env(FLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FLOW_FAST_LIBS)
  }
  set_mode func
}

# worst and total slack of setup and hold in each scene, a line each for the run table
proc report_scene_slacks {stage} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "timing %s %s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $stage $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}
