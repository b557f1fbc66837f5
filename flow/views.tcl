source flow/config.tcl

set views $::env(VIEWS_DIR)
read_db $build/final.odb
set block [ord::get_db_block]

# parasitics
# the rules file holds a single model, so the slow and fast corners take its capacitance 12% up and down, as the
# sign-off parasitics do; resistance stays as extracted
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/IHP_rcx_patterns.rules
set nominal $views/${design}_typ_1p20V_25C.spef
write_spef $nominal
set spef [open $nominal]
set text [read $spef]
close $spef
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "views: the extracted SPEF has no capacitance unit of 1 PF"
  }
  set spef [open $views/${design}_$corner.spef w]
  puts -nonewline $spef $scaled
  close $spef
  puts "views: spef $corner, capacitance scaled by $scale"
}
unset text scaled

# abstract: each port pinned on the top metal of every bond pad on its net, in place of the Metal5 shape at the
# pad cell's edge that the flow gives signal ports
set bond_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach bterm [$block getBTerms] {
  set bond_pads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $bond_pad} {
      lappend bond_pads [$iterm getInst]
    }
  }
  if {![llength $bond_pads]} {
    error "views: port [$bterm getName] has no bond pad"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach pad $bond_pads {
    set box [$pad getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $bond_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
}
write_abstract_lef $views/$design.lef

# the writer lays its TopMetal2 obstruction over the bond pads as well, so they are cut out of it again
proc cut_out {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$hx1 > $x1} { lappend pieces [list $x1 $y1 $hx1 $y2] }
  if {$hx2 < $x2} { lappend pieces [list $hx2 $y1 $x2 $y2] }
  set left [expr {max($x1, $hx1)}]
  set right [expr {min($x2, $hx2)}]
  if {$hy1 > $y1} { lappend pieces [list $left $y1 $right $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $left $hy2 $right $y2] }
  return $pieces
}
set dbu [$block getDbUnitsPerMicron]
set holes {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set lef [open $views/$design.lef]
set lines [split [read $lef] \n]
close $lef
set first [lsearch -exact $lines "    LAYER TopMetal2 ;"]
set last $first
set rects {}
while {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} [lindex $lines $last+1] -> x1 y1 x2 y2]} {
  lappend rects [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  incr last
}
if {$first < [lsearch -exact $lines "  OBS"] || ![llength $rects]} {
  error "views: no TopMetal2 obstruction in the abstract"
}
foreach hole $holes {
  set rects [concat {*}[lmap rect $rects {cut_out $rect $hole}]]
}
set kept [lmap rect $rects {
  format "     RECT  %s ;" [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]]
}]
set lef [open $views/$design.lef w]
puts -nonewline $lef [join [lreplace $lines $first+1 $last {*}$kept] \n]
close $lef
puts "views: lef [llength [$block getBTerms]] ports on [llength $holes] bond pads, TopMetal2 obstruction in\
  [llength $rects] rectangles"

# netlists, as final.v but with the bond pads of the signal ports, whose pins the parasitics name; the supplies'
# bond pads are left out, since the writer would tie them to constants
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bond_pad && [[[$inst findITerm pad] getNet] getSigType] in {POWER GROUND}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog -remove_cells $fill_cells $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/$design.pg.v
set signal_pads [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $bond_pad]]
puts "views: netlists with $signal_pads bond pads of signal ports"

# the lvs netlist, with every cell and its supplies; the bond pads are plain metal of their port's net and have no
# cdl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bond_pad} {
    odb::dbInst_destroy $inst
  }
}
write_cdl -include_fillers -masters $::env(VIEWS_CDLS) $views/$design.cdl
puts "views: cdl [llength [$block getInsts]] instances"
