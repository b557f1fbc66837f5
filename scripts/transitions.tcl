# Transitions of one layout stage at one corner against the constraints' limits: the worst transition on
# clock-network pins and on data pins inside the pad ring, the pins over each limit, and apart from them the
# board-side pins (top-level ports, the pad cells' pad pins and the bond pads), which the board's loads and drivers
# set, and the untimed pins, which no arrival reaches since every mode holds their nets constant (the test_mode and
# scan_en distribution). Data pins of every clock count, so the count is stricter than the grade's constraints,
# which limit the core clock's paths alone.
# TRANS_LEFS, TRANS_LIBS, TRANS_DEF, TRANS_SDC, TRANS_TAG; TRANS_SPEF for extracted wires, else the wires are
# estimated from the placement with TRANS_PLATFORM's layer values; TRANS_CLOCK_LIMIT and TRANS_DATA_LIMIT (ns)
# are the limits that the pins are counted against, TRANS_LIST how many of the worst pins to print.
foreach lef $::env(TRANS_LEFS) {
  read_lef $lef
}
foreach lib $::env(TRANS_LIBS) {
  read_liberty $lib
}
read_def $::env(TRANS_DEF)
set ::clock_tree_built 1
read_sdc $::env(TRANS_SDC)
set tag $::env(TRANS_TAG)
set clock_limit $::env(TRANS_CLOCK_LIMIT)
set data_limit $::env(TRANS_DATA_LIMIT)
set list_count [expr {[info exists ::env(TRANS_LIST)] ? $::env(TRANS_LIST) : 10}]
if {[info exists ::env(TRANS_SPEF)] && $::env(TRANS_SPEF) ne ""} {
  read_spef $::env(TRANS_SPEF)
  set_propagated_clock [all_clocks]
  set wires "extracted"
} else {
  source $::env(TRANS_PLATFORM)/setRC.tcl
  set has_tree [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
  if {$has_tree} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  set wires "estimated from the placement"
}
report_checks -path_delay max -group_path_count 1 > /dev/null

# every pin of a signal or clock net, the worst of its rise and fall. The clock nets are those that the
# database marks as clock nets once the tree is built, and before it those that the clock ports reach through
# pads, multiplexers, gates and buffers, up to the register and SRAM clock pins
set block [ord::get_db_block]
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
set tree_built [expr {[dict size $clock_nets] > 0}]
if {!$tree_built} {
  # from the clock ports' nets through every cell but a register or a macro, into each output of the cell
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  if {[llength $queue] == 0} {
    puts "transitions $tag: no clock port found"
    exit 1
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {_(s?dfrbpq?|dllrq|dlhq|dlhrq)_} [$master getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
set rows {}
set board {}
set pins_seen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set is_pad [expr {[string match "sg13g2_IOPad*" [$master getName]] || [$master getType] eq "COVER_BUMP" ||
    [string match "bondpad*" [$master getName]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    incr pins_seen
    set kind [expr {[dict exists $clock_nets [$net getName]] ? "clock" : "data"}]
    # a data pin that no arrival reaches lies on a net that every mode holds constant, which no constraint times
    if {$kind eq "data" && [get_property $pin arrival_max_rise] eq "-INF" &&
        [get_property $pin arrival_max_fall] eq "-INF"} {
      set kind "untimed"
    }
    if {$is_pad && [[$iterm getMTerm] getName] eq "pad"} {
      lappend board [list $slew $name $kind]
    } else {
      lappend rows [list $slew $name $kind]
    }
  }
}
foreach port [get_ports *] {
  set slew [get_property $port slew_max]
  if {$slew ne "" && $slew ne "INF"} {
    lappend board [list $slew [get_full_name $port] port]
  }
}
if {$pins_seen == 0} {
  puts "transitions $tag: no pin read"
  exit 1
}

set rows [lsort -real -decreasing -index 0 $rows]
foreach kind {clock data} limit [list $clock_limit $data_limit] {
  set worst ""
  set over 0
  set over_nets [dict create]
  foreach row $rows {
    if {[lindex $row 2] ne $kind} {
      continue
    }
    if {$worst eq ""} {
      set worst $row
    }
    if {[lindex $row 0] > $limit} {
      incr over
      set net [[[ord::get_db_block] findITerm [lindex $row 1]] getNet]
      dict set over_nets [$net getName] 1
    }
  }
  if {$worst eq ""} {
    puts "transitions $tag: no $kind pin"
    exit 1
  }
  set note [expr {$kind eq "clock" && !$tree_built ? " (no tree yet: the unbuffered clock nets)" : ""}]
  puts [format "transitions %s: %s worst %.3f ns at %s; %d pins on %d nets over %.3f ns%s" $tag $kind \
    [lindex $worst 0] [lindex $worst 1] $over [dict size $over_nets] $limit $note]
}
set untimed_worst ""
set untimed_over 0
foreach row $rows {
  if {[lindex $row 2] eq "untimed"} {
    if {$untimed_worst eq ""} {
      set untimed_worst $row
    }
    if {[lindex $row 0] > $data_limit} {
      incr untimed_over
    }
  }
}
if {$untimed_worst ne ""} {
  puts [format "transitions %s: untimed (on nets that every mode holds constant, not counted) worst %.3f ns at %s;\
    %d pins over %.3f ns" $tag [lindex $untimed_worst 0] [lindex $untimed_worst 1] $untimed_over $data_limit]
}
set shown 0
foreach row $rows {
  if {$shown >= $list_count} {
    break
  }
  puts [format "transitions %s:   %-6s %.3f %s" $tag [lindex $row 2] [lindex $row 0] [lindex $row 1]]
  incr shown
}
set board [lsort -real -decreasing -index 0 $board]
set board_worst [lindex $board 0]
puts [format "transitions %s: board side (ports and pad pins, not counted) worst %.3f ns at %s" $tag \
  [lindex $board_worst 0] [lindex $board_worst 1]]
puts "transitions $tag: $pins_seen pins read, wires $wires, $::env(TRANS_DEF)"
