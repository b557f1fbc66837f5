foreach lef $::env(LOADS_LEFS) {
  read_lef $lef
}
foreach lib $::env(LOADS_LIBS) {
  read_liberty $lib
}
read_def $::env(LOADS_DEF)
read_sdc $::env(LOADS_SDC)
set tag $::env(LOADS_TAG)
set limit $::env(LOADS_LIMIT_FF)

# wires from LOADS_SPEF, from the flow's own extraction into the SPEF that LOADS_EXTRACT names, or from the placement
source $::env(LOADS_PLATFORM)/setRC.tcl
if {[info exists ::env(LOADS_SPEF)] && $::env(LOADS_SPEF) ne ""} {
  read_spef $::env(LOADS_SPEF)
  set wires "extracted by sign-off"
} elseif {[info exists ::env(LOADS_EXTRACT)] && $::env(LOADS_EXTRACT) ne ""} {
  # the timer sees extracted wires only once they are read back from a SPEF
  extract_parasitics -ext_model_file $::env(LOADS_PLATFORM)/IHP_rcx_patterns.rules
  write_spef $::env(LOADS_EXTRACT)
  read_spef $::env(LOADS_EXTRACT)
  set wires "extracted by the flow"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scene [sta::cmd_scene]
set rows {}
foreach pin [get_pins *u_macro/A_DOUT*] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set load_ff [expr {[$net capacitance $scene max] * 1e15}]
  set wire_ff [expr {[$net wire_capacitance $scene max] * 1e15}]

  # the farthest load from the pin
  set db_net [$block findNet [get_full_name $net]]
  set driver [$block findITerm [get_full_name $pin]]
  lassign [$driver getAvgXY] found pin_x pin_y
  set farthest 0.0
  set far_load ""
  foreach iterm [$db_net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance >= $farthest} {
      set farthest $distance
      set far_load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set loads [expr {[llength [$db_net getITerms]] - 1}]
  lappend rows [list [get_full_name $pin] $load_ff $wire_ff $loads $farthest $far_load]
}

if {$rows eq ""} {
  error "sram_loads: no A_DOUT pin with a net in $::env(LOADS_DEF)"
}
set rows [lsort -real -decreasing -index 1 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 1] > $limit} {
    incr over
  }
}
lassign [lindex $rows 0] worst_pin worst_ff
puts [format "sram_loads %s: %d A_DOUT pins, wires %s, worst %.1f fF (%s), %d over %.1f fF" $tag [llength $rows] \
  $wires $worst_ff $worst_pin $over $limit]
foreach row [lrange $rows 0 [expr {$::env(LOADS_LIST) - 1}]] {
  lassign $row name load_ff wire_ff loads farthest far_load
  puts [format "sram_loads %s: %-44s %6.1f fF (wire %6.1f), %d load(s), farthest %7.1f um away, %s" $tag \
    $name $load_ff $wire_ff $loads $farthest $far_load]
}
