# A digest of one mode at one corner: the worst setup endpoints grouped by unit, the SRAMs' read paths and input
# paths, and the clock latencies of the worst path with the share that the derates take from it.
# DIGEST_LEFS, DIGEST_LIBS, DIGEST_DEF, DIGEST_SDC, DIGEST_MODE, DIGEST_CORNER; DIGEST_SPEF for extracted wires
# (else the wires are estimated from the placement, with DIGEST_PLATFORM's layer values), DIGEST_COUNT endpoints.
foreach lef $::env(DIGEST_LEFS) {
  read_lef $lef
}
foreach lib $::env(DIGEST_LIBS) {
  read_liberty $lib
}
read_def $::env(DIGEST_DEF)
set ::clock_tree_built 1
read_sdc $::env(DIGEST_SDC)
set tag "$::env(DIGEST_MODE) $::env(DIGEST_CORNER)"
if {[info exists ::env(DIGEST_SPEF)] && $::env(DIGEST_SPEF) ne ""} {
  read_spef $::env(DIGEST_SPEF)
  set_propagated_clock [all_clocks]
  set wires "extracted ($::env(DIGEST_SPEF))"
} else {
  source $::env(DIGEST_PLATFORM)/setRC.tcl
  set block [ord::get_db_block]
  # a placed design has no tree yet, so its clocks stay ideal
  set has_tree [expr {[llength [get_cells -quiet clkbuf*]] + [llength [get_cells -quiet *clk*buf*]] > 0}]
  if {$has_tree} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  set wires "estimated from the placement, [expr {$has_tree ? "propagated" : "ideal"}] clocks"
}
puts "digest $tag: $::env(DIGEST_DEF), $::env(DIGEST_SDC), wires $wires"

proc unit_of {name} {
  set parts [split $name .]
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return top
}

# the worst endpoints, one path each, by unit
set count [expr {[info exists ::env(DIGEST_COUNT)] ? $::env(DIGEST_COUNT) : 100}]
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "digest $tag: no setup path found"
  exit 1
}
# each clock's group gives its own worst paths: keep the worst of them all
set paths [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
}}} $paths] 0 [expr {$count - 1}]]
# path objects last only until the next search, so the worst one is read now
set worst [lindex $paths 0]
set worst_endpoint [get_full_name [get_property $worst endpoint]]
set worst_line [format "digest %s: worst setup path slack %.4f ns, %s to %s" $tag [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
set units [dict create]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set unit [unit_of $pin]
  if {[dict exists $units $unit]} {
    lassign [dict get $units $unit] number worst
    dict set units $unit [list [expr {$number + 1}] [expr {min($worst, $slack)}]]
  } else {
    dict set units $unit [list 1 $slack]
  }
}
set rows {}
dict for {unit entry} $units {
  lappend rows [list $unit {*}$entry]
}
puts [format "digest %s: worst %d setup endpoints by unit (count, worst slack ns):" $tag [llength $paths]]
foreach row [lsort -real -index 2 $rows] {
  puts [format "digest %s:   %-24s %4d %8.4f" $tag {*}$row]
}

# the SRAMs' read paths start at their data outputs, their input paths end at their inputs
set sram_outputs [get_pins -quiet *u_macro/A_DOUT*]
set sram_inputs [get_pins -quiet -of_objects [get_cells -quiet *u_macro] -filter "direction == input"]
if {[llength $sram_outputs] == 0 || [llength $sram_inputs] == 0} {
  puts "digest $tag: no SRAM pins found"
  exit 1
}
foreach {kind selection} [list read [list -through $sram_outputs] inputs [list -to $sram_inputs]] {
  foreach delay {max min} {
    set found [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
      puts "digest $tag: no SRAM $kind path ($delay)"
      exit 1
    }
    set path [lindex $found 0]
    puts [format "digest %s: sram %s %s slack %.4f ns, %s to %s" $tag $kind [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# the worst path in full, with its clock paths, for the latencies and the derates' share
puts $worst_line
report_checks -path_delay max -to [get_pins $worst_endpoint] -format full_clock_expanded -digits 4 -fields {fanout cap slew}
