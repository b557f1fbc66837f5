# where global routing first runs short: the tree stage's layout routed again with the flow's capacity adjustments
# plus HEADROOM_EXTRA of each layer's capacity, and the gcell edges that overflow, counted by their distance from
# the buffer channels' east mouths
# HEADROOM_LEFS, HEADROOM_DEF, HEADROOM_EXTRA, HEADROOM_REPORT, HEADROOM_RADIUS (um)
source flow/config.tcl

foreach lef $::env(HEADROOM_LEFS) {
  read_lef $lef
}
read_def $::env(HEADROOM_DEF)
set_routing_layers -signal Metal2-Metal5
set adjustments {}
foreach {layer adjustment} $layer_adjustments {
  lappend adjustments $layer [format %.2f [expr {$adjustment + $::env(HEADROOM_EXTRA)}]]
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $::env(HEADROOM_REPORT)
global_route -congestion_report_file $::env(HEADROOM_REPORT) -allow_congestion

# the mouths: the east ends of the channels between the two macros of each buffer pair
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_buffers.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
set boxes [lsort -real -index 1 $boxes]
set mouths {}
foreach {lower upper} $boxes {
  lappend mouths [list [lindex $lower 0] [lindex $lower 2] [lindex $upper 1]]
}
if {[llength $mouths] != 3} {
  puts "mouth_headroom: [llength $mouths] mouths, not 3"
  exit 1
}

# each overflowing edge of the report: its excess in tracks and its box in um
set near 0
set near_tracks 0
set far 0
set far_tracks 0
if {[file exists $::env(HEADROOM_REPORT)]} {
  set report [open $::env(HEADROOM_REPORT)]
  set text [read $report]
  close $report
  set pattern {congestion:([0-9]+)\s*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)}
  foreach {all excess x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set close 0
    foreach mouth $mouths {
      lassign $mouth mx low high
      set dy [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
      if {hypot($x - $mx, $dy) < $::env(HEADROOM_RADIUS)} {
        set close 1
      }
    }
    if {$close} {
      incr near
      incr near_tracks $excess
    } else {
      incr far
      incr far_tracks $excess
    }
  }
  set listed [llength [regexp -all -inline {violation type:} $text]]
  if {$near + $far != $listed} {
    puts "mouth_headroom: the report lists $listed violations, of which [expr {$near + $far}] could be read"
    exit 1
  }
}
puts "mouth_headroom: with adjustments $adjustments, $near edges over by $near_tracks tracks within\
  $::env(HEADROOM_RADIUS) um of a mouth, $far edges over by $far_tracks tracks elsewhere"
