# An ECO on the routed design for the transition limit: every net whose extracted load transition is over the data
# limit less route_slew_margin gets a stronger driver of the same function, the next drive strength that the
# library has, or, where the driver has none (a delay cell of the hold repair, a complex gate of one size), a
# buffer of eco_buffer after it. The cells are legalized, the nets of every new, resized or moved cell lose their
# wires, and the router routes them again. Sourced by the route stage, which calls slew_eco after its timing
# repair; slew_eco returns the number of nets left over the limit.

set eco_buffer sg13g2_buf_4

# the next stronger cell of a master's function (NAME_N to the next N that exists and is not barred), or ""
proc stronger_master {name} {
  global dont_use
  if {![regexp {^(.*)_([0-9]+)$} $name all stem size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next <= $size} {
      continue
    }
    set candidate ${stem}_$next
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $candidate]} {
        set barred 1
      }
    }
    if {!$barred && [[ord::get_db] findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

# drivers of signal nets whose worst pin transition on the extracted wires is over $target (ns)
proc slow_drivers {target} {
  set drivers [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # drivers that no repair may change: macros, pads, and the spares and other cells held by dont_touch
    if {$worst > $target && $driver ne "" && ![[$driver getMaster] isBlock] &&
        ![string match sg13g2_IOPad* [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
      dict set drivers [$driver getName] [list $driver $worst [$net getName]]
    }
  }
  return $drivers
}

proc slew_eco {limit margin rules drc_report} {
  global route_slew_lift repair_lifted_ports
  set block [ord::get_db_block]
  set target [expr {$limit * (1.0 - $margin / 100.0)}]

  # nets that the modes hold constant have no transition until their case analysis is lifted
  if {$route_slew_lift && [llength $repair_lifted_ports] > 0 && ![info exists ::slew_eco_lifted]} {
    set ::slew_eco_lifted 1
    foreach mode [get_modes] {
      set_mode [get_name $mode]
      unset_case_analysis [get_ports $repair_lifted_ports]
    }
    set_mode [get_name [lindex [get_modes] 0]]
    puts "slew eco: case analysis on [join $repair_lifted_ports {, }] lifted"
  }
  read_extracted $rules
  set drivers [slow_drivers $target]
  puts "slew eco: [dict size $drivers] nets over [format %.3f $target] ns on the extracted wires"
  if {[dict size $drivers] == 0} {
    return 0
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set before([$inst getName]) [list [$box xMin] [$box yMin]]
  }
  global_route -start_incremental
  set touched [dict create]
  dict for {name entry} $drivers {
    lassign $entry inst worst net
    set old [[$inst getMaster] getName]
    set new [stronger_master $old]
    if {$new eq ""} {
      set buffer [insert_buffer -buffer_cell $::eco_buffer -net [get_nets $net] -buffer_name slew_eco]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      puts "slew eco: $name ($old, no stronger twin) drives $net at [format %.3f $worst] ns: [$buffer_inst getName] after it"
      dict set touched [$buffer_inst getName] $buffer_inst
      dict set touched $name $inst
      continue
    }
    replace_cell [get_cells $name] $new
    puts "slew eco: $name $old to $new, its net $net at [format %.3f $worst] ns"
    dict set touched $name $inst
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[info exists before([$inst getName])] && $before([$inst getName]) ne [list [$box xMin] [$box yMin]]} {
      dict set touched [$inst getName] $inst
    }
  }
  set nets [dict create]
  dict for {name inst} $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "slew eco: [dict size $touched] cells resized or moved, [dict size $nets] nets routed again"
  detailed_route -output_drc $drc_report -verbose 1
  read_extracted $rules
  set left [slow_drivers $limit]
  puts "slew eco: [dict size $left] nets over [format %.3f $limit] ns after it"
  dict for {name entry} $left {
    puts "slew eco:   $name drives [lindex $entry 2] at [format %.3f [lindex $entry 1]] ns"
  }
  return [dict size $left]
}
