# worst setup slack of the paths that start at each group of registers, by name, at one corner in func: on a stage's
# DEF with wires estimated from the placement, or with START_SPEF on extracted ones
# START_LEFS, START_LIBS, START_DEF, START_SPEF, START_SDC, START_PLATFORM, START_TAG, START_GROUPS {name pattern ...}
foreach lef $::env(START_LEFS) {
  read_lef $lef
}
foreach lib $::env(START_LIBS) {
  read_liberty $lib
}
read_def $::env(START_DEF)
read_sdc $::env(START_SDC)
if {$::env(START_SPEF) ne ""} {
  read_spef $::env(START_SPEF)
  set_propagated_clock [all_clocks]
  set wires extracted
} else {
  source $::env(START_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
  set wires estimated
  # before the tree the clocks are ideal
  if {[llength [get_nets -quiet -hierarchical *clkbuf*]] > 0} {
    set_propagated_clock [all_clocks]
  }
}

# the cell inputs that a net reaches through the repairs' buffers and inverters
proc loads_behind {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [loads_behind [$output getNet]]
        }
      }
    } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

set failed 0
foreach {name pattern} $::env(START_GROUPS) {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "start_slack $::env(START_TAG): $name matches no register ($pattern)"
    set failed 1
    continue
  }
  set paths [find_timing_paths -from $cells -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "start_slack $::env(START_TAG): no timed path from $name"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  set loads 0
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        incr loads [loads_behind [sta::sta_to_db_net $net]]
      }
    }
  }
  puts [format "start_slack %s: %s, %d registers, %d loads behind their buffers, setup slack %.3f ns to %s (%s wires)" \
    $::env(START_TAG) $name [llength $cells] $loads [get_property $path slack] $endpoint $wires]
}
exit $failed
