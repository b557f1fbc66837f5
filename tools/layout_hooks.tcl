# the tree builder turns the latency set on the given clock pins into skew (-latency_as_skew) and then removes
# it; -max_skew bounds the skew that it may spend on timing elsewhere
proc build_clock_trees {buffers root_buffer cluster_size max_skew early_pins advance} {
  set_clock_latency -$advance $early_pins
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -sink_clustering_size $cluster_size \
    -max_skew $max_skew -latency_as_skew
}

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
