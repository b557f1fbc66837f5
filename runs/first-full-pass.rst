First full pass
===============

The first layout of the trial netlist was taken from placement to a filled GDS and checked by a
whole sign-off run (``signoff run signoff/octa_chip.toml``, signoff 1.6d). The layout came from
commit 5d9382c (core 1867.2 um, die 2628 um, LAGS 13) and the run from the same sources.

Verdict and items by class
--------------------------

The run ended in SIGNOFF FAIL with 20 checks passed. Excerpt of its closing lines::

  PASS  slack        72 of 72 items passed, 272 s
  PASS  clocks       26 of 26 items passed, 345 s
  PASS  routing      5 of 5 items passed, 714 s
  PASS  lvs          25 of 25 items passed, 1050 s
  FAIL  drc          3 of 8 items passed, 2382 s
        fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
        fail rule/M2Fil.h: 7 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for
             any 800.0 x 800.0 um2 chip area [%]: 25.00'
  SIGNOFF FAIL octa_chip (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
  crossings, power, ir, drc, parasitics, record

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - result
     - cause
   * - function
     - design, bench, coverage, mutants
     - pass: 17 bench items, lines 98.8%, branches 98.4%, mutants 90% and 85%
     -
   * - function
     - gatesim (final netlist)
     - error
     - the netlist reader stopped on ``scan_hop_0``, which named both a gate and its output net
   * - logic
     - size
     - pass: 49,126 synthesized cells, 46,422 logic cells
     -
   * - logic
     - equiv, rtl, structure, crossings
     - error
     - the same netlist reader stop
   * - timing
     - corners, slack, clocks, electrical, sdc, constrained, exceptions
     - pass: setup slack 1.449 ns (func, slow), hold slack 0.077 ns (fast), clock slew 65.6 ps,
       port skew 0.171 ns
     -
   * - timing
     - parasitics
     - fail: 205 of 58,321 loaded nets unannotated
     - the five scan hop nets and 200 spare tie nets, each named like the cell that drives it
   * - layout
     - placement, macros, grid, routing, antenna
     - pass: 0 router violations, utilization 57.8%
     -
   * - layout
     - power, ir
     - error
     - the same netlist reader stop
   * - decks
     - lvs
     - pass, 25 items
     -
   * - decks
     - drc
     - fail: 20 density markers
     - global gate poly density 13.26% (minimum 15%); Metal2 to Metal5 coverage of 15.9 to 24.6%
       in 800 um windows over the standard cells (minimum 25%)
   * - project
     - goals
     - pass: repeat_cycles 3166 (at most 3300), stall_cycles 0
     -
   * - project
     - record
     - error
     - runs/signoff.csv had no row yet

Fixes that followed
-------------------

- Scan hop nets and spare tie nets get names of their own (``scan_hop_N_out``,
  ``spare_G_tie_N_low``), so the netlist reader and the parasitics annotation see distinct names.
- Every active fill square carries a gate poly fill square 0.2 um larger on each side, and a metal
  fill of 1 um squares on Metal2 to Metal5 follows the kit's fill over the standard cells.
- The outline was resized from this pass (commit a7caf70): the final cells and macros,
  2,014,445 um2, fill 52% of a 1968.5 um core, and the pad ring then needs a 2730 um die.

Not run in this pass: the project's current-density check, which needs the power and drop
results that the netlist reader's stop prevented.
