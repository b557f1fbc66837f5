Routing the frozen RTL
======================

The frozen RTL (commit a9ecefb) at the frozen outline had stopped at global routing, with two or
three gcell edges at the buffer channel mouths one track over their adjusted capacity after hold
repair (runs/frozen-outline.rst). Two causes were found and fixed before any further layout run:
the clock tree and the placement density. The flow then routed with no violation.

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
