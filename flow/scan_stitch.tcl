set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pad_net {pad pin} {
  return [[[sta::sta_to_db_inst [get_cells $pad]] findITerm $pin] getNet]
}

# the clock pad that drives a flop in functional mode, through buffers, clock gates and the clock muxes' A0 side
proc clock_pad {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn {return [$inst getName]}
      sg13g2_slgcp_* {set net [[$inst findITerm CLK] getNet]}
      sg13g2_mux2_* {set net [[$inst findITerm A0] getNet]}
      sg13g2_buf_* - sg13g2_inv_* {set net [[$inst findITerm A] getNet]}
      default {return ""}
    }
  }
  return ""
}

# scan flops by functional clock, each group walked in columns from west to east, up and down in turn
set column_width [expr {round($scan_column_width * $dbu)}]
foreach pad $scan_domain_order {
  set domain($pad) {}
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set pad [clock_pad $inst]
  if {![info exists domain($pad)]} {
    error "scan: [$inst getName] has no known functional clock (found '$pad')"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {$x / $column_width}]
  lappend domain($pad) [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  set clock_of([$inst getName]) $pad
  incr flop_count
}
if {$flop_count < $scan_chains} {
  error "scan: $flop_count scan flops for $scan_chains chains"
}

# one order for all flops, cut into equal chains: a chain leaves a clock domain at most once per group boundary
set order {}
foreach pad $scan_domain_order {
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $domain($pad)]] {
    lappend order [lindex $flop 0]
  }
  puts "scan: [llength $domain($pad)] flops clocked from $pad"
}
set test_mode [pad_net u_pad_test_mode p2c]
set scan_enable [pad_net u_pad_scan_en p2c]
set mux_master [$db findMaster $scan_mux]

# a hop between functional clocks goes through an and gate with scan_en, so that in functional mode, with
# scan_en held at 0, no path between unrelated clocks ends on a scan input; the flops' own scan mux is
# not seen by timing, since their scan input checks have no condition on SCE
set hop_master [$db findMaster $scan_hop_gate]
set hops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set members [lrange $order $first [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]

  # head on the functional net of the scan-in pad, which is timed on the link clock in functional mode
  set previous [pad_net [lindex $scan_head_pads $chain] p2c]
  set previous_pad u_pad_link_clk
  foreach inst $members {
    set pad $clock_of([$inst getName])
    if {$pad ne $previous_pad} {
      set gate [odb::dbInst_create $block $hop_master "scan_hop_$hops"]
      set gated [odb::dbNet_create $block "scan_hop_${hops}_out"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $scan_enable
      [$gate findITerm X] connect $gated
      $gate setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $gate setPlacementStatus PLACED
      set previous $gated
      incr hops
    }
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $q connect $net
    }
    set previous [$q getNet]
    set previous_pad $pad
  }

  # tail through a mux at the scan-out pad, since synthesis removes the core's tied scan_out nets
  set tail_pad [sta::sta_to_db_inst [get_cells [lindex $scan_tail_pads $chain]]]
  set functional [[$tail_pad findITerm c2p] getNet]
  set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$chain"]
  set mux_out [odb::dbNet_create $block "scan_out_$chain"]
  [$tail_pad findITerm c2p] disconnect
  [$tail_pad findITerm c2p] connect $mux_out
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $mux_out
  set pad_box [$tail_pad getBBox]
  set core [$block getCoreArea]
  $mux setLocation [expr {[$core xMax] - [$mux_master getWidth] - 10 * $dbu}] \
    [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  $mux setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $members] flops, from [lindex $scan_head_pads $chain] to [$tail_pad getName]"
}
puts "scan: $hops hops between functional clocks gated by scan_en"
