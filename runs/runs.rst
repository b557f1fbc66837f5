Runs
====

One row per run that reached a stage worth recording. Timing is at the slow corner (1.08 V,
125 C) in ``func`` with 5% derates, hold at the fast corner over every mode. Figures of the flow's
own reports are marked "flow"; those of a sign-off run "sign-off". Cell area leaves out fill and
decap; utilization counts cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC markers
     - cell area (um2)
     - utilization
   * - lag count trials (runs/lags.rst)
     - 16bd3c4
     - synthesis at 13, 15, 17, 25 lags
     -
     -
     -
     -
     -
     - 736,012 at 13 lags
     -
   * - trial placement
     - 87a2e33
     - detailed placement (flow)
     - +0.70
     - 0
     - -0.70 (ideal clocks)
     -
     -
     - 903,000 (about)
     - 56.3%
   * - first full pass (runs/first-full-pass.rst)
     - 5d9382c
     - GDS, whole sign-off
     - +1.449 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 20 (density only)
     - 954,391
     - 57.8%
   * - outline rebuild (runs/frozen-outline.rst)
     - a7caf70
     - final layout and GDS (flow), density deck of the kit
     - +0.225 (flow)
     - 0
     - +0.128 (flow)
     - 0
     - 24 (density), then 5 with the metal fill
     - 954,939
     - 51.96%
   * - frozen RTL at the frozen outline (runs/frozen-outline.rst)
     - ab4fb0d and later
     - global route (flow)
     -
     -
     -
     - 1 to 17 gcell edges over the adjusted capacity, with free tracks
     -
     -
     -
   * - SRAM clock branch, density 0.60 (runs/frozen-layout.rst)
     - 34ee269
     - final layout (flow)
     - +0.544 (flow)
     - 0
     - +0.135 (flow)
     - 0
     -
     -
     -
   * - SRAM clock branch, density from the average (runs/frozen-layout.rst)
     - 9047631
     - final layout (flow)
     - +1.007 (flow)
     - 0
     - +0.139 (flow)
     - 0
     -
     - 959,495
     - 52.08%
   * - first whole sign-off of the frozen layout (runs/frozen-layout.rst)
     - 73f9f7f (flow of 9047631)
     - GDS, whole sign-off
     - +1.025 (sign-off)
     - 0
     - +0.131 (sign-off)
     - 0
     - 11 (density only)
     - 959,495
     - 52.08%
   * - record run of the frozen layout (runs/frozen-layout.rst)
     - 8fbe60f (flow of 9047631)
     - whole sign-off with --record
     - +1.025 (sign-off)
     - 0
     - +0.131 (sign-off)
     - 0
     - 11 (density only, fill of before 55d6977)
     - 959,495
     - 52.08%
   * - release 1.0 (runs/release-1.0.rst)
     - 2011e8e
     - clean checkout: make signoff, make views, release run
     - +1.025 (sign-off)
     - 0
     - +0.131 (sign-off)
     - 0
     - 0
     - 959,495
     - 52.08%
   * - ECO 1, development (runs/eco1.rst)
     - 2628b0f
     - ECO stage on release 1.0's routed database; sign-off by parts
     - +1.002 (sign-off, first ECO database)
     - 0
     - +0.131 (sign-off)
     - 0
     - 0 (router), DRC passed (partial sign-off)
     - 959,495
     - 52.08%
   * - release 1.1 (runs/release-1.1.rst)
     - b6b4abb, 58392ba
     - clean checkout: make signoff-eco1, views, release run, make signoff-base
     - +1.000 (sign-off)
     - 0
     - +0.131 (sign-off)
     - 0
     - 0
     - 959,495
     - 52.08%
   * - grade 133, attempt 1 (runs/grade-133.rst)
     - 23dfa66 before the spare changes
     - global route (flow)
     - +0.578 (flow, after the tree)
     - 0
     -
     - one gcell edge over by one track
     -
     -
     -
   * - grade 133, attempt 2 (runs/grade-133.rst)
     - 23dfa66 before the spare changes
     - spares (flow)
     - +0.187 (flow, placement)
     - 0
     -
     -
     -
     -
     -
   * - grade 133, attempt 3 (runs/grade-133.rst)
     - 23dfa66
     - GDS, whole sign-off
     - +0.516 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 0
     - in the release checkout (runs/release-2.0.rst)
     - 955,441
     - 51.98%
   * - release 2.0 (runs/release-2.0.rst)
     - 9e1e2e2
     - clean checkout: make signoff-1.1, make signoff, make signoff-1.0
     - +0.516 (sign-off, grade)
     - 0
     - +0.119 (sign-off, grade)
     - 0
     - 0 (863 rules and density)
     - 955,441
     - 51.98%
   * - grade 133 with transition limits (runs/grade-133.rst, Transition limit)
     - e0d1ca1
     - GDS, sign-off but DRC, LVS, coverage and mutants (with --record)
     - +0.981 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 0
     - in the release checkout (runs/release-2.1.rst)
     - 978,292
     - 52.57%
   * - low-power revision, first layout (runs/power-recovery.rst)
     - a53ebfe
     - global route: one gcell edge over at (1318, 1318) um, and at (1332, 979) um after the RTL's reset
       terms
     - +0.363 (flow, tree)
     - 0
     - +0.100 (flow, tree)
     - 1 edge
     -
     -
     -
   * - low-power revision, Metal2 region adjustment at the two mouths (runs/power-recovery.rst)
     - a53ebfe
     - global route: 13 edges over
     -
     -
     -
     - 13 edges
     -
     -
     -
   * - low-power revision, Metal2 at 0.3 (runs/power-recovery.rst)
     - a53ebfe
     - GDS; sign-off's power alone: 21.278 mW
     - +0.325 (flow)
     - 0
     - +0.122 (flow)
     - 0
     - 0 (router)
     -
     -
   * - low-power revision, release layout (runs/power-recovery.rst)
     - e86ec9e
     - GDS, whole sign-off with --record: SIGNOFF OPEN, mutants and electrical open
     - +0.991 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 0
     - 0 (863 rules and density)
     - 970,049
     - 52.35%
   * - release 2.2, clean checkout (runs/release-2.2.rst)
     - 21970bc
     - GDS, make signoff SIGNOFF_ARGS=--release: SIGNOFF FAIL, mutants and electrical
     - +0.991 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 0
     - 0 (main rules and density)
     - 970,049
     - 52.35%
   * - release 2.2's clean checkout, release 1.1's target (runs/release-2.2.rst)
     - 21970bc
     - make signoff-1.1: SIGNOFF PASS, 31 items; spare distance open as listed
     - +1.000 (sign-off)
     - 0
     - +0.131 (sign-off)
     - 0
     - 0 (sign-off's DRC, 3 of 3 items)
     - 959,495
     - 52.08%
   * - wide-capture derivative, first layout in the derived outline, no region (runs/wide-capture.rst)
     - a247b79's sources with core_side 2023.5, before the region
     - final; sign-off slack and electrical
     - +0.750 (sign-off); +0.094 (flow)
     - 0
     - +0.124 (sign-off)
     - 0
     - 0 (router)
     - 1,068,914
     - 51.92%
   * - wide-capture derivative, correlator region (runs/wide-capture.rst)
     - a247b79
     - GDS, whole development sign-off: 26 items passed, design, mutants, electrical and record failed
     - +0.583 (sign-off)
     - 0
     - +0.125 (sign-off)
     - 0
     - 0 (sign-off's DRC, 3 of 3 items)
     - 1,086,403
     - 52.35%
   * - wide-capture derivative, long arms and Metal2 0.25, release layout (runs/wide-capture.rst)
     - 05e35b3
     - final; sign-off slack and electrical, then the record run with --record
     - +0.905 (sign-off)
     - 0
     - +0.128 (sign-off)
     - 0
     - 0 (router)
     - 1,081,678
     - 52.24%
   * - release 3.0, first candidate, clean checkout (runs/release-3.0.rst)
     - e15c4be
     - GDS, make signoff SIGNOFF_ARGS=--release: SIGNOFF FAIL, 27 passed; mutants, electrical and parasitics (one spare tie net read open)
     - +0.905 (sign-off)
     - 0
     - +0.128 (sign-off)
     - 0
     - 0 (main rules and density)
     - 1,081,678
     - 52.24%
   * - release 3.0, clean checkout (runs/release-3.0.rst)
     - e9559ad
     - GDS, make signoff SIGNOFF_ARGS=--release: SIGNOFF FAIL, 28 passed; mutants and electrical, as signoff/pending lists them
     - +0.905 (sign-off)
     - 0
     - +0.128 (sign-off)
     - 0
     - 0 (main rules and density)
     - 1,081,678
     - 52.24%
   * - ECO 2 on release 3.0's routed database, development (runs/eco2.rst)
     - d26e2ef
     - ECO stage, GDS, whole sign-off with --record: SIGNOFF FAIL, 28 passed; mutants and electrical failed, the two items now listed in signoff/pending
     - +0.905 (sign-off)
     - 0
     - +0.128 (sign-off)
     - 0
     - 0 (sign-off's DRC, 863 rules and density)
     - 1,082,045
     - 52.24%
   * - release 3.1, clean checkout (runs/release-3.1.rst)
     - 408bd59
     - GDS, make signoff SIGNOFF_ARGS=--release: SIGNOFF FAIL, 29 passed; mutants and electrical, as signoff/pending lists them
     - +0.905 (sign-off)
     - 0
     - +0.128 (sign-off)
     - 0
     - 0 (main rules and density)
     - 1,082,045
     - 52.24%
   * - release 3.2 layout on release 3.1's sources, development (runs/layout-3.2.rst)
     - 045844f
     - GDS, sign-off's timing group: electrical failed on the output bond pads' slew alone
     - +0.734 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 0
     - 0 (router; sign-off's DRC not run)
     - 1,077,494
     - 52.13%
   * - release 3.2 on the repaired sources, first layout, development (runs/layout-3.2.rst)
     - c12baa0 (Metal2 at 0.15 of afe2535)
     - GDS, make signoff SIGNOFF_ARGS=--record: SIGNOFF FAIL, 27 passed; mutants, and electrical on the bond pads and one net at 0.802 ns
     - +0.752 (sign-off)
     - 0
     - +0.111 (sign-off)
     - 0 (one edge over at the first try, see the record)
     - 0 (sign-off's DRC, 863 rules and density)
     - 1,095,740
     - 52.58% (sign-off)
   * - release 3.2, transition ECO after the long arms (runs/layout-3.2.rst)
     - 5b50819
     - GDS, sign-off's timing group: electrical open on the listed bond pads alone
     - +0.753 (sign-off)
     - 0
     - +0.112 (sign-off)
     - 0
     - 0 (router)
     - 1,095,740 (release run)
     - 52.58%
   * - release 3.2, clean checkout (runs/release-3.2.rst)
     - 26de8b1
     - GDS, make signoff SIGNOFF_ARGS=--release: SIGNOFF FAIL, 28 passed; mutants and electrical, as signoff/pending lists them
     - +0.753 (sign-off)
     - 0
     - +0.112 (sign-off)
     - 0
     - 0 (main rules and density)
     - 1,095,740
     - 52.58%
   * - release 3.3, first layout (runs/layout-3.3.rst)
     - f381209
     - global route: stopped, one gcell edge over the adjusted capacity below u_map_lo
     - +0.657 (flow, tree stage)
     - 0
     - +0.100 (flow, tree stage)
     - 1 edge, 1 track
     -
     -
     -
   * - release 3.3, Metal4 keeping nothing back (runs/layout-3.3.rst)
     - f381209 with flow/grade_l17r.tcl of 5b559cf less its via setting
     - GDS, sign-off's timing group: electrical over on a BIST address net (0.848 ns) beside the bond pads; transitions failed (clock 0.445 ns)
     - +0.691 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0 (router)
     -
     -
   * - release 3.3, the LEF's via resistance, development (runs/layout-3.3.rst)
     - 5b559cf
     - GDS, make signoff SIGNOFF_ARGS=--record: SIGNOFF OPEN, 27 passed; mutants and electrical, as signoff/pending lists them
     - +0.738 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 0
     - 0 (sign-off's DRC, 863 rules and density)
     - 1,095,742
     - 52.58%
   * - release 3.3, clean checkout (runs/release-3.3.rst)
     - 7aa044d
     - GDS, make signoff SIGNOFF_ARGS=--release: SIGNOFF FAIL, 28 passed; mutants and electrical, as signoff/pending lists them
     - +0.738 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 0
     - 0 (main rules and density)
     - 1,095,742
     - 52.58%
