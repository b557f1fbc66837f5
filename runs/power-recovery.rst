Power recovery of the 133 MHz grade
===================================

The 133 MHz grade (configuration ``octa_chip_133``, release 2.1) draws 35.86 mW at the typical
corner (1.20 V, 25 C) over the testbench's full-rate workload, which lasts 586,910 ns and takes
21,047 nJ. The core clock runs at 7.5 ns, ``link_clk`` at 20 ns and ``ring_clk`` at 100 ns.

Where the power goes (release 2.1)
----------------------------------

Sign-off 1.6d ran its power and IR checks alone, with an output folder of their own, on release
2.1's final design (built from commit 2132232). Both checks passed, and the verdict is PARTIAL
because no other check ran::

   PASS  power        5 of 5 items passed, 341 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 717 s
           note: the pads' own current is left out
   figures: power_mw=35.861

The IR check found a static drop of 0.382 % (4.59 mV) on VDD and 0.365 % (4.38 mV) on VSS. The
power check annotated all 213,330 of its pins with the workload's activity.

The figures below were made from that output folder (``OUT``) and the grade's final netlist by
scripts/power_breakdown.py, in 8 s::

   python3 scripts/power_breakdown.py OUT build/g133/flow/final.v

A unit is the second level of hierarchy under ``u_core``. Cells that carry no hierarchy in the
layout (synthesized logic, repair, hold and slew buffers, tie cells, antenna diodes) are given the
unit that most of the cells they drive belong to, and failing that the unit of their driver. The
clock network is traced from each clock pad's ``p2c`` through buffers, inverters, the clock muxes and
the clock gates to every register ``CLK`` and SRAM ``A_CLK`` and ``A_BIST_CLK`` pin. At each mux only
the input that the workload selects is followed (``A0``, the mux's own clock, for both). A buffer
that reaches no clock pin counts as logic. A clock cell belongs to the unit whose sinks it drives,
or to the clock trunk when they lie in several units. Every one of the 239,147 instances was placed,
and no register or clock buffer lies off the traced network. The kinds of cell add up to sign-off's
groups exactly: clock network 8.794 mW, registers 19.313 mW (sequential), logic with fill and decap
4.925 mW (combinational), SRAMs 2.764 mW (macro) and pad cells 0.066 mW. The script stops with an
error on an input that is missing or not read whole, and it did so on an ``instances.tsv`` cut short
in the middle of a line and on one cut at a line's end.

.. list-table:: Sign-off's groups
   :header-rows: 1

   * - group
     - mW
     - share (%)
   * - total
     - 35.861
     - 100.0
   * - internal
     - 26.705
     - 74.5
   * - switching
     - 9.065
     - 25.3
   * - leakage
     - 0.091
     - 0.3
   * - clock
     - 8.794
     - 24.5
   * - sequential
     - 19.313
     - 53.9
   * - combinational
     - 4.925
     - 13.7
   * - macro
     - 2.764
     - 7.7
   * - pad
     - 0.066
     - 0.2

The units' shares are in the next table. The reset sequencer and the six reset and stream
synchronizers share one row, and the spare cells draw less than 1 uW.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - clock network
     - registers
     - logic
     - SRAMs
     - pads, fill
     - total
     - share (%)
   * - ``u_buffers``
     - 1.373
     - 5.212
     - 1.067
     - 2.391
     -
     - 10.043
     - 28.0
   * - ``u_pass``
     - 1.183
     - 5.485
     - 0.420
     -
     -
     - 7.088
     - 19.8
   * - ``u_corr``
     - 0.716
     - 1.902
     - 1.323
     -
     -
     - 3.941
     - 11.0
   * - ``u_map``
     - 0.704
     - 1.981
     - 0.115
     - 0.372
     -
     - 3.173
     - 8.8
   * - clock trunk
     - 3.022
     -
     -
     -
     -
     - 3.022
     - 8.4
   * - ``u_link_rx``
     - 0.992
     - 1.688
     - 0.303
     -
     -
     - 2.983
     - 8.3
   * - ``u_lane0``
     - 0.275
     - 0.882
     - 0.745
     -
     -
     - 1.901
     - 5.3
   * - ``u_lane1``
     - 0.118
     - 0.568
     - 0.727
     -
     -
     - 1.413
     - 3.9
   * - ``u_fit``
     - 0.262
     - 1.089
     - 0.008
     -
     -
     - 1.360
     - 3.8
   * - ``u_ring``
     - 0.145
     - 0.401
     - 0.005
     -
     -
     - 0.552
     - 1.5
   * - ``u_bist``
     - 0.002
     - 0.027
     - 0.122
     -
     -
     - 0.151
     - 0.4
   * - reset sequencer and synchronizers
     - 0.001
     - 0.078
     - 0.012
     -
     -
     - 0.091
     - 0.3
   * - fill and decap
     -
     -
     -
     -
     - 0.076
     - 0.076
     - 0.2
   * - pads
     -
     -
     - 0.002
     -
     - 0.066
     - 0.068
     - 0.2
   * - all
     - 8.794
     - 19.313
     - 4.849
     - 2.764
     - 0.142
     - 35.861
     - 100.0

Four clock gates (``sg13g2_slgcp_1``) sit on the core clock. The part of each tree ahead of the
gates is counted from the clock pad, and a gate's own power falls in that part. Levels are the most
buffers, inverters and muxes between the part's start and a sink. Wire capacitance is the sum of the
clock nets' totals in the typical SPEF.

.. list-table:: Clock network
   :header-rows: 1

   * - part
     - buffers
     - levels
     - wire (pF)
     - registers
     - SRAMs
     - tree (mW)
     - sinks (mW)
   * - ``core_clk`` ahead of the gates
     - 453
     - 10
     - 9.99
     - 2,626
     - 8
     - 6.111
     - 16.428
   * - ``link_clk``
     - 172
     - 8
     - 3.19
     - 933
     - 0
     - 1.145
     - 1.712
   * - ``ring_clk``
     - 97
     - 7
     - 2.15
     - 543
     - 0
     - 0.146
     - 0.235
   * - behind ``u_cg_bist``
     - 86
     - 5
     - 2.15
     - 500
     - 0
     - 0.000
     - 0.014
   * - behind ``u_cg_corr``
     - 266
     - 4
     - 4.58
     - 1,800
     - 0
     - 0.675
     - 1.902
   * - behind ``u_cg_lane``
     - 117
     - 5
     - 1.82
     - 674
     - 0
     - 0.531
     - 1.450
   * - behind ``u_cg_map``
     - 27
     - 3
     - 0.38
     - 166
     - 0
     - 0.186
     - 0.336

A gate is open for the share of core cycles given by its ``GCLK`` toggle rate over its ``CLK``
toggle rate. The branch is the buffers and sinks behind the gate. No SRAM sits behind a gate.

.. list-table:: Clock gates
   :header-rows: 1

   * - gate
     - sinks in
     - registers
     - open (%)
     - branch (mW)
   * - ``u_cg_corr``
     - ``u_corr``
     - 1,800
     - 12.46
     - 2.577
   * - ``u_cg_lane``
     - ``u_lane0``, ``u_lane1``
     - 674
     - 23.80
     - 1.981
   * - ``u_cg_map``
     - ``u_map``
     - 166
     - 34.19
     - 0.522
   * - ``u_cg_bist``
     - ``u_bist``
     - 500
     - 0.00
     - 0.014

4,102 of the 7,242 registers are behind no gate, and they draw 15.611 mW of the registers' 19.313
mW. Their change is the mean share of their own clock's cycles in which ``Q`` changes (``Q``
toggles per second over the clock frequency).

.. list-table:: Registers behind no clock gate
   :header-rows: 1

   * - unit
     - registers
     - change (%)
     - mW
   * - ``u_pass``
     - 1,070
     - 4.223
     - 5.485
   * - ``u_buffers``
     - 982
     - 8.635
     - 5.212
   * - ``u_link_rx``
     - 895
     - 3.172
     - 1.688
   * - ``u_map``
     - 329
     - 2.478
     - 1.645
   * - ``u_fit``
     - 223
     - 0.134
     - 1.089
   * - ``u_ring``
     - 574
     - 0.030
     - 0.401
   * - reset sequencer, synchronizers and ``u_bist``
     - 29
     - under 0.02 in each
     - 0.090

.. list-table:: Ungated register banks with the most power
   :header-rows: 1

   * - bank
     - bits
     - clock (MHz)
     - change (%)
     - mW
   * - ``u_link_rx.u_pixel_fifo.storage_q``
     - 800
     - 50.0
     - 1.160
     - 1.382
   * - ``u_pass.line_mean``
     - 168
     - 133.3
     - 0.431
     - 0.778
   * - ``u_map.u_map_fifo.storage_q``
     - 128
     - 133.3
     - 0.005
     - 0.702
   * - ``u_pass.line_length``
     - 108
     - 133.3
     - 0.291
     - 0.583
   * - ``u_pass.write_word``
     - 64
     - 133.3
     - 14.070
     - 0.381
   * - ``u_buffers.u_buf*_lo/hi.wdata_q`` (six banks)
     - 384
     - 133.3
     - 14.070
     - 2.205
   * - ``u_buffers.u_buf*_lo/hi.rdata`` (six banks)
     - 384
     - 133.3
     - 3.24 to 3.29
     - 1.857
   * - ``u_buffers.current_data``
     - 62
     - 133.3
     - 10.103
     - 0.328
   * - ``u_buffers.previous_data``
     - 62
     - 133.3
     - 10.202
     - 0.326
   * - ``u_pass.current_hold``
     - 62
     - 133.3
     - 5.013
     - 0.303

Each SRAM receives all core clock edges. The enables are given as the share of the workload in
which they are high.

.. list-table:: SRAM enables
   :header-rows: 1

   * - SRAM
     - ``A_MEN`` high (%)
     - ``A_BIST_MEN`` high (%)
     - mW
   * - ``u_buffers.u_buf0_lo``, ``u_buf0_hi``
     - 12.431
     - 0.000
     - 0.399 each
   * - ``u_buffers.u_buf1_lo``, ``u_buf1_hi``
     - 12.431
     - 0.000
     - 0.399 each
   * - ``u_buffers.u_buf2_lo``, ``u_buf2_hi``
     - 12.431
     - 0.000
     - 0.399 each
   * - ``u_map.u_map_lo``, ``u_map_hi``
     - 11.777
     - 0.000
     - 0.186 each

.. list-table:: The ten largest instances
   :header-rows: 1

   * - instance
     - cell
     - unit
     - mW
   * - ``u_core.u_buffers.u_buf{0,1,2}_{lo,hi}.u_macro`` (six)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_buffers``
     - 0.399 each
   * - ``u_core.u_map.u_map_{lo,hi}.u_macro`` (two)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``u_map``
     - 0.186 each
   * - ``clkbuf_0_sram_clock``
     - ``sg13g2_buf_16``
     - clock trunk
     - 0.075
   * - ``clkbuf_6_3_0__000458_``
     - ``sg13g2_buf_16``
     - clock trunk
     - 0.066

Registers and the clock network together take 28.1 mW, nearly four fifths of the total, and most
of the registers' share is the power of their clock pins. A register that its clock reaches in each
cycle draws about 5 uW at 133 MHz however little its data changes (``u_fit``'s registers change in
0.13 % of their cycles and draw 4.9 uW each), so the 4,102 ungated registers carry 15.6 mW although
they change in 4 % of their cycles on average. Among the largest are banks that hold state which
changes rarely and that synthesis built with an enable (``$_DFFE_`` in their names): the link FIFO's
800 storage bits (1.16 % of link cycles, 1.38 mW), ``line_mean`` and ``line_length`` in ``u_pass``
(0.43 % and 0.29 %, 1.36 mW together), the map FIFO's 128 storage bits (0.005 %, 0.70 mW), most of
``u_fit``'s 223 registers (0.13 %, 1.09 mW) and the ring's 496-bit chain (0.03 % of ring cycles,
0.21 mW). These point to clock gates on those enables. The trees ahead of the gates (6.11 mW on the
core clock, with 453 buffers, 10 levels and 9.99 pF, and 1.15 mW on the link clock) drive these
registers and the SRAMs. The four gates in place hold their branches to 12 to 34 % of the cycles,
and the BIST branch to none. The SRAMs receive all core clock edges while ``A_MEN`` is high in 12 %
of the workload. The breakdown does not split their 2.76 mW between clock and enable, and glitch
power is left out of the figures above.

The recovery (release 2.2)
--------------------------

One layout carries every fix that the breakdown justified: clock gates on the register banks that
are clocked in each cycle but load in few of them, each gate in place of the bank's hold
multiplexer (lowpower/1-register-clock-gates.patch, the gates are listed in the plan's section
Clocks and clock gates). Every gate is an ``sg13g2_slgcp_1`` with its test enable on ``scan_en``,
its enable is open in reset too, and the tree builder builds the branch behind each gate, so a closed
gate stops its branch as well as its registers. The candidates were judged as follows.

.. list-table::
   :header-rows: 1

   * - candidate
     - decision
     - reason (line of the breakdown above)
   * - register banks with a low-duty enable behind a clock gate
     - kept
     - the ungated registers: 4,102 registers, 15.6 mW, changing in 4 % of their cycles
   * - gates placed and the tree built so that a closed gate stops its branch
     - kept, as the flow's tree builder already builds a branch behind each gate
     - the clock network ahead of the gates: 6.11 mW on the core clock
   * - fewer and better-sized tree buffers
     - not tried
     - the gated branches removed 3.1 mW of clock power with the goal met, and the trunk's buffers
       are sized for the 0.375 ns clock limit
   * - multiplier and accumulator operands held outside valid cycles
     - covered by the lanes' input words, whose gate now holds them between pixels; the correlator
       and lanes keep their unit gates
     - ``u_pass`` lane words 0.679 mW; the lanes' arithmetic is gated at unit level (``u_cg_lane``
       open 23.8 %)
   * - SRAM enables low whenever no access is due
     - already so; the address and data registers ahead of each SRAM now hold between accesses
     - ``A_MEN`` high in 12.4 % (buffers) and 11.8 % (map) of the workload; the macros' clock power is
       zero with ``A_MEN`` low in their views, and their pin power falls once the pins stop moving

Each fix's expected saving was taken before the run from release 2.1's breakdown: the bank's power
times the share of cycles in which its gate would be closed, from the activity of the enable's
source in the same workload, times 0.9, the share of an idle register's power taken at its clock
pin. The measured saving is the bank's power in release 2.1 less its power in the revision's final
layout, from the development sign-off run of the release layout (runs/runs.rst). The revision's first
routed layout, with the same gates, gave the same bank figures within 0.005 mW.

.. list-table:: Register banks, expected and measured saving (mW)
   :header-rows: 1

   * - bank
     - gate open (%)
     - 2.1
     - revision
     - expected
     - measured
   * - pixel FIFO entries (800 bits, link clock)
     - 2.6
     - 1.382
     - 0.554
     - 1.211
     - 0.828
   * - map FIFO entries (128 bits)
     - 0.2
     - 0.702
     - 0.003
     - 0.630
     - 0.699
   * - buffer SRAMs' address registers
     - 12.4
     - 0.303
     - 0.062
     - 0.239
     - 0.241
   * - buffer SRAMs' write data registers
     - 2.6
     - 2.204
     - 0.214
     - 1.932
     - 1.991
   * - buffer SRAMs' read capture registers
     - 9.8
     - 1.857
     - 0.333
     - 1.507
     - 1.524
   * - map SRAMs' address, data and capture registers
     - 11.8
     - 0.724
     - 0.099
     - 0.575
     - 0.625
   * - current and previous stream registers
     - 29.4
     - 0.654
     - 0.334
     - 0.416
     - 0.320
   * - pixel word
     - 15.7
     - 0.284
     - 0.107
     - 0.215
     - 0.177
   * - buffer write word
     - 15.7
     - 0.381
     - 0.123
     - 0.289
     - 0.258
   * - A-line lengths and sum
     - 15.7
     - 0.711
     - 0.190
     - 0.539
     - 0.521
   * - A-line means
     - 15.7
     - 0.778
     - 0.201
     - 0.590
     - 0.577
   * - shifts, cumulative sums and offsets
     - 0.1
     - 0.557
     - 0.051
     - 0.501
     - 0.506
   * - means for the correlation pass
     - 12.5
     - 0.127
     - 0.028
     - 0.100
     - 0.099
   * - held first word
     - 11.8
     - 0.537
     - 0.186
     - 0.427
     - 0.351
   * - lanes' input words, tag and fraction
     - 23.6
     - 0.679
     - 0.292
     - 0.467
     - 0.387
   * - sub-pixel fit (223 registers)
     - 0.9
     - 1.089
     - 0.111
     - 0.972
     - 0.979
   * - total
     -
     - 12.969
     - 2.888
     - 10.61
     - 10.08

The 67 new gates draw 0.157 mW themselves. The pixel FIFO saved less than expected because its
entries' data pins still toggle with the link words, which the estimate left out. Beyond the banks,
the clock network fell from 8.79 to 4.69 mW as the branches behind the closed gates stopped, and the
SRAMs from 2.76 to 1.63 mW once their address and data pins stopped moving between accesses.

.. list-table:: Attempts at the power goal (sign-off's power_mw, at most 30.5 mW)
   :header-rows: 1

   * - attempt
     - layout
     - power_mw
     - result
   * - 1, register clock gates
     - first routed layout of the revision (commit a53ebfe)
     - 21.278
     - met, 9.2 mW under the goal
   * - 1, the same gates, FIFO storage packed
     - release layout (commit e86ec9e's sources, whole development sign-off)
     - 20.156
     - met, 10.3 mW under the goal

One attempt met the goal, so no other was made. The two layouts differ by 1.0 mW, nearly all in
the clock network (5.73 and 4.69 mW): the trees behind the SRAM wrappers' and the stream registers'
gates came out smaller in the release layout (``u_buffers`` 1.02 and 0.60 mW of clock power).

Power after the recovery
------------------------

Sign-off's power check on release 2.2's layout, from the development sign-off run, with
scripts/power_breakdown.py on its output folder and the revision's final netlist.

.. list-table:: Groups (mW)
   :header-rows: 1

   * - group
     - release 2.1
     - release 2.2
     - change
   * - total
     - 35.861
     - 20.156
     - -43.8 %
   * - internal
     - 26.705
     - 13.816
     -
   * - switching
     - 9.065
     - 6.248
     -
   * - leakage
     - 0.091
     - 0.091
     -
   * - clock
     - 8.794 (24.5 %)
     - 4.687 (23.3 %)
     - -46.7 %
   * - sequential
     - 19.313
     - 9.262
     - -52.0 %
   * - combinational
     - 4.925
     - 4.510
     - -8.4 %
   * - macro
     - 2.764
     - 1.632
     - -41.0 %
   * - pad
     - 0.066
     - 0.065
     -
   * - workload energy (nJ, 586,910 ns)
     - 21,047
     - 11,830
     - -43.8 %

.. list-table:: Units (mW, release 2.1 and release 2.2)
   :header-rows: 1

   * - unit
     - clock network
     - registers
     - logic
     - SRAMs
     - total
   * - ``u_buffers``
     - 1.373 / 0.595
     - 5.212 / 1.201
     - 1.067 / 0.787
     - 2.391 / 1.294
     - 10.043 / 3.876
   * - ``u_pass``
     - 1.183 / 0.930
     - 5.485 / 2.614
     - 0.420 / 0.379
     -
     - 7.088 / 3.922
   * - ``u_corr``
     - 0.716 / 0.434
     - 1.902 / 1.891
     - 1.323 / 1.328
     -
     - 3.941 / 3.653
   * - ``u_map``
     - 0.704 / 0.394
     - 1.981 / 0.667
     - 0.115 / 0.121
     - 0.372 / 0.338
     - 3.173 / 1.520
   * - clock trunk
     - 3.022 / 1.762
     -
     -
     -
     - 3.022 / 1.762
   * - ``u_link_rx``
     - 0.992 / 0.190
     - 1.688 / 0.861
     - 0.303 / 0.237
     -
     - 2.983 / 1.289
   * - ``u_lane0``
     - 0.275 / 0.167
     - 0.882 / 0.866
     - 0.745 / 0.724
     -
     - 1.901 / 1.757
   * - ``u_lane1``
     - 0.118 / 0.076
     - 0.568 / 0.562
     - 0.727 / 0.762
     -
     - 1.413 / 1.400
   * - ``u_fit``
     - 0.262 / 0.048
     - 1.089 / 0.111
     - 0.008 / 0.008
     -
     - 1.360 / 0.167
   * - ``u_ring``
     - 0.145 / 0.090
     - 0.401 / 0.396
     - 0.005 / 0.001
     -
     - 0.552 / 0.487
   * - the rest (BIST, reset sequencer, synchronizers, fill, pads)
     -
     -
     -
     -
     - 0.386 / 0.321

The clock network's share stays near a quarter (23.3 %), but of a smaller total: the trunk ahead of
the gates fell from 3.02 to 1.76 mW, since fewer registers hang on it, and the branches behind the
new gates run in 0.2 to 30 % of the cycles. The largest remaining parts are the correlator's 1,800
registers behind its unit gate (1.89 mW, open in 12.5 % of the cycles) and the lanes' arithmetic,
which the revision did not change.

Layout of the revision
----------------------

The revision keeps the grade's floorplan, pads, grid, scan and tree settings (flow/grade_133lp.tcl
over flow/grade_133.tcl). Synthesis gave 45,211 logic cells and 7,256 registers, against 47,312 and
7,242 in release 2.1, as 67 gates and 14 enable registers replace the hold multiplexers of about 3,000
registers. Three changes to the layout settings followed from its runs.

- Global routing. The first two layouts each left one vertical gcell edge one track over the adjusted
  capacity, with free tracks left (GRT-9010), east of a buffer pair's channel mouth: at
  (1318, 1318) um and then (1332, 979) um, where the grade's own trials had met the same edge. The
  gated branches of the SRAMs' address, data and capture registers add clock nets along the
  column's east side there. A fixed count of the router's overflow rounds left the same edge, and a
  region adjustment of Metal2 over the two mouths cut capacity further instead of returning it
  (13 edges over). Metal2 keeping back 0.3 instead of 0.35 left no edge over.
- Transitions on held nets. The revision's check counts the ``scan_en`` and ``test_mode`` nets, which
  every mode holds constant, so the routed ECO reads them with the case analysis lifted, as the
  repair before it does. After one round one ``scan_en`` net (a ``buf_2`` of the repair's chain) was
  still at 0.862 ns, and a second round took it under the limit.
- The FIFO storage is declared packed. Written from sixteen gated clocks, the unpacked array was read
  by sign-off's mutant prover as a memory that it cannot model, which left every survivor untried;
  the packed form reads as plain registers.

Transition limits in every mode
-------------------------------

The revision's constraints put the 0.75 ns data and 0.375 ns clock limits on every clock in every
mode (Timing constraints, section Transition limits of the low-power revision), and ``make
transitions GRADE=133lp`` reads each mode's limits and counts every pin inside the pad ring, the
pins that every mode holds constant included. On release 2.1's final design, with sign-off's slow
parasitics, it failed in every mode: 38 pins on 7 nets of the ``scan_en`` distribution over 0.75 ns
(worst 1.074 ns at ``u_link_rx.data_q[5]`` ``SCE``), while no timed pin of any clock was over
(worst 0.739 ns on data, 0.296 ns on clocks). On release 2.2's final design it passes in every mode,
with the development sign-off run's slow parasitics:

.. list-table:: Worst transitions inside the pad ring, final design, slow corner (ns)
   :header-rows: 1

   * - mode
     - clock (limit 0.375)
     - timed data (limit 0.75)
     - untimed (limit 0.75)
   * - ``func``, ``bist``, ``shift``, ``capture`` (each the same)
     - 0.318, ``clkbuf_leaf_2__000461_`` ``A``
     - 0.588, ``rebuffer9546`` ``A``
     - 0.707, ``u_pixel_fifo.g_entry[15].u_cg_entry`` ``SCE``

The estimates before routing read higher: after the tree, 6 clock pins on 5 nets up to 0.568 ns
and 125 untimed pins up to 1.984 ns (the ``test_mode`` net to the ring clock's multiplexer), which
the repair at global route and the routed ECO's two rounds brought under the limits. The board-side
pins are not counted (worst 2.084 ns at ``u_pad_map_data_2`` ``pad``). Sign-off's electrical check
judges the output bond pads on those board nets against the link and ring clocks' new limit and
fails on them (1.563 ns slow), which stands in signoff/pending.

Current density
---------------

Release 2.1's peak of 53.4 % (``make check-current``) was a Metal1 segment from (527.505, 785.905)
to (527.590, 786.240) um carrying 0.139 mA. Both ends lie in the 0.26 um VDD finger of
``fanout13878``, a ``buf_1`` of the ``scan_en`` repair that draws almost nothing, and the first end is
0.115 um below the rail's lower edge, so the check divides the current by the finger's width rather
than the rail's 0.44 um. The same 0.139 mA continues along the rail at 31.5 %. The rail is fed by the
Metal1 to TopMetal1 via stacks at x 507.6 and 583.2 um (75.6 um pitch), 18.9 um west of the spot, and
the cells between those stacks draw 35.6 uW (0.030 mA), less than in release 2.0 (51.3 uW). The grid
is the same as release 2.0's. The solver's current file does not balance at cell pins (at least
0.138 mA enters the segment's node through a connection that the file does not list), which points
to every pin shape of a cell being tied to one node, so that the rail's current crowds into short
bare pieces and fingers. Release 2.0's worst finger segment carried 0.097 mA, and release 2.1's
largest crossing happened to fall inside a finger. The layout gives no cell to spread out and no
feed to add. On release 2.2's layout the peak is 24.9 %, again on a 0.26 um Metal1 finger of VDD, at
(1326.20, 1277.64) um, and every other layer stays under 10 %.
