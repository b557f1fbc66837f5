# the gcell edges of a global-route congestion report drawn over the die's outline, macros and rows, as a PNG made
# with ImageMagick: an edge over its capacity is a square, red where it is horizontal and blue where vertical, and
# larger for more tracks over
# PICTURE_LEFS, PICTURE_DEF, PICTURE_REPORT, PICTURE_PNG, PICTURE_WIDTH, PICTURE_TITLE
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / $dbu}]
set die_y [expr {[$die yMax] / $dbu}]
set width $::env(PICTURE_WIDTH)
set scale [expr {$width / max($die_x, $die_y)}]
proc px {x} {
  global scale
  return [format %.1f [expr {$x * $scale}]]
}
proc py {y} {
  global scale die_y
  return [format %.1f [expr {($die_y - $y) * $scale}]]
}

set draw {}
lappend draw "fill white" "stroke none" "rectangle 0,0 [px $die_x],[py 0]"
set core [$block getCoreArea]
lappend draw "fill gray92" "stroke gray70" \
  "rectangle [px [expr {[$core xMin] / $dbu}]],[py [expr {[$core yMax] / $dbu}]] [px [expr {[$core xMax] / $dbu}]],[py [expr {[$core yMin] / $dbu}]]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend draw "fill palegreen3" "stroke gray40" \
    "rectangle [px [expr {[$box xMin] / $dbu}]],[py [expr {[$box yMax] / $dbu}]] [px [expr {[$box xMax] / $dbu}]],[py [expr {[$box yMin] / $dbu}]]"
}

# the report's edges
set edges 0
if {$::env(PICTURE_REPORT) ne "" && [file exists $::env(PICTURE_REPORT)]} {
  set report [open $::env(PICTURE_REPORT)]
  set text [read $report]
  close $report
  set pattern {violation type: (Horizontal|Vertical) congestion[^\n]*\n[^\n]*\n\s*comment:[^\n]*congestion:([0-9]+)\s*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)}
  foreach {all direction excess x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set half [expr {2.0 + 1.5 * min($excess, 6)}]
    set color [expr {$direction eq "Horizontal" ? "red" : "blue"}]
    lappend draw "fill $color" "stroke none" \
      "rectangle [expr {[px $x] - $half}],[expr {[py $y] - $half}] [expr {[px $x] + $half}],[expr {[py $y] + $half}]"
    incr edges
  }
  set listed [llength [regexp -all -inline {violation type:} $text]]
  if {$edges != $listed} {
    puts "congestion_picture: $listed edges listed, $edges read"
    exit 1
  }
}
lappend draw "fill black" "stroke none" "font DejaVu-Sans" "font-size 14" "text 10,20 '$::env(PICTURE_TITLE), $edges edges over'"

exec convert -size ${width}x[expr {round($die_y * $scale)}] xc:white -draw [join $draw " "] -colors 32 $::env(PICTURE_PNG)
puts "congestion_picture: $edges edges over capacity drawn in $::env(PICTURE_PNG)"
