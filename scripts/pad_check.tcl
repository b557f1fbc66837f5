foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]

# signal sides of the interface specification
set signal_side [dict create]
foreach port {link_clk link_valid link_start link_stall} {
  dict set signal_side $port west
}
for {set bit 0} {$bit < 24} {incr bit} {
  dict set signal_side "link_data\[$bit\]" [expr {$bit < 14 ? "west" : "north"}]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set signal_side "map_data\[$bit\]" east
}
dict set signal_side map_valid east
foreach port {core_clk rst_n test_mode scan_en ring_clk ring_sel ring_in ring_out} {
  dict set signal_side $port south
}
set supply_masters {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set expected {signal 45 VDD 6 VSS 6 IOVDD 4 IOVSS 4}

# side of a pad from the die edge nearest its centre
set counts [dict create]
set wrong {}
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match PAD* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  set edges [list west $x east [expr {[$die dx] - $x}] south $y north [expr {[$die dy] - $y}]]
  set side west
  foreach {edge distance} $edges {
    if {$distance < [dict get $edges $side]} {
      set side $edge
    }
  }
  if {[dict exists $supply_masters [$master getName]]} {
    set kind [dict get $supply_masters [$master getName]]
    dict incr counts $kind
    dict incr counts "$kind $side"
    continue
  }
  if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
    continue
  }
  dict incr counts signal
  set pin [$inst findITerm pad]
  set port ""
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    foreach bterm [[$pin getNet] getBTerms] {
      set port [$bterm getName]
    }
  }
  if {$port eq "" || ![dict exists $signal_side $port]} {
    lappend wrong "[$inst getName] (port '$port')"
    continue
  }
  lappend seen $port
  set want [dict get $signal_side $port]
  if {$want ne $side || ($want eq "north" && 2 * $x > [$die dx])} {
    lappend wrong "$port ($side)"
  }
}
foreach port [dict keys $signal_side] {
  if {$port ni $seen} {
    lappend wrong "$port (no pad)"
  }
}

set failures 0
foreach {kind count} $expected {
  set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set pass [expr {$found == $count}]
  incr failures [expr {!$pass}]
  puts [format "pads_%s %d (limit %d) %s" $kind $found $count [expr {$pass ? "pass" : "FAIL"}]]
}
foreach side {west north east south} {
  set vdd [expr {[dict exists $counts "VDD $side"] ? [dict get $counts "VDD $side"] : 0}]
  set vss [expr {[dict exists $counts "VSS $side"] ? [dict get $counts "VSS $side"] : 0}]
  set pass [expr {$vdd >= 1 && $vss >= 1}]
  incr failures [expr {!$pass}]
  puts [format "core_supply_%s %d VDD %d VSS (limit at least 1 each) %s" $side $vdd $vss [expr {$pass ? "pass" : "FAIL"}]]
}
set pass [expr {[llength $wrong] == 0}]
incr failures [expr {!$pass}]
puts [string trimright [format "signal_pads_off_side %d (limit 0) %s %s" [llength $wrong] \
  [expr {$pass ? "pass" : "FAIL"}] [join [lrange $wrong 0 5] ", "]]]
if {$failures} {
  exit 1
}
