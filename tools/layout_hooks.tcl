# repair on extracted wires in rounds, each routed again and undone if it loses; the design repair inside it
# is left out, since it stopped on the listed pad and SRAM limits (README.rst)
proc repair_routed {hold_margin rules drc_report} {
  repair_routed_timing -hold_margin $hold_margin -skip_design -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $drc_report]
}

# design rule violations of the wiring as it stands, by the router's checker
proc route_violations {drc_report} {
  detailed_route -check_only -output_drc $drc_report
  return [drt::detailed_route_num_drvs]
}

proc wiring_faults {} {
  return [check_wiring]
}

# extraction handed to the timer at once
proc read_extracted {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
