Routing the frozen RTL
======================

The frozen RTL (commit a9ecefb) at the frozen outline had stopped at global routing, with two or
three gcell edges at the buffer channel mouths one track over their adjusted capacity after hold
repair (runs/frozen-outline.rst). Two causes were found and fixed before any further layout run:
the clock tree and the placement density. The flow then routed with no violation.

Locked limits
-------------

The locked limits now give the capture mode the shift mode's clock (``core_clk`` at 50 ns,
uncertainty 0.05 and 1.5 ns) and port budgets, and make the frozen die area of 7,452,900 um2 a
goal. The configuration's own capture clock and port entries, which the lock now holds, were
removed, and ``signoff validate`` accepted the file. The early run of CI on commit 2011e8e judged
the capture mode's period, uncertainty, input and output delays, drivers and loads against the
locked entries, and each passed (``sdc period/capture: holds at 3 corners`` and so on).

Hold paths at global route
--------------------------

The worst hold paths were read on the tree stage's database of the last failing run (flow of
commit 08a1e4b), with global-route parasitics and before the hold repair at that stage. All ten
were scan hops (``Q`` to ``SCD``) at the fast corner, in ``shift`` for nine and in ``func`` for one,
between neighbouring registers of the lanes and the buffer control east of the column:

.. list-table::
   :header-rows: 1

   * - launch (x, y um)
     - capture pin (x, y um)
     - scene
     - launch clock (ns)
     - capture clock (ns)
     - hold time (ns)
     - slack (ns)
   * - ``u_lane0.sum_ab[0]`` (1342, 741)
     - ``u_bist.buffer_misr_q[4][60]/SCD`` (1329, 745)
     - shift, fast
     - 1.302
     - 1.688
     - -0.099
     - -0.112
   * - ``u_lane1.a_in[5]`` (1467, 873)
     - ``u_pass.lane0_previous_hi[11]/SCD`` (1449, 873)
     - shift, fast
     - 1.301
     - 1.671
     - -0.100
     - -0.102
   * - ``u_buf1_hi.wdata_q[59]`` (1251, 1387)
     - ``u_buf1_hi.rdata[55]/SCD`` (1201, 1391)
     - func, fast
     - 1.311
     - 1.762
     - -0.101
     - -0.102
   * - ``u_lane0.q1_in[2]`` (1348, 820)
     - ``u_pass.current_hold[0]/SCD`` (1315, 824)
     - shift, fast
     - 1.303
     - 1.686
     - -0.103
     - -0.100
   * - ``u_lane1.a_in[8]`` (1509, 869)
     - ``u_pass.lane1_current[10]/SCD`` (1492, 869)
     - shift, fast
     - 1.300
     - 1.669
     - -0.101
     - -0.099
   * - ``u_lane0.q1_in[9]`` (1371, 820)
     - ``u_pass.lane0_previous_hi[9]/SCD`` (1358, 824)
     - shift, fast
     - 1.303
     - 1.684
     - -0.104
     - -0.096
   * - ``u_lane0.q1_in[8]`` (1440, 847)
     - ``u_pass.lane0_previous_lo[8]/SCD`` (1448, 850)
     - shift, fast
     - 1.301
     - 1.671
     - -0.102
     - -0.093
   * - ``u_lane1.q0_in[4]`` (1471, 896)
     - ``u_pass.lane1_previous_lo[7]/SCD`` (1480, 907)
     - shift, fast
     - 1.302
     - 1.669
     - -0.101
     - -0.093
   * - ``u_lane0.q1_in[11]`` (1461, 854)
     - ``u_pass.lane0_previous_lo[10]/SCD`` (1475, 869)
     - shift, fast
     - 1.300
     - 1.668
     - -0.102
     - -0.092
   * - ``u_lane1.q1_in[7]`` (1478, 900)
     - ``u_pass.lane1_previous_lo[2]/SCD`` (1491, 896)
     - shift, fast
     - 1.302
     - 1.669
     - -0.102
     - -0.092

Launch and capture sit within 50 um of each other, yet their clocks differ by 0.37 to 0.45 ns at
the fast corner. The tree builder had met the SRAMs' 1.2 ns advance (set as latency on their clock
pins and turned into skew) by adding chains of single-fanout buffers to the register branches:
the core tree had 24 levels, latencies of 2.05 to 3.28 ns and branches that parted at the third
level, so that neighbouring registers shared little of their clock path. Such a tree moves by
tenths of a nanosecond between the placement estimate and global routing, and the repair at
global route then rebuilt hold on hundreds of endpoints (525 new cells in this reading: 158 data
pins, 119 scan pins, 37 link inputs and 36 SRAM data pins), many of them beside the channels.

No register shared a leaf with an SRAM clock pin: each leaf net of an SRAM pin drove only SRAM
pins. The SRAMs' own input paths were close to the margin (``u_buf0_lo`` ``A_DIN[61]`` at +0.095
ns, fast corner, with the macro clocked 0.32 ns ahead of its data register) and took one or two
cells each. The repair had the kit's delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``); of the
tree stage's 1,163 hold cells 839 were delay cells.

The SRAMs' clock pins now leave the register tree: the tree is built for the registers alone, and
the 16 SRAM pins hang on a branch of their own from a buffer above the clock pad (flow/cts.tcl).

.. list-table::
   :header-rows: 1

   * - figure (flow, density 0.60)
     - latency as skew
     - SRAM branch
   * - core tree levels, latency at the slow corner (tree builder)
     - 24, 2.05 to 3.28 ns
     - 14, 2.42 to 2.51 ns; SRAM branch 4, 0.75 to 0.79 ns
   * - SRAM clock ahead of the registers (``u_buf0_lo``, slow and fast)
     - 0.79 and 0.32 ns
     - 1.16 and 0.42 ns
   * - hold cells at the tree stage
     - 1,163
     - 518
   * - fast hold at global route before repair
     - -0.112 ns, TNS -5.29 ns
     - -0.013 ns, TNS -0.07 ns
   * - hold cells at global route
     - 333 to 387 (flow runs of runs/frozen-outline.rst)
     - 148
   * - global route
     - 2 or 3 edges one track over
     - no overflow

With no overflow left, the channels kept their 80 um width.

The link and ring registers are clocked through their clock multiplexers, whose core-clock inputs
are leaves of the register tree, so in ``shift`` and ``capture`` those registers see the core
tree's latency and the link tree's after it (3.35 ns at the slow corner). Inputs that the tester
changes at the clock edge at the pin then need that much delay: each link input carries eight
delay cells in the link strip. This costs area there, not routing at the channels, and is left as
it is.

In the release layout the chains are shorter: 19 link inputs carry six delay cells, six carry five
and ``link_data[10]`` carries seven. In ``func`` the chains take 15% to 35% of the window of the
worst link inputs (setup slack, hold slack and data path together, by corner), and the worst link
input keeps +2.668 ns of setup (slow corner) and +2.541 ns of hold (fast corner). The figures by
corner and their source are in OCTA chip integration, section Link input window.

Placement density
-----------------

The placer's target density was 0.60, while the cells fill 31.5% of the free rows at global
placement. The logic east of the buffer column formed dense islands with voids between them, and
the decap, which takes 70% of every gap in the rows, landed in the voids. The target is now the
cells' average share plus a margin of 0.10 (flow/global.tcl, 0.41 in this run). Both runs below
have the SRAM branch; figures are from the flow, the bins are 25 um squares of the rows, and the
decap distance is from each decap cell to the nearest logic cell in the final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.60
     - 0.41 (average + 0.10)
   * - free row space in bins under 5% logic
     - 53.6%
     - 22.1%
   * - bins over 60% logic
     - 1,189 of 4,605
     - 289
   * - HPWL after the global-route repair
     - 2.64 m
     - 3.05 m
   * - global-route demand (gcell edges), Metal2 usage
     - 425,302, 12.4%
     - 511,904, 15.6%
   * - hold cells at the tree stage and at global route
     - 518 and 148
     - 705 and 304
   * - setup at global route (slow)
     - +1.324 ns
     - +0.879 ns
   * - router violations after detailed routing and decap
     - 0
     - 0
   * - final setup (slow) and hold (fast, every mode)
     - +0.544 ns and +0.135 ns
     - +1.007 ns and +0.139 ns
   * - decap to the nearest logic cell: mean, 90th percentile, share over 50 um
     - 27.8 um, 75.9 um, 20.4%
     - 11.6 um, 31.7 um, 5.5%
   * - final utilization (scripts/utilization.tcl)
     -
     - 52.08%

The lower target costs 16% of wire length and more hold cells, and the routed layout is still
better on setup. At 0.60 the worst setup path was a link input (``link_data[2]``, +0.54 ns)
through nine hold cells; at 0.41 the same kind of path has +1.20 ns with seven, and the worst is
a lane path (``u_lane0.p_offset[1]`` to ``r1[14]``, +1.01 ns). The pictures show the placement before (``octa_chip_place_before.png``, 0.60) and
after (``octa_chip_place.png``, 0.41). The islands of the correlator and lanes remain, less dense
and with the north-east quarter used.

First whole sign-off run
------------------------

``signoff run signoff/octa_chip.toml`` ran on the layout above (flow of commit 9047631) from a clean
clone of commit 73f9f7f, whose only later changes were to documents and records. It took 51
minutes, most of it in DRC (3,026 s) and LVS (1,289 s). The clone had no locked limits beside it,
so the lock item was not compared in this run.

::

   SIGNOFF FAIL octa_chip (not signed off): 25 passed; failed: power, ir; open: drc, record
   FAIL  power   fail pending/*: nothing fails under the pending row octa_chip:power: remove the row
   FAIL  ir      fail pending/*: nothing fails under the pending row octa_chip:ir: remove the row
   OPEN  drc     fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
                 for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 800.00) ...
                 fail rule/M3Fil.h: 5 of '5.18. M3Fil.h: ...' at (1600.00, 800.00) ...
   OPEN  record  error run: runs/signoff.csv has no row for octa_chip: run once with --record

Power and IR drop passed their checks and failed only because their pending rows were still
listed, so the rows were removed. Every other class passed: the bench, gate-level simulation of
the final netlist, coverage, mutants, equivalence, crossings, parasitics with every loaded net
annotated, slack, clocks, electrical, placement, macros, grid, routing, antennas and LVS. DRC
failed on metal density alone, in six Metal2 and five Metal3 windows.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (func and bist; shift and capture)
     - +1.025 ns; +26.68 ns
   * - setup slack, typical and fast corners (func)
     - +3.732 ns, +4.881 ns
   * - hold slack, fast corner (func, bist, capture; shift)
     - +0.131 ns; +0.131 ns
   * - hold slack, typical and slow corners (every mode)
     - +0.240 ns, +0.408 ns
   * - power in the workload (typical corner)
     - 35.06 mW: internal 26.29, switching 8.67, leakage 0.09; clock 9.47, SRAMs 2.84
   * - static IR drop
     - VDD 4.55 mV (0.38%), VSS 4.07 mV (0.34%); limit 1.6%
   * - clock latency and skew (core_clk, slow corner)
     - 2.417 ns, 0.169 ns
   * - wire length, die area, utilization
     - 3.70 m, 7,452,900 um2, 52.08%

The project's own checks ran on the same final design (``make checks`` with the final DEF and
netlist): utilization 52.08%, decap 69.99% of the free row space, 52 spare groups with the
farthest cell 203.3 um away, the pads, grid current density (worst segment 40.2% of the DC
limit, a Metal1 rail of VDD at (485.10, 785.57) carrying 0.402 of 1 mA), the reset simulations
on RTL and netlist, BIST on the final netlist (all signatures equal to the model's) and the scan
flush of four chains of 1,800, 1,801, 1,800 and 1,801 flops. All passed. The worst setup and
hold path of each mode are in runs/signoff-paths.rst, written again from the release run, whose
layout and paths are the same.

Metal density
-------------

The first whole run failed DRC on six Metal2 and five Metal3 windows. The project's 1 um squares,
0.45 um from every shape, could not use the gaps that the routing leaves over the standard cells,
which are narrower than a square with its clearance on both sides. flow/metal_fill.py now grows
strips of 3, 2 and 1 um along each layer's preferred direction (Metal2 and Metal4 vertical, Metal3
and Metal5 horizontal) and then across it, in the free area left 0.42 um from every shape of the
layer and from the kit's fill, 1 um from TRANS and off the macros and pads. The strips are cut to
the kit's 5 um maximum at the 0.42 um fill spacing, and a 200 um tile stops once it reaches 40%.

The kit's density deck (``run_drc.py --density_only``) reported "Passed" on the new fill, with
gate poly at 21.66%. The figures below, the lowest 800 um window and the global density of each
layer, are from scripts/density_windows.py (``make check-density``). It places the windows at the
kit deck's 400 um step from the chip's lower-left corner, with a last row and column on the top and
right edges, and counts drawn metal and filler together as the deck does. The column with the
strips is ``make check-density`` on the release GDS (the frozen layout, built by the Makefile's
rule), which took 245 s with 4 threads and 3.7 GB of memory. The column of the kit's fill alone is
the same script on that build's GDS before the strips (``kit_fill.gds``). Both give the figures
first recorded here, which had come from a script outside the project. The global figures with
the strips are also those of the density log of the release's sign-off run.

The check was seen to fail on a copy of the release GDS without the Metal5 filler (exit status 1):

::

   density Metal5: lowest window 1.92% at (1600.00, 1600.00), limit at least 25%, highest 37.08% at (0.00, 1930.00), limit at most 75%, global 27.62%, limit 35% to 60%, fail
   density: 36 windows of 800 x 800 um a layer, fail, 268 s

The kit's density deck on the same copy flagged 19 M5Fil.h windows, the lowest at 1.917% with the
same corner, and M5.j at 27.617%.

.. list-table::
   :header-rows: 1

   * - layer
     - kit's fill alone
     - with the strips (highest window)
   * - Metal1
     - 36.99%, global 45.37%
     - 36.99%, global 45.37% (50.5%)
   * - Metal2
     - 15.87%, global 34.51%
     - 37.35%, global 42.88% (45.3%)
   * - Metal3
     - 16.70%, global 41.01%
     - 37.60%, global 50.25% (55.9%)
   * - Metal4
     - 18.51%, global 42.76%
     - 41.22%, global 51.86% (57.2%)
   * - Metal5
     - 21.67%, global 41.97%
     - 30.75%, global 50.72% (58.7%)

The kit's deck with its metal-fill and off-grid tables found no fill violation on the whole chip;
its only marker, ``metal1_pin_Offgrid`` on the cells' Metal1 pins, lies on a layer that the fill
does not touch and is not among sign-off's rules. The full deck with the extra rules ran on a 400 um
square of the densest fill and found nothing inside the cut. The whole DRC in sign-off is the
check that counts, and it ran in the release run (runs/release-1.0.rst). The fill's coupling to
the signal wires is not in the extracted parasitics, since sign-off extracts from the database,
which has no fill.

No timing or router violation was left on the routed database, so no ECO stage was needed.

Record
------

A second whole run, ``signoff run signoff/octa_chip.toml --record`` in the project's own checkout
(commit 8fbe60f, the same layout and GDS as the first), wrote runs/signoff.csv with its main
figures: setup +1.0245 ns, hold +0.1313 ns, 35.06 mW, 959,495 um2 of cells, 3.70 m of wire and
49,285 synthesized cells. It compared the locked limits (lock passed) and ended with 28 items
passed, DRC density open as before and the record failing only on its own pending row. The file is
written by sign-off and is not edited by hand.
