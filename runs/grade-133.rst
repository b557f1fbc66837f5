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
