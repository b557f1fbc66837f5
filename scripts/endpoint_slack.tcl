foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SLACK_LEFS) {
  read_lef $lef
}
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# setup and hold slack at each pin, which must be a timed endpoint; SLACK_PINS lists several
set names [expr {[info exists ::env(SLACK_PINS)] ? $::env(SLACK_PINS) : [list $::env(SLACK_PIN)]}]
foreach name $names {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    puts "endpoint_slack: [llength $pins] pins match $name"
    exit 1
  }
  set setup [get_property $pins slack_max]
  set hold [get_property $pins slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
    puts "endpoint_slack: $name is not timed (setup $setup, hold $hold)"
    exit 1
  }
  report_checks -path_delay min_max -to $pins -format full_clock -digits 4
  puts [format "endpoint_slack %s %s %s: setup %.4f hold %.4f ns" $::env(SLACK_MODE) $::env(SLACK_CORNER) $name $setup $hold]
}
