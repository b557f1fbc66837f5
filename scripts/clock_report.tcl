foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl

# extracted wires on a routed design, estimated ones on a placed one
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/IHP_rcx_patterns.rules
  set spef [file join [file dirname $::env(CLOCK_DEF)] clock_report.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "clock report: $::env(CLOCK_DEF), $::env(CLOCK_SDC), [lindex $::env(CLOCK_LIBS) 0], [expr {$routed ? "extracted" : "estimated"}] wires"

# port registers may stand this far from their clock's mean arrival: a share of the period or a least value,
# whichever is larger, as for a design with macros
set port_share 0.03
set port_least 0.5
set failures 0

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# the first cell on the way back from a clock pin that is not a buffer: a clock gate, a clock mux or the pad
proc domain_of {iterm} {
  global domain_of_net
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    if {[info exists domain_of_net($net)]} {
      set domain $domain_of_net($net)
      break
    }
    lappend visited $net
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      set domain [expr {[llength [$net getBTerms]] ? "port" : "undriven"}]
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set domain [$inst getName]
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {![info exists domain]} {
    set domain "undriven"
  }
  foreach net $visited {
    set domain_of_net($net) $domain
  }
  return $domain
}

# insertion delay and skew per clock, and per clock gate, mux or pad behind which the registers sit; a pin
# belongs to the clocks that reach it under the mode's case analysis
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set arrival [late_arrival $pin]
  set domain [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : [domain_of $iterm]}]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    lappend by_clock($name) [list $arrival $domain]
    if {$domain ne "sram"} {
      set register_clock([get_full_name $pin]) [list $arrival $name]
    }
  }
}
foreach name [lsort [array names by_clock]] {
  set arrivals {}
  array unset by_domain
  foreach entry $by_clock($name) {
    lassign $entry arrival domain
    lappend by_domain($domain) $arrival
    if {$domain ne "sram"} {
      lappend arrivals $arrival
    }
  }
  lassign [statistics $arrivals] mean least most
  set clock_mean($name) $mean
  puts ""
  puts [format "%-44s %6s %8s %8s %8s %8s" "clock $name" "pins" "mean" "min" "max" "skew"]
  puts [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f" "registers" [llength $arrivals] $mean $least $most [expr {$most - $least}]]
  foreach domain [lsort [array names by_domain]] {
    lassign [statistics $by_domain($domain)] mean least most
    set label [expr {$domain eq "sram" ? "  SRAM clock pins" : "  behind $domain"}]
    puts [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $by_domain($domain)] $mean $least $most \
      [expr {$most - $least}]]
  }
}

# each SRAM's clock pin against the clocks of its capture registers, which it must not follow
puts ""
puts [format "%-44s %8s %8s %8s %8s" "sram" "clock" "captures" "min" "ahead"]
foreach macro [get_cells *u_macro] {
  set macro_name [get_full_name $macro]
  set clock_pin [get_pins $macro_name/A_CLK]
  set sram_arrival [late_arrival $clock_pin]
  set capture_arrivals {}
  foreach data_pin [get_pins $macro_name/A_DOUT*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $data_pin] -filter "direction == input"] {
      set register [get_cells -of_objects $load]
      foreach capture_clock [get_pins -of_objects $register -filter "is_register_clock == 1"] {
        lappend capture_arrivals [late_arrival $capture_clock]
      }
    }
  }
  if {[llength $capture_arrivals] == 0} {
    puts "FAIL $macro_name: no capture register found"
    incr failures
    continue
  }
  lassign [statistics $capture_arrivals] mean least most
  set ahead [expr {$least - $sram_arrival}]
  puts [format "%-44s %8.3f %8d %8.3f %8.3f%s" $macro_name $sram_arrival [llength $capture_arrivals] $least $ahead \
    [expr {$ahead < 0.0 ? "  FAIL: after a capture register" : ""}]]
  if {$ahead < 0.0} {
    incr failures
  }
}

# registers at each interface's ports against their clock's mean arrival, found through the pad and the
# logic between it and the first or last registers; the timer's names carry no escapes, the DEF's do
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc registers_after {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 30} {
    return $found
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_register $inst]} {
      lappend found [string map {\\ ""} [$inst getName]]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[registers_after $output [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc registers_before {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 30} {
    return $found
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      lappend found [string map {\\ ""} [$inst getName]]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[registers_before $input [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set interfaces {
  link_in {u_pad_link_data_* u_pad_link_valid u_pad_link_start}
  link_stall u_pad_link_stall
  map_out {u_pad_map_data_* u_pad_map_valid}
  ring_in {u_pad_ring_sel u_pad_ring_in}
  ring_out u_pad_ring_out
}
puts ""
puts [format "%-44s %6s %8s %8s %8s" "port registers" "count" "mean" "worst" "limit"]
foreach {interface patterns} $interfaces {
  set registers {}
  foreach pad [$block getInsts] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$pad getName]]} {
        set matched 1
      }
    }
    if {$matched && ![string match CORE* [[$pad getMaster] getType]]} {
      set to_core [$pad findITerm p2c]
      if {$to_core ne "NULL" && [$to_core getNet] ne "NULL"} {
        lappend registers {*}[registers_after $to_core 0]
      } else {
        lappend registers {*}[registers_before [$pad findITerm c2p] 0]
      }
    }
  }
  set registers [lsort -unique $registers]
  set worst 0.0
  set worst_pin ""
  set clocks {}
  set limit Inf
  set arrivals {}
  foreach register $registers {
    if {![info exists register_clock($register/CLK)]} {
      continue
    }
    lassign $register_clock($register/CLK) arrival clock
    lappend clocks $clock
    set limit [expr {min($limit, max($port_share * [get_property [get_clocks $clock] period], $port_least))}]
    lappend arrivals $arrival
    set offset [expr {abs($arrival - $clock_mean($clock))}]
    if {$offset >= $worst} {
      set worst $offset
      set worst_pin $register/CLK
    }
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL $interface: no clocked port register found"
    incr failures
    continue
  }
  lassign [statistics $arrivals] mean
  puts [format "%-44s %6d %8.3f %8.3f %8.3f%s" "$interface ([join [lsort -unique $clocks] {, }])" [llength $arrivals] \
    $mean $worst $limit \
    [expr {$worst > $limit ? "  FAIL: $worst_pin" : ""}]]
  if {$worst > $limit} {
    incr failures
  }
}

puts ""
puts "clock report: $failures failures"
if {$failures} {
  exit 1
}
