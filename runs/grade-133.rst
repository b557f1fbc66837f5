Speed grade 133
===============

The grade runs the core clock at 7.5 ns (133.3 MHz) in ``func`` and ``bist``, with release 1.1's
function: its RTL is release 1.0's with ECO 1's RTL patch applied (``make g133-src``, the sources in
``build/eco1/src``), so the map byte rule is synthesized rather than placed on spares. Pads, outline,
floorplan scripts, SRAM placement, grid, scan, tree and every other setting are release 1.0's, but
for what flow/grade_133.tcl changes (the spares, below). Configuration ``octa_chip_133``
(signoff/octa_chip_133.toml), build folder ``build/g133``.

How the grade is built
----------------------

- Constraints. ``func`` and ``bist`` take the core period and setup uncertainty from one setting:
  constraints/core_clock.sdc (8.503 ns, 0.256 ns) for releases 1.0 and 1.1, and
  constraints/core_clock_133.sdc (7.5 ns, 0.225 ns) for the grade. The entry files
  (``func.sdc``, ``bist.sdc``, ``func_133.sdc``, ``bist_133.sdc``) source the setting and the shared
  body in constraints/modes/. Every bound that follows the core period (the reset input, the Gray
  pointers, the FIFO words and the ring's levels into the core) takes ``$core_period``. ``shift`` and
  ``capture`` keep 50 ns.
- Design description. scripts/grade_design.py writes ``build/g133/design.json`` from ECO 1's,
  taking the period from the grade's setting; it changes nothing else.
- Releases 1.0 and 1.1 are unchanged: rebuilt after the split of the constraints and the grade's
  changes to the layout scripts, release 1.0's final DEF (sha256 ``631504e6...``) and release 1.1's
  (``bb742bfe...``) are byte for byte the ones built from commit cdf4fef, before any of this work.

Synthesis at 7.5 ns
-------------------

Synthesis read the grade's constraints whole (the synthesis rule now stops where a constraint line
is not read or no path is timed, after a first try in which the sourced body lay in a folder that
synthesis may not read and the netlist was built for area alone). Its estimate of the layout meets
7.5 ns with 0.17 ns to spare.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - logic cells
     - buffers and ties
     - logic area (um2)
   * - release 1.0, 8.503 ns
     - 49,313
     - 46,448
     - 2,792
     - 727,096
   * - grade, 7.5 ns
     - 49,490
     - 47,312
     - 2,105
     - 731,295

Attempts
--------

The slacks are the flow's (slow corner, func, 5% derates) unless marked sign-off. The placement
figure has ideal clocks.

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed, and why
     - placement
     - tree, after repair
     - global route
     - final (flow)
     - result
   * - 1
     - synthesis and the whole flow at 7.5 ns; spare groups of 14 gates on a 230 um grid, added
       until every row point is within 250 um less 15 um of two groups, so that any one group may be
       out of service
     - +0.187, SRAM read ``u_buf0_hi`` ``A_DOUT[19]`` to ``rdata[19]``
     - +0.578
     - overflow: one gcell edge at (1310, 1318) over by one track, at the mouth of the ``u_buf1``
       channel, where two grid groups stood beside the channel's own two
     - not reached
     - spares took 100 groups, 1.61% of the cell area
   * - 2
     - groups of 7 gates (94 um2, one of each kind, no buffer), and grid points within 45 um of a
       macro left out to keep the channels free
     - +0.187
     - not reached
     - not reached
     - not reached
     - the spare stage stopped: 40 groups added, and a cell 262.2 um from its second-nearest group;
       the 45 um margin emptied the link strip and the gaps between the columns of the grid
   * - 3
     - the grid keeps the 4 um macro halo and leaves out only the points inside an SRAM pair's pin
       channel, whose own groups stay
     - +0.187
     - +0.236
     - +0.308, no overflow
     - +0.489; hold +0.125 (fast)
     - sign-off +0.5156 ns (func, bist) and hold +0.1193 ns (fast): met

Attempt 3 is commit 23dfa66 and later; its layout is the grade's. Timing was met on the first
layout at 7.5 ns, so the lane mapping, placement of the lanes, useful skew and RTL changes that the
plan listed as fixes were not needed and were not tried. No RTL patch was made for the grade.

Worst endpoints and paths
-------------------------

``make timing-digest GRADE=133`` (scripts/timing_digest.tcl) groups the worst 100 setup endpoints by
unit. At placement, with ideal clocks, all 100 are SRAM read paths in ``u_buffers`` (worst +0.187
ns): with ideal clocks the SRAMs' 6.4 to 6.6 ns clock-to-output leaves almost nothing. The SRAM
branch of the tree then clocks the SRAMs ahead of the registers, and on the sign-off parasitics of
the final layout (func, slow corner) the 100 worst endpoints are:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints among the worst 100
     - worst slack (ns)
   * - ``u_core.u_buffers``
     - 2
     - +0.5156
   * - ``u_core.u_corr``
     - 48
     - +0.5592
   * - ``u_core.u_lane0``
     - 29
     - +0.5748
   * - ``u_core.u_lane1``
     - 9
     - +0.7289
   * - ``u_core.u_fit``
     - 3
     - +0.8156
   * - ``u_core.u_pass``
     - 9
     - +0.9064

The worst path (+0.5156 ns) runs from the SRAM capture register ``u_buf0_hi.rdata[37]`` to
``u_buffers.previous_data[37]``: 6.19 ns of data path, of which 4.27 ns are an ``inv_1`` pair and a
``nand4_1`` that drive 0.18 to 0.19 pF each with slews of 1.1 to 1.9 ns across the buffer column.
Its launch clock reaches the register 2.650 ns after the edge, its capture clock 2.280 ns; the
common part of the two clock paths ends at ``clkbuf_6_1_0`` (1.557 ns late, 1.357 ns early), and
pessimism removal gives back its 0.200 ns. The derates cost this path 0.295 ns on the data path and
0.046 ns on the part of the clock paths that launch and capture don't share. The weak drivers are
what limits it; upsizing them is the first thing to try for a faster clock.

Clock insertion
---------------

The core tree has 14 levels from the pad. With the 5% late derate, the registers' clock arrives 2.57 to
2.78 ns after the edge at the slow corner (1.10 to 1.24 ns fast), and sign-off's ``clock_latency_ns``
is 2.496 ns. The pad
and the shared trunk up to the worst path's branch point take 1.56 ns, whose derate pessimism
removal returns; the unshared part of the worst path's clocks costs 0.046 ns of derate. A shorter
trunk from the pad would therefore gain little on the worst paths, and was not tried.

SRAM paths
----------

With the same derate, the SRAM clock pins see the edge 1.29 to 1.37 ns after the pad at the slow
corner, 1.2 to 1.5 ns ahead of the registers. Slack in func on the sign-off parasitics (``make timing-digest`` at each corner):

.. list-table::
   :header-rows: 1

   * - corner
     - read, setup
     - read, hold
     - inputs, setup
     - inputs, hold
   * - slow
     - +1.2446 (``u_buf0_hi`` ``A_DOUT[9]``)
     - +4.6389
     - +2.1737 (``A_BIST_ADDR[8]``)
     - +0.4521 (``u_buf0_lo`` ``A_DIN[40]``)
   * - typical
     - +3.7006
     - +2.6631
     - +4.1907
     - +0.2674
   * - fast
     - +5.0748
     - +1.5357
     - +5.2895
     - +0.1512 (``u_buf0_lo`` ``A_DIN[1]``)

Test-mode clocks of the link and ring registers
-----------------------------------------------

The tree builder already drives the clock multiplexers' ``core_clk`` inputs from a leaf that arrives
at 1.21 ns (slow corner, late derate), so that in ``shift`` and ``capture`` the link registers are
clocked at 2.67 to 2.73 ns and the ring registers at 2.57 to 2.76 ns, within the core registers'
2.57 to 2.78 ns. The
link inputs' delay chains follow from that latency: with a minimum input delay of 0 in the scan
modes, each input needs about the registers' clock latency of delay for hold. The chains could
shrink only if the link registers' test-mode clock came earlier than the core registers', which
moves the same hold fix onto every path from the link registers into the core in ``capture``. That
was not tried. ``make link-window GRADE=133`` (scripts/link_window.tcl) lists each input's chain and
slack: 23 inputs carry seven delay cells and ``link_data[3:1]`` eight, and ``link_data[6]`` one buffer besides (release 1.0: five to seven).

Spares
------

The grade keeps every cell within 250 um of a spare group with any one group out of service. Groups
hold one ``nand2_2``, ``nor2_2``, ``inv_2``, ``mux2_1``, ``a21oi_1``, ``o21ai_1`` and ``xor2_1`` with two
tie cells (94 um2, against release 1.0's 17-cell groups of 185 um2): 98 groups, 882 cells, 1.02% of
the cell area. From the final design (scripts/spare_distance.tcl with ``CHECK_SPARES_ONE_OUT=1``):

- every group in service: the farthest cell is ``rebuffer6623`` at (1927.9, 1253.1), 165.7 um from a
  group;
- with the worst single group out of service (group 18): the farthest cell is ``load_slew13332`` at
  (938.4, 387.4), 229.6 um from a group.

The check with ``CHECK_SPARES_ONE_OUT=1`` fails on release 1.0's final design, whose cell
``rebuffer5676`` at (381.4, 383.7) lies 440.9 um from a group once group 7 is out of service.

Sign-off in the development checkout
------------------------------------

The whole sign-off run (``signoff run signoff/octa_chip_133.toml --record``, at commit 23dfa66's
layout) started before the GDS merge had ended, so its DRC and LVS found no GDS. They were run again
on the finished GDS in a run of their own (``--only drc,lvs``), where both passed. The whole run's
summary, with the open items that were then not yet listed::

   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   ERROR drc          0 of 1 items passed (no GDS yet)
   ERROR lvs          0 of 1 items passed (no GDS yet)
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      18 of 18 items passed
   ERROR coverage     1 of 2 items passed
   PASS  grid         11 of 11 items passed
   PASS  clocks       26 of 26 items passed
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          40 of 40 items passed
   OPEN  bench        15 of 17 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       11 of 11 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      20 of 24 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed

The decks run on the finished GDS::

   PASS  lvs          25 of 25 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 3282 s
   drc deck pass ran 863 KLayout rules, density
   lvs top/octa_chip pass compared 235943 instances, 59964 nets and 49 ports

Coverage, mutants and the gate-level simulation fail only through the bench's link run (signoff/pending).
The project checks on the final design (``make checks-2.0``) all passed: utilization 51.98%, decap
70.00%, spares 165.7 um and 229.6 um with one group out of service, pads, current density 37.3%
(a Metal1 rail of VSS), the lowest 800 um metal windows (Metal1 36.96%, Metal2 37.35%, Metal3
37.58%, Metal4 40.55%, Metal5 30.34%), the reset simulations from an unknown and a random start on
the RTL and the final netlist, the BIST simulation (all eight signatures equal the model's) and the
scan flush of the four chains (1,800, 1,801, 1,800 and 1,801 flops in 3,702 shifts at 50 ns).

Transition limit
----------------

Release 2.1 adds two limits to the grade's ``func`` and ``bist`` constraints, on the core clock's
paths: 0.75 ns for data and 0.375 ns for clocks (Timing constraints, section Transition limits of
the 133 MHz grade, for their derivation and for what reads them). The layout was rebuilt on the
same floorplan with them. Every figure of this section is from the development build of the
commit that adds the routed ECO (e0d1ca1) and its runs, unless a line names release 2.0's.

How the layout meets them
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``repair_design`` keeps 10% of each limit in hand after global placement, after the tree and, new
  in the grade, once more on the global route's estimates (flow/grade_133.tcl).
- ``test_mode`` and ``scan_en`` are held by case analysis in every mode, so the estimate gives their
  nets no wire and the repair never sees them: in the first layout with the limits the ``test_mode``
  net to the clock multiplexers and scan output multiplexers (1.85 mm from its inverter) read
  0.779 ns at sign-off. The repair after the tree and at global route lifts the case analysis on
  the two ports while it runs, with the tree's nets held (flow/timing.tcl, ``repair_slews``).
- The SRAMs' clock branch fanned out from one buffer to four leaf buffers up to 1.1 mm away, and
  its farthest leaf buffer's input read 0.532 ns. A tree builder's limit on the distance between
  buffers (400 um) made the branch six levels deep and took 0.55 ns from the read paths at the tree
  stage (+0.240 ns against +0.789 ns without that limit), so instead each arm over 700 um gets one repeater at its middle
  (four arms of 935 to 1,069 um, flow/cts.tcl).
- Global routing: with the repair's buffers round the buffer column, one vertical gcell edge at a
  buffer pair's channel mouth came out one track over the adjusted capacity in four trials, with
  free tracks left (GRT-9010; edges at (1310, 979), (1339, 979), (1310, 1318) and (1325, 1318) um).
  Keeping back 0.05 of Metal4 instead of 0.1 moved the edge to (518, 979) um after the repair, and
  0.40 of Metal2 instead of 0.45 to (1332, 1318) um; 0.35 and 0.05 together left no edge over.
- The first layout with all of the above still gave six pins over 0.75 ns at sign-off's slow corner,
  on three long nets of ``inv_1`` pairs that the timing repair had built (0.754 to 0.790 ns). The
  flow's own extraction read them 12 to 14% lower (0.677 to 0.696 ns), under the 10% margin at global
  route. A margin of 25% at global route added 368 buffers there and left a gcell edge over capacity
  after the repair, so the last violations are mended by a routed ECO in the route stage
  (flow/slew_eco.tcl): every net that the flow's extraction reads over 0.6375 ns (the limit less 15%)
  gets the next drive strength of its driver, or a buffer after a driver that has none. It took 18
  nets: 15 drivers one size up and buffers after a delay cell of the hold repair (1.063 ns), an
  ``a22oi_1`` and a ring register; 26 cells were resized, added or moved and 74 nets routed again,
  with no router violation after it, and no net read over 0.75 ns on the flow's extraction.

Before and after
~~~~~~~~~~~~~~~~

``make transitions GRADE=133`` on release 2.0's build (from its clean release checkout) and on
release 2.1's. Placement, tree and global route read wires estimated from the placement (the global
route's own estimate is not used there); the final design reads sign-off's slow parasitics. Timed
data pins of every clock count, inside the pad ring; pins that no arrival reaches (the ``test_mode``
and ``scan_en`` distribution) and the board side are listed apart.

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.0: worst data; pins (nets) over 0.75 ns
     - release 2.1: worst data; pins (nets) over 0.75 ns
     - release 2.0: worst clock; over 0.375 ns
     - release 2.1: worst clock; over 0.375 ns
   * - placement
     - 1.592 ns; 2,213 (524)
     - 1.539 ns; 236 (56)
     - no tree yet
     - no tree yet
   * - after the tree
     - 1.458 ns; 2,309 (565)
     - 1.124 ns; 138 (38)
     - 0.326 ns; 0
     - 0.515 ns; 3 pins on 2 nets
   * - global route
     - 1.458 ns; 2,309 (565)
     - 1.410 ns; 41 (16)
     - 0.326 ns; 0
     - 0.515 ns; 3 pins on 2 nets
   * - final, sign-off's parasitics
     - 2.161 ns; 4,343 (998)
     - 0.739 ns; 0
     - 0.235 ns; 0
     - 0.296 ns; 0

Untimed pins over 0.75 ns on the final design: 32 in release 2.0 (worst 1.348 ns), 38 in release
2.1 (worst 1.074 ns, ``u_link_rx.data_q[5]`` ``SCE``), all on the ``scan_en`` distribution's nets,
which no constraint times. The flow's limits report of the final stage (``final_limits.rpt``) lists no
pin inside the ring over a limit; its slew section lists only the board side (the output pads'
``pad`` pins, their bond pads and ports, over the pads' own 1.2 ns). Sign-off's electrical check
passed, 37 of 37 items.

Cells, utilization and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - buffers of ``repair_design`` after placement, after the tree, at global route
     - 598, 73, none
     - 752 (and 236 cells resized), 517 (130), 362 (355)
   * - cells placed (final design, ``make checks-2.1``)
     - 59,439
     - 62,153
   * - cell area
     - 955,441 um2
     - 978,292 um2 (+2.4%)
   * - utilization (the check's band is 51 to 53%)
     - 51.98%
     - 52.57%
   * - setup at placement (ideal clocks), worst path
     - +0.187 ns, ``u_buf0_hi`` ``A_DOUT[19]`` to ``rdata[19]``
     - the same
   * - setup at global route (the flow's estimate)
     - +0.308 ns
     - +1.033 ns, +0.927 ns after the slew repair there
   * - worst path after the tree, placement estimate (``make timing-digest DIGEST_STAGE=groute``)
     - +0.264 ns, ``u_corr.start_half_q`` to ``u_corr.g_mac[8].sum_q[35]``
     - +0.757 ns, ``u_core_stream_rst_sync.stage2_q`` to a ``u_corr.tap_q`` reset pin
   * - setup at the flow's final stage
     - +0.489 ns
     - +0.690 ns
   * - setup at sign-off, slow corner, ``func`` and ``bist``
     - +0.516 ns, ``u_buf0_hi.rdata[37]`` to ``u_buffers.previous_data[37]``
     - +0.981 ns, ``u_lane0.r1[3]`` to ``u_lane0.term[7]``
   * - hold at sign-off, fast, typical, slow
     - +0.119, +0.212, +0.368 ns
     - +0.113, +0.241, +0.395 ns

SRAM paths in ``func`` (``make timing-digest GRADE=133 DIGEST_STAGE=final`` with sign-off's
parasitics at each corner), release 2.0 / release 2.1, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - read, setup
     - read, hold
     - inputs, setup
     - inputs, hold
   * - slow
     - +1.245 / +1.195
     - +4.639 / +4.612
     - +2.174 / +2.649
     - +0.452 / +0.453
   * - typical
     - +3.701 / +3.689
     - +2.663 / +2.668
     - +4.191 / +4.519
     - +0.267 / +0.274
   * - fast
     - +5.075 / +5.085
     - +1.536 / +1.535
     - +5.290 / +5.541
     - +0.151 / +0.156

The read path's setup slack at the slow corner is 0.05 ns below release 2.0's; its inputs gain 0.48 ns of
setup and keep their hold.

Sign-off in development
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/octa_chip_133.toml --record`` with every check but coverage, mutants, DRC and
LVS (``--only``), on the final design: 25 items passed, and ``record`` wrote the grade's 15 figures
to runs/signoff.csv::

   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        72 of 72 items passed
   PASS  corners      18 of 18 items passed
   PASS  grid         11 of 11 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       26 of 26 items passed
   PASS  sdc          40 of 40 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.98136 hold_slack_ns=0.11306 power_mw=35.861 cell_area_um2=9.7829e+05
            wire_length_um=3.6021e+06 bench_repeat_cycles=3168 bench_stall_cycles=0

Coverage and mutants ran on the same RTL and bench, which the layout does not change, in a run of
their own (``--only lock,design,bench,coverage,mutants,gatesim``, before the grade's pending rows
were taken out, which its items then asked for): lines 98.83% (1,014 of 1,026), branches 98.45%
(381 of 387), mutants 90% (27 of 30) and, of the control logic, 90% (18 of 20). The survivors are
the five of releases 1.0 and 1.1 (README, Status), and no other. DRC and LVS of this layout run only
in the release run (runs/release-2.1.rst).

Power and IR drop at 7.5 ns on the workload: 35.86 mW (38.8 mW in release 2.0); VDD 0.382%
(4.59 mV at ``clkbuf_6_1_0__000458_``), VSS 0.365% (4.38 mV at ``load_slew16838``), against 1.6%.

Project checks on the final design (``make checks-2.1``), all passed: utilization 52.57% (the check's
band is 51 to 53%), decap 70.00% of the free row area, 98 spare groups of 9 cells with the farthest
cell 164.2 um from one (``rebuffer12211``) and 231.9 um with group 13 out of service
(``u_link_rx.u_pixel_fifo.storage_q[1][45]``), the pads, current density 53.4% (a Metal1 rail of VDD
at (527.5, 785.9) um, against 37.3% in release 2.0), the lowest 800 um metal windows (Metal1 37.02%,
Metal2 37.33%, Metal3 37.40%, Metal4 40.55%, Metal5 30.98%), the reset simulations from an unknown and
a random start on the RTL and the final netlist, the BIST simulation (all eight signatures equal the
model's) and the scan flush of the four chains (1,800, 1,801, 1,800 and 1,801 flops in 3,702 shifts
at 50 ns).

