set check $::env(VIEWS_CHECK)
set file $::env(VIEWS_FILE)
set ports [lsort $::env(VIEWS_PORTS)]
puts "views: $check $file"

proc fail {message} {
  puts "views: FAIL $message"
  exit 1
}

if {$check ni {lef liberty spef sdc}} {
  fail "no check named $check"
}

# the abstract: the die, every port on bond pads of the kit's size, and obstructions clear of the pins
if {$check eq "lef"} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_lef $file
  set db [ord::get_db]
  set master [$db findMaster octa_chip]
  if {$master eq "NULL"} {
    fail "no macro octa_chip"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  lassign $::env(VIEWS_DIE) width height
  if {abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
    fail "size [join $size { x }] um, die $width x $height um"
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set expected [lsort [concat $ports $::env(VIEWS_SUPPLIES)]]
  if {$pins ne $expected} {
    fail "pins differ from the netlist's ports: [llength $pins] against [llength $expected]"
  }
  set bond [$db findMaster bondpad_70x70]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] != [$bond getWidth]
            || [$box getDY] != [$bond getHeight]} {
          fail "pin [$mterm getName] has a shape that is no bond pad"
        }
        lappend shapes $box
      }
    }
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer ni $layers} {
      lappend layers $layer
    }
    if {$layer ne "TopMetal2"} {
      continue
    }
    foreach box $shapes {
      if {[$obstruction xMin] < [$box xMax] && [$obstruction xMax] > [$box xMin]
          && [$obstruction yMin] < [$box yMax] && [$obstruction yMax] > [$box yMin]} {
        fail "a TopMetal2 obstruction covers a bond pad"
      }
    }
  }
  if {![llength $layers]} {
    fail "no obstructions"
  }
  puts "views: lef pass, [join $size { x }] um, [llength $pins] pins on [llength $shapes] bond pads,\
    obstructions on [join $layers {, }]"
}

# the timing model, linked in a wrapper with its abstract as a top would; the slowest clock to output is the
# figure that shows a model of the wrong corner
if {$check eq "liberty"} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_liberty $file
  set cell [get_lib_cells -quiet */octa_chip]
  if {![llength $cell]} {
    fail "no cell octa_chip"
  }
  set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  set bits {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend bits $name
    }
  }
  set bits [lsort $bits]
  if {$bits ne $ports} {
    fail "pins differ from the netlist's ports: [llength $bits] against [llength $ports]"
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {!$arcs} {
    fail "no timing arcs"
  }
  read_verilog $::env(VIEWS_WRAPPER)
  link_design views_wrapper
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      create_clock -name [get_name $pin] -period 1000 [get_ports [get_name $pin]]
    }
  }
  sta::redirect_string_begin
  report_checks -unconstrained -path_delay max -to [all_outputs] -format end
  set report [sta::redirect_string_end]
  if {![regexp {\n(\S+) \(output\)\s+\S+\s+(\S+)} $report -> output delay]} {
    fail "no path from a clock to an output:\n$report"
  }
  puts "views: liberty pass, [llength $bits] pins, $arcs arc sets, slowest output $output at $delay ns"
}

# parasitics on the final netlist: every driver of a net with loads must be annotated in full
if {$check eq "spef"} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design octa_chip
  read_spef $file
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set found {}
  set listed {}
  set missing {}
  set unloaded 0
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially)} $line -> count section]} {
      dict set found $section $count
      dict set listed $section 0
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    dict incr listed $section
    if {$section ne "unannotated"} {
      lappend missing $name
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}
        && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
  if {[dict size $found] != 2 || $found ne $listed} {
    fail "the annotation report does not read as expected:\n$report"
  }
  if {[llength $missing]} {
    fail "[llength $missing] drivers of loaded nets without full parasitics: [join [lrange $missing 0 4] {, }]"
  }
  puts "views: spef pass, [llength [get_nets *]] nets, every loaded net annotated ($unloaded drivers without loads)"
}

# constraints of one mode, sourced on the final netlist as the timer of a top would read them, and written out
# again, so that the copy can be compared with the constraints as signed off; each must define a clock
if {$check eq "sdc"} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design octa_chip
  if {[catch {source $file} message]} {
    fail "sourcing stopped: $message"
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {![llength $clocks]} {
    fail "no clock"
  }
  write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
  puts "views: sdc read, clocks [join $clocks {, }]"
}
