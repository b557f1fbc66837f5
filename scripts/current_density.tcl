set current_dir $::env(CHECK_CURRENT_DIR)
set nets [expr {[info exists ::env(CHECK_NETS)] ? $::env(CHECK_NETS) : "VDD VSS"}]

foreach net $nets {
  if {![file readable [file join $current_dir $net.current.csv]]} {
    puts "current_density: no segment currents for $net in $current_dir"
    exit 1
  }
}
if {![file readable $::env(CHECK_DEF)]} {
  puts "current_density: no layout $::env(CHECK_DEF)"
  exit 1
}

# dc limits of the technology LEF, in mA per um of width or mA per cut
set limit [dict create]
set stream [open $::env(CHECK_TECH_LEF)]
set layer ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set limit $layer $value
  }
}
close $stream

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set cut_between [dict create]
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] eq "CUT"} {
    dict set cut_between "[[$tech_layer getLowerLayer] getName] [[$tech_layer getUpperLayer] getName]" [$tech_layer getName]
  }
}

# shapes of a net filed in square buckets, so that a node finds the shapes under it quickly
set bucket 20.0
proc file_shape {kind layer box} {
  global shapes bucket
  lassign $box x0 y0 x1 y1
  for {set i [expr {int(floor($x0 / $bucket))}]} {$i <= int(floor($x1 / $bucket))} {incr i} {
    for {set j [expr {int(floor($y0 / $bucket))}]} {$j <= int(floor($y1 / $bucket))} {incr j} {
      lappend shapes($kind,$layer,$i,$j) $box
    }
  }
}
proc shapes_at {kind layer x y} {
  global shapes bucket
  set key "$kind,$layer,[expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]"
  if {![info exists shapes($key)]} {
    return {}
  }
  set found {}
  foreach box $shapes($key) {
    if {[holds $box $x $y]} {
      lappend found $box
    }
  }
  return $found
}
proc nearest {kind layer x y reach} {
  global shapes bucket
  set best ""
  set best_distance $reach
  set i0 [expr {int(floor($x / $bucket))}]
  set j0 [expr {int(floor($y / $bucket))}]
  foreach i [list [expr {$i0 - 1}] $i0 [expr {$i0 + 1}]] {
    foreach j [list [expr {$j0 - 1}] $j0 [expr {$j0 + 1}]] {
      if {![info exists shapes($kind,$layer,$i,$j)]} {
        continue
      }
      foreach box $shapes($kind,$layer,$i,$j) {
        lassign $box x0 y0 x1 y1
        set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
        if {$distance <= $best_distance} {
          set best $box
          set best_distance $distance
        }
      }
    }
  }
  return $best
}
proc holds {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - 0.001 && $x <= $x1 + 0.001 && $y >= $y0 - 0.001 && $y <= $y1 + 0.001}]
}
proc microns {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
    [expr {[$box yMax] / $dbu}]]
}

set worst [dict create]
set unmatched 0
set segments 0
foreach net_name $nets {
  array unset shapes
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "current_density: no net $net_name in $::env(CHECK_DEF)"
    exit 1
  }

  # wires and vias of the grid, then the supply pins of cells, macros and pads
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        file_shape wire [[$sbox getTechLayer] getName] [microns $sbox]
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set cuts 0
      set cut_layer ""
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          set cut_layer [[$box getTechLayer] getName]
          incr cuts
        } else {
          file_shape wire [[$box getTechLayer] getName] [microns $sbox]
        }
      }
      if {$cuts > 0} {
        file_shape via $cut_layer [concat [microns $sbox] $cuts]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        file_shape wire [[$box getTechLayer] getName] [microns $box]
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer rect
      if {[$pin_layer getType] eq "ROUTING"} {
        file_shape wire [$pin_layer getName] [microns $rect]
      }
    }
  }

  # each segment against its wire's width or its via's cuts; a via's segments add up
  set stream [open [file join $current_dir $net_name.current.csv]]
  gets $stream header
  if {![string match "Node0 Layer,*Current" $header]} {
    puts "current_density: unexpected header in $net_name.current.csv: $header"
    exit 1
  }
  array unset via_current
  while {[gets $stream line] >= 0} {
    if {[llength [set fields [split $line ,]]] != 7} {
      puts "current_density: unreadable line in $net_name.current.csv: $line"
      exit 1
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
    set milliamperes [expr {abs($amperes) * 1000.0}]
    incr segments
    if {$layer0 eq $layer1} {
      set width 0.0
      set under0 [shapes_at wire $layer0 $x0 $y0]
      foreach box $under0 {
        if {[holds $box $x1 $y1]} {
          lassign $box bx0 by0 bx1 by1
          set across [expr {abs($y1 - $y0) > abs($x1 - $x0) ? $bx1 - $bx0 : $by1 - $by0}]
          set width [expr {max($width, $across)}]
        }
      }

      # a segment that joins two shapes is held to the narrower of them
      if {$width <= 0.0} {
        set width Inf
        foreach under [list $under0 [shapes_at wire $layer0 $x1 $y1]] {
          set widest 0.0
          foreach box $under {
            lassign $box bx0 by0 bx1 by1
            set widest [expr {max($widest, min($bx1 - $bx0, $by1 - $by0))}]
          }
          set width [expr {min($width, $widest)}]
        }
      }
      if {$width <= 0.0} {
        incr unmatched
        continue
      }
      set density [expr {$milliamperes / $width}]
      set place [format "%s (%.2f, %.2f) width %.2f um" $net_name $x0 $y0 $width]
      set key $layer0
    } else {
      if {![dict exists $cut_between "$layer0 $layer1"]} {
        incr unmatched
        continue
      }
      set cut_layer [dict get $cut_between "$layer0 $layer1"]
      set found [concat [shapes_at via $cut_layer $x1 $y1] [shapes_at via $cut_layer $x0 $y0]]

      # the solver may put a via's nodes beside its cuts, on the wires that it joins
      if {[llength $found] == 0} {
        set found [list [nearest via $cut_layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] 10.0]]
      }
      if {[lindex $found 0] eq ""} {
        incr unmatched
        continue
      }
      set via [lindex $found 0]
      set via_current($cut_layer,$via) [expr {[info exists via_current($cut_layer,$via)] ? \
        $via_current($cut_layer,$via) + $milliamperes : $milliamperes}]
      continue
    }
    if {![dict exists $worst $key] || $density > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $density $place]
    }
  }
  close $stream
  foreach name [array names via_current] {
    lassign [split $name ,] cut_layer via
    set cuts [lindex $via 4]
    set density [expr {$via_current($name) / $cuts}]
    if {![dict exists $worst $cut_layer] || $density > [lindex [dict get $worst $cut_layer] 0]} {
      dict set worst $cut_layer [list $density [format "%s (%.2f, %.2f) %d cuts" $net_name \
        [expr {([lindex $via 0] + [lindex $via 2]) / 2}] [expr {([lindex $via 1] + [lindex $via 3]) / 2}] $cuts]]
    }
  }
}

# worst segment of each layer against 70% of its limit
set share_limit 70.0
set failures 0
foreach layer_name [lsort [dict keys $worst]] {
  lassign [dict get $worst $layer_name] density place
  if {![dict exists $limit $layer_name]} {
    puts "current_density: no DCCURRENTDENSITY for $layer_name in the technology LEF"
    exit 1
  }
  set share [expr {100.0 * $density / [dict get $limit $layer_name]}]
  set pass [expr {$share <= $share_limit}]
  incr failures [expr {!$pass}]
  puts [format "current_density_%s_pct %.1f (%.3g of %g mA, limit at most %.0f%%, at %s) %s" $layer_name $share \
    $density [dict get $limit $layer_name] $share_limit $place [expr {$pass ? "pass" : "FAIL"}]]
}
puts [format "segments %d" $segments]
set pass [expr {$unmatched == 0 && $segments > 0}]
incr failures [expr {!$pass}]
puts [format "segments_without_shape %d (limit 0) %s" $unmatched [expr {$pass ? "pass" : "FAIL"}]]
if {$failures} {
  exit 1
}
