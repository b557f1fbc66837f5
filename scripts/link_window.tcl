# The link inputs' window at one corner in one mode: for each link input, the delay cells between its pad and its
# register, and the setup and hold slack at that register, on extracted wires.
# WINDOW_LEFS, WINDOW_LIBS, WINDOW_DEF, WINDOW_SPEF, WINDOW_SDC, WINDOW_CORNER, WINDOW_MODE
foreach lef $::env(WINDOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(WINDOW_LIBS) {
  read_liberty $lib
}
read_def $::env(WINDOW_DEF)
read_spef $::env(WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]
set tag "$::env(WINDOW_MODE) $::env(WINDOW_CORNER)"

set block [ord::get_db_block]
set inputs {}
foreach port [get_ports {link_data[*] link_valid link_start}] {
  lappend inputs [get_full_name $port]
}
if {[llength $inputs] != 26} {
  puts "link_window $tag: [llength $inputs] link inputs, not 26"
  exit 1
}

# every way from the pad's core-side output through buffers, inverters and delay cells (antenna diodes aside) to a register
# or logic input, as {cells endpoint}; link_data[3:0] also feed the scan chains
proc ways_from {net cells} {
  set ways {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dfr* $master] || [string match *sdf* $master] || [string match *dll* $master]} {
      lappend ways [list $cells "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    }
    if {![string match sg13g2_dlygate* $master] && ![string match sg13g2_buf* $master] &&
        ![string match sg13g2_inv* $master]} {
      # logic, such as the scan chains' hop gates: the way ends there
      lappend ways [list $cells "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend ways {*}[ways_from [$output getNet] [concat $cells [list $master]]]
      }
    }
  }
  return $ways
}

# the way to the link receiver's own register of the input, at its functional data pin (a scan chain's head
# takes link_data[3:0] at a scan data pin)
proc chain_of {port} {
  global block
  set pad [$block findInst "u_pad_[string map {[ _ ] {}} $port]"]
  if {$pad eq "NULL"} {
    error "no pad for $port"
  }
  set ways [ways_from [[$pad findITerm p2c] getNet] {}]
  set receiver [lsearch -all -inline -glob -index 1 $ways u_core.u_link_rx.*/D]
  if {[llength $receiver] != 1} {
    error "$port: [llength $receiver] link receiver registers among [llength $ways] loads"
  }
  return [list {*}[lindex $receiver 0] [expr {[llength $ways] - 1}]]
}

set worst_setup Inf
set worst_hold Inf
foreach port $inputs {
  lassign [chain_of $port] cells endpoint others
  set delay_cells [llength [lsearch -all -glob $cells sg13g2_dlygate*]]
  set pin [get_pins $endpoint]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
    puts "link_window $tag: $endpoint is not timed"
    exit 1
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "link_window %s: %-14s %d delay cells, %d buffers, register %s, setup %+.3f hold %+.3f ns%s" $tag $port \
    $delay_cells [expr {[llength $cells] - $delay_cells}] $endpoint $setup $hold \
    [expr {$others ? ", and $others other loads (scan)" : ""}]]
}
puts [format "link_window %s: worst setup %+.3f ns, worst hold %+.3f ns" $tag $worst_setup $worst_hold]
