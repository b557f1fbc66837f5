#!/bin/sh
set -eu
report=$1
test -s "$report"
awk '
  /^ +[0-9]+ +[0-9.]+ +cells$/ { total = $1; seen = 1; next }
  /^ +[0-9]+ +[0-9.]+ +[A-Za-z]/ {
    name = $3
    if (name ~ /^RM_IHPSG13_/) { macros += $1; next }
    if (name ~ /^sg13g2_IOPad/) { pads += $1; next }
    if (name ~ /^sg13g2_(buf|tiehi|tielo)/) { buffers += $1; next }
    if (name ~ /^sg13g2_s?df/) { flops += $1 }
    logic += $1; area += $2
  }
  END {
    if (!seen) { print "no cell total in the report"; exit 1 }
    printf "cells_total %d\nlogic_cells %d\nflops %d\nbuffers_and_ties %d\nmacros %d\npads %d\nlogic_area_um2 %.0f\n", total, logic, flops, buffers, macros, pads, area
  }' "$report"
