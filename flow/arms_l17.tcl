source flow/config.tcl
source flow/timing.tcl
source $::env(FLOW_HOOKS)

read_corners
read_db $build/route.odb
set ::clock_tree_built 1
read_modes
read_wire_rc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_dont_touch [get_nets -of_objects [get_pins *u_macro/A_DOUT*]]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nets of the test pins' distribution, from each pad through buffers and inverters
proc lifted_nets {} {
  global block repair_lifted_ports
  set found {}
  foreach port $repair_lifted_ports {
    set nets [list [[$block findITerm u_pad_$port/p2c] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      lappend found $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

# routed nets of the test pins longer than the reach: the loads in the far half of the net share a repeater half way
# to them, and the touched nets are routed again, for a few rounds while a net is left over the reach
for {set round 1} {$round <= 3} {incr round} {
  set long {}
  foreach net [lifted_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire getLength] / double($units) > $lifted_wire_reach} {
      lappend long $net
    }
  }
  puts "long arms: round $round, [llength $long] test pin nets routed over $lifted_wire_reach um"
  if {[llength $long] == 0} {
    break
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set before([$inst getName]) [list [$box xMin] [$box yMin]]
  }
  global_route -start_incremental
  set touched [dict create]
  foreach net $long {
    set length [expr {[[$net getWire] getLength] / double($units)}]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [centre $driver] dx dy
    set farthest 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [centre [$iterm getInst]] lx ly
        set farthest [expr {max($farthest, abs($lx - $dx) + abs($ly - $dy))}]
      }
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [centre [$iterm getInst]] lx ly
      if {2 * (abs($lx - $dx) + abs($ly - $dy)) >= $farthest} {
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr sum_x $lx
        incr sum_y $ly
      }
    }
    set mx [expr {($dx + $sum_x / double([llength $far])) / 2.0 / $units}]
    set my [expr {($dy + $sum_y / double([llength $far])) / 2.0 / $units}]
    set repeater [insert_buffer -buffer_cell $lifted_repeater -load_pins [get_pins $far] -location [list $mx $my] \
      -buffer_name arm_repeater -net_name arm_net]
    set repeater_inst [$block findInst [get_full_name $repeater]]
    puts [format "long arms: %s routed %.0f um, a repeater at (%.0f, %.0f) for %d of its loads" [$net getName] $length \
      $mx $my [llength $far]]
    dict set touched [$repeater_inst getName] $repeater_inst
    dict set touched [$driver getName] $driver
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
  puts "long arms: [dict size $touched] cells added or moved, [dict size $nets] nets routed again"
  detailed_route -output_drc $build/route_drc.rpt -verbose 1
}

# with arms_slew_eco the route stage's transition ECO runs once more here. A net that it read under its target can
# come out over it once the ECO's and the arms' nets are routed again round it
if {$arms_slew_eco} {
  source flow/slew_eco.tcl
  slew_eco $route_slew_limit $route_slew_margin $::env(FLOW_PLATFORM)/IHP_rcx_patterns.rules $build/route_drc.rpt
}

set violations [route_violations $build/route_drc.rpt]
set antennas [check_antennas -report_file $build/route_antennas.rpt]
puts "route: $violations violations, $antennas antenna nets after the long arms"
if {$violations || $antennas} {
  error "route: $violations violations, $antennas antenna nets after the long arms"
}
write_db $build/route.odb
write_def $build/route.def
