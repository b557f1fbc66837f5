# Transitions of one layout stage at one corner against the constraints' limits: the worst transition on
# clock-network pins and on data pins inside the pad ring, the pins over each limit, and apart from them the
# board-side pins (top-level ports, the pad cells' pad pins and the bond pads), which the board's loads and drivers
# set, and the untimed pins, which no arrival reaches since every mode holds their nets constant (the test_mode and
# scan_en distribution). Data pins of every clock count, so the count is stricter than the grade's constraints,
# which limit the core clock's paths alone.
# TRANS_LEFS, TRANS_LIBS, TRANS_DEF, TRANS_SDC, TRANS_TAG; TRANS_SPEF for extracted wires, else the wires are
# estimated from the placement with TRANS_PLATFORM's layer values; TRANS_CLOCK_LIMIT and TRANS_DATA_LIMIT (ns)
# are the limits that the pins are counted against, TRANS_LIST how many of the worst pins to print.
# With TRANS_MODE, the name of the mode that TRANS_SDC constrains, the limits are instead those that TRANS_SDC sets
# on its clocks, each clock must have both, and the untimed pins count too: their transitions are read again with
# the mode's case analysis lifted, and each is held to the data limit.
foreach lef $::env(TRANS_LEFS) {
  read_lef $lef
}
foreach lib $::env(TRANS_LIBS) {
  read_liberty $lib
}
read_def $::env(TRANS_DEF)
set ::clock_tree_built 1
set by_mode [expr {[info exists ::env(TRANS_MODE)] && $::env(TRANS_MODE) ne ""}]
if {$by_mode} {
  # the limits and case analysis are taken as the constraints set them, so both commands are recorded on the way
  # to the timer's own
  set limits [dict create]
  set limits_unread {}
  set held {}
  rename set_max_transition timer_set_max_transition
  proc set_max_transition {args} {
    global limits limits_unread
    set paths {}
    set values {}
    foreach arg $args {
      switch -- $arg {
        -clock_path {lappend paths clock}
        -data_path {lappend paths data}
        -rise - -fall {}
        default {lappend values $arg}
      }
    }
    if {$paths eq ""} {
      set paths {clock data}
    }
    lassign $values limit objects
    foreach object $objects {
      if {[sta::object_type $object] ne "Clock"} {
        lappend limits_unread "set_max_transition $limit on [get_full_name $object]"
        continue
      }
      foreach path $paths {
        set key [list [get_name $object] $path]
        if {![dict exists $limits $key] || $limit < [dict get $limits $key]} {
          dict set limits $key $limit
        }
      }
    }
    uplevel 1 [list timer_set_max_transition {*}$args]
  }
  rename set_case_analysis timer_set_case_analysis
  proc set_case_analysis {value objects} {
    global held
    lappend held $objects
    uplevel 1 [list timer_set_case_analysis $value $objects]
  }
}
read_sdc $::env(TRANS_SDC)
set tag $::env(TRANS_TAG)
if {$by_mode} {
  set tag "$tag $::env(TRANS_MODE)"
  if {[llength $limits_unread] > 0} {
    puts "transitions $tag: limits that this check does not read: [join $limits_unread {, }]"
    exit 1
  }
  if {[llength [all_clocks]] == 0} {
    puts "transitions $tag: $::env(TRANS_SDC) creates no clock"
    exit 1
  }

  # each clock's own limits, and the lowest of each kind for every pin of the mode
  set clock_limit ""
  set data_limit ""
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach path {clock data} {
      if {![dict exists $limits [list $name $path]]} {
        puts "transitions $tag: $::env(TRANS_SDC) sets no $path transition limit on $name"
        exit 1
      }
      set limit [dict get $limits [list $name $path]]
      set current [set ${path}_limit]
      if {$current eq "" || $limit < $current} {
        set ${path}_limit $limit
      }
    }
    puts [format "transitions %s: %s limits %.3f ns on its clock paths, %.3f ns on its data paths" $tag $name \
      [dict get $limits [list $name clock]] [dict get $limits [list $name data]]]
  }
} else {
  set clock_limit $::env(TRANS_CLOCK_LIMIT)
  set data_limit $::env(TRANS_DATA_LIMIT)
}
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
set no_slew {}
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
      if {$by_mode && !($is_pad && [[$iterm getMTerm] getName] eq "pad")} {
        lappend no_slew $name
      }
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

# untimed pins read again with every case analysis of the mode lifted, so that the held nets get their wires and
# drivers; each keeps the worse of its two readings
if {$by_mode} {
  set lifted {}
  foreach objects $held {
    unset_case_analysis $objects
    foreach object $objects {
      lappend lifted [get_full_name $object]
    }
  }
  if {$wires ne "extracted"} {
    estimate_parasitics -placement
  }
  report_checks -path_delay max -group_path_count 1 > /dev/null
  set relisted {}
  foreach row $rows {
    lassign $row slew name kind
    if {$kind eq "untimed"} {
      set lifted_slew [get_property [get_pins $name] slew_max]
      if {$lifted_slew ne "" && $lifted_slew ne "INF" && $lifted_slew > $slew} {
        set slew $lifted_slew
      }
    }
    lappend relisted [list $slew $name $kind]
  }

  # pins that had no transition at all while their nets were held
  set no_slew_read 0
  foreach name $no_slew {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew ne "" && $slew ne "INF"} {
      set net [[$block findITerm $name] getNet]
      set kind [expr {[dict exists $clock_nets [$net getName]] ? "clock" : "untimed"}]
      lappend relisted [list $slew $name $kind]
      incr pins_seen
      incr no_slew_read
    }
  }
  set rows $relisted
  puts "transitions $tag: untimed pins read again with the case analysis on [join [lsort -unique $lifted] {, }] lifted,\
    $no_slew_read pins read only then"
}

set rows [lsort -real -decreasing -index 0 $rows]
set counted_kinds [expr {$by_mode ? {clock data untimed} : {clock data}}]
set counted_limits [expr {$by_mode ? [list $clock_limit $data_limit $data_limit] : [list $clock_limit $data_limit]}]
set over_total 0
foreach kind $counted_kinds limit $counted_limits {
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
  if {$worst eq "" && $kind eq "untimed"} {
    puts "transitions $tag: untimed none"
    continue
  }
  if {$worst eq ""} {
    puts "transitions $tag: no $kind pin"
    exit 1
  }
  incr over_total $over
  set note [expr {$kind eq "clock" && !$tree_built ? " (no tree yet: the unbuffered clock nets)" : ""}]
  puts [format "transitions %s: %s worst %.3f ns at %s; %d pins on %d nets over %.3f ns%s" $tag $kind \
    [lindex $worst 0] [lindex $worst 1] $over [dict size $over_nets] $limit $note]
}
set untimed_worst ""
set untimed_over 0
foreach row [expr {$by_mode ? {} : $rows}] {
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
if {$by_mode} {
  puts "transitions $tag: $over_total pins inside the ring over a limit"
}
