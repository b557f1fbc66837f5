# the platform's wire and via values for estimates and extraction. With cut_resistance_from_lef the cut layers keep
# the technology LEF's resistance, which the platform's values replace by a tenth of it
proc read_wire_rc {} {
  global cut_resistance_from_lef
  set saved {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend saved $layer [$layer getResistance]
    }
  }
  source $::env(FLOW_PLATFORM)/setRC.tcl
  if {$cut_resistance_from_lef} {
    foreach {layer ohms} $saved {
      $layer setResistance $ohms
    }
  }
}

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

# repair_design with repair_slew_margin kept in hand. Once the tree is built ($lift 1), repair_lifted_ports' case
# analysis is lifted in every mode for the repair, so that the nets behind those ports get estimated wires, which
# the estimate leaves out of a net that every mode holds constant; the tree's nets are held untouched meanwhile,
# and afterwards the constraints are read again by the script $reread and the wires estimated again. Before the
# tree the clock nets are not yet marked, so nothing is lifted there. $estimate is the stage's estimate option,
# and $margin a margin in place of repair_slew_margin.
proc repair_slews {estimate reread lift {margin ""}} {
  global repair_slew_margin repair_lifted_ports
  if {$margin eq ""} {
    set margin $repair_slew_margin
  }
  set options {}
  if {$margin > 0} {
    lappend options -slew_margin $margin
  }
  if {!$lift || [llength $repair_lifted_ports] == 0} {
    repair_design {*}$options
    return
  }
  set tree_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend tree_nets [get_nets [$net getName]]
    }
  }
  if {[llength $tree_nets] == 0} {
    error "repair_slews: no clock net is marked, so the tree could not be held"
  }
  set_dont_touch $tree_nets
  set modes {}
  foreach mode [get_modes] {
    lappend modes [get_name $mode]
  }
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports $repair_lifted_ports]
  }
  set_mode [lindex $modes 0]
  puts "slew repair: case analysis on [join $repair_lifted_ports {, }] lifted in [join $modes {, }]"
  estimate_parasitics $estimate
  repair_design {*}$options
  unset_dont_touch $tree_nets
  uplevel #0 $reread
  estimate_parasitics $estimate
}
