source flow/config.tcl
source flow/timing.tcl

read_db $build/global.odb
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# every name in the constraints matches an object
utl::teeStringBegin
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|there is no|matches nothing)} $line]} {
    lappend faults "sdc: $line"
  }
}

# every endpoint is constrained
read_wire_rc
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [utl::redirectStringEnd]
foreach line [split [string trim $setup_log] "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "constraints: [string trim $line]"
  }
}

# macros inside the core, on the grid, fixed and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# every supply pin on a supply net, and each supply net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
# cells are not on their rails before detailed placement, so the grid is judged with its macros alone
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "GATE FAIL $fault"
}
if {[llength $faults]} {
  puts "gate: [llength $faults] faults"
  exit 1
}
puts "gate: constraints, macros and supplies pass"
