The wide-capture derivative
===========================

Release 3.0 (configuration ``octa_chip_l17``) is release 2.2 with ``LAGS`` 17, which widens the
capture range from plus or minus 6 to plus or minus 8 pixels (plan, section Wide-capture derivative).
This record holds the derivative's first synthesis, the derivation of its outline, its floorplan and
closure runs, and the testbench's drift results. Its release runs are in runs/release-3.0.rst.

Sources
-------

``make l17-src`` copies release 2.2's RTL (ECO 1's sources with the low-power patch) and ECO 1's
testbench and model to ``build/l17/src`` and applies the two patches in l17/:

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - reason
   * - 1-lags-17-rtl.patch
     - ``LAGS`` 17 at the top of ``octa_chip``
     - the lag count; no other RTL change
   * - 2-lags-17-bench.patch
     - the testbench package's ``LAGS`` at 17
     - the bench must match the design's lag count
   * -
     - ``registration`` also sends two blocks of drifts at and past the edge lag (7.75, 8, -8, 9, -7.75,
       -9, 8.5 and -8.5 pixels per repeat), checks the model's shift of the 7.75-pixel cases against
       the true shift within half a pixel, the 8-pixel cases at exactly the edge lag with the layer on
       one map pixel, and the cases past 8 at the edge lag with the layer still at its own depth
     - DR-14 (design review)
   * -
     - ``static_map`` also sends four blocks in which repeat 1 of a block whose repeat 0 has short
       A-lines writes a repeat buffer in the cycle of a read of the pass before it
     - control mutant 93, which survived the bench at 17 lags

Sign-off's design check takes at most 12 testbench runs, which release 2.2's bench already has, so
the added stimuli extend two of them rather than add runs of their own. The patched bench passes all
12 runs at 7.5 ns (sign-off's bench item, 17 of 17 items, and the release run) and at 8.503 ns
(``make l17-bench-8503``, runs/release-3.0.rst).

First synthesis
---------------

DR-15 of the design review. Both netlists come from the project's synthesis with the same settings
and constraints (``make l17-synth`` and ``make g133lp-synth``); logic cells leave out buffers, ties,
pads and macros.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2 (13 lags)
     - release 3.0 (17 lags)
     - difference
   * - logic cells
     - 45,211
     - 51,089
     - +5,878 (+13.0%)
   * - all cells
     - 46,916
     - 52,983
     - +6,067
   * - registers
     - 7,256
     - 7,787
     - +531
   * - logic area
     - 716,023 um2
     - 793,397 um2
     - +77,374 um2

The plan's estimate was about 49,300 logic cells, release 2.2 plus the 4,093 that four lags added in
the first synthesis's lag table (runs/lags.rst). The derivative has 1,789 more. The four
multiply-accumulates cost more with release 2.2's register clock gates and keep-register policy
than in the table's synthesis, which had neither. The locked ceiling is 62,000.

Outline
-------

The outline was derived from this level's first placement, in a square core of 2020 um, the plan's
estimate. The placement's standard cells were grown by release 2.2's own share from placement to the
final layout (``make check-util`` on each DEF):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells at the first placement
     - 62,786 cells, 1,002,443 um2
   * - release 2.2, placement to final layout
     - 909,833 to 970,049 um2 (x 1.0662)
   * - standard cells expected in the final layout
     - 1,068,788 um2
   * - macros (six 512 x 64 and two 512 x 32 SRAMs)
     - 1,060,054 um2
   * - square core at 52%
     - 2023.3 um, set at 2023.5 um (2023.68 x 2026.08 um on the sites and rows)
   * - die, with the pad ring 140 um in and the core 60 um inside the pads
     - 2787 x 2787 um (7,767,369 um2), the level's goal on ``die_area_um2``
   * - final layout
     - 52.24% (1,081,678 um2 of cells, ``make check-util``, band 51 to 53%)

The 65 pads keep their sides and order and are spread along the longer sides by the floorplan script:
the west side's pitch grows from 95 to 97 or 98 um, the north side's from 104 to 107 um and more, the
east side's from 139 to 143 um and the south side's from 174 to 179 um. The pad check passes
(``make check-pads``), and the integration notes give the positions (section Release 3.0).

Floorplan
---------

The first layout in this outline had no placement constraint on the correlator, as in release 2.2.
Its registers (the unit's cells that keep their names) gathered in the north half of the compute
region and against the mouth of ``u_buf0``'s channel, where the read buses leave the buffer column
(``scripts/unit_place.tcl``, which fails where a register lies within 100 um of a mouth):

.. list-table::
   :header-rows: 1

   * - layout
     - correlator registers, centre (um)
     - within 100 um of a mouth (``u_buf0``, ``u_buf1``, ``u_buf2``)
   * - release 2.2
     - (1751, 1911)
     - 52, 0, 0
   * - 17 lags, no region
     - (1776, 1908)
     - 76, 1, 0
   * - 17 lags, correlator region
     - (1769, 1389); the compute region's middle is (1858, 1395)
     - 0, 0, 0 (nearest 118.8 um)

A region with the correlator's 2,328 registers alone put them in the band but left its logic outside,
since a region keeps other cells out of its boxes, and the spare groups could not be placed inside it
(a cell 254 um from the nearest group). The region therefore takes the registers and the 22,881 cells
that lie on a path from one correlator register to another, is sized from their area at a density of
0.45, and is released after detailed placement (flow/grid_l17.tcl, flow/place_l17.tcl).

The mouths were read by routing the tree stage's layout again with the flow's layer adjustments and
with 0.1 and 0.2 more of every layer's capacity kept back (``make congestion``), counting the gcell
edges over capacity within 150 um of a mouth and elsewhere. With the flow's own adjustments no edge
is over at either mouth in any layout of the derivative:

.. list-table::
   :header-rows: 1

   * - layout (tree stage)
     - flow's adjustments
     - 0.1 more
     - 0.2 more: near a mouth, elsewhere
   * - release 2.2
     - 0
     - 0
     - 14 edges (17 tracks), 0
   * - 17 lags, no region
     - 0 near, 1 edge elsewhere
     - 0 near, 1 elsewhere
     - 15 edges (18 tracks), 14 edges (15 tracks)
   * - 17 lags, correlator region, the release layout
     - 0
     - 0 near, 4 elsewhere
     - 4 edges (5 tracks), 16 edges (18 tracks)

The region takes most of the load off the mouths. What is left runs north and south along the
column's east edge between the mouths, in the 110 um strip that the region leaves to the rest of the
logic (runs/octa_chip_l17_congestion.png, with release 2.2's in runs/octa_chip_133lp_congestion.png).
The final global route of the release layout has no edge over capacity, and its detailed route no
violation.

Closure runs
------------

Each run rebuilt the stages after the one that changed (``make l17``, about 4 minutes on 8 threads).
Setup slack is at the slow corner in ``func``, hold at the fast corner over every mode; sign-off's
figures come from ``signoff run signoff/octa_chip_l17.toml --only slack,electrical`` on the final
layout, transitions from ``make transitions GRADE=l17`` on that run's slow parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - setup, flow / sign-off (ns)
     - hold, sign-off (ns)
     - transitions over a limit
     - what it showed
   * - core of 2023.5 um, no region
     - +0.094 / +0.750
     - +0.124
     - not read
     - the flow's worst path is ``link_data[11]``, whose hold chain took two more delay cells at global
       route; the correlator at ``u_buf0``'s mouth
   * - correlator region
     - +0.686 / +0.583
     - +0.125
     - clock 2 pins (0.433 ns), untimed 7 pins (1.276 ns)
     - the worst path an asynchronous reset, through 60 buffers to the ring; three ``scan_en`` nets to the
       buffer SRAMs' clock gates of 1 to 1.7 mm and one 1.2 mm arm of the core tree from a ``buf_8``
   * - repeaters on the test pins' arms over 500 um and the tree's long arms at the root's size, at the
       tree stage (flow/cts_l17.tcl)
     - global route failed
     -
     -
     - one vertical gcell edge at (1343, 990) um one track over, east of the column between two mouths,
       where releases 2.1 and 2.2 met the same in trials
   * - and Metal2 keeping back 0.25 instead of 0.3
     - +0.847 / +0.905
     - +0.128
     - untimed 2 pins (0.774 ns)
     - a ``scan_en`` net with loads in the column's channels routed 1.7 mm round the SRAMs for a span of
       0.58 mm, and an inverter of a later repair driving a 0.9 mm net
   * - and repeaters on the test pins' nets routed over 800 um, on the routed database (flow/arms_l17.tcl)
     - +0.847 / +0.905
     - +0.128
     - none (clock 0.299, timed data 0.678, untimed 0.700 ns)
     - the layout of the first "Release 3.0" commit (e15c4be), whose release run failed sign-off's
       parasitics item on one spare tie net that the extraction read open (runs/release-3.0.rst)
   * - and the final stage's extraction check, which routed that net again (flow/reroute_l17.tcl), the
       release layout
     - +0.847 / +0.905
     - +0.128
     - none
     - parasitics, slack, routing and antenna pass (``--only`` run)

The flow's own extraction read the nets that sign-off's found over the limits well under them (the
0.774 ns net at 0.578 ns, and the clock arm at 0.39 ns at global route but under the limit at the
final stage), so the fixes go by length rather than by the flow's transitions. The routed ECO split
29, 17 and 16 nets in its three rounds and stopped with 16 nets still routed over 800 um, where a
repeater half way to a load in a channel leaves the detour round the SRAMs; sign-off's parasitics
read all of them under the limit. The ECO is bounded at three rounds for that reason.

The worst path of the release layout is ``u_corr.start_half_q`` to ``u_corr.g_mac[4].sum_q[35]``
(+0.905 ns at the slow corner): the single register that starts each A-line's sums drives 634 loads
through its buffer tree and reaches the 36-bit accumulators' clear.

DR-13 of the design review, ``make start-slack GRADE=l17`` at the slow corner in ``func`` (the first
placement with wires estimated from it and ideal clocks, the final layout with sign-off's
parasitics):

.. list-table::
   :header-rows: 1

   * - path from
     - loads behind the buffers
     - release 2.2, first placement
     - first placement, no region
     - first placement, region
     - final layout
   * - the sample copies (``g_fanout[*].cur_copy_q``)
     - 5,767
     - +0.351
     - +0.541
     - +0.628
     - +0.916
   * - ``start_half_q``
     - 634
     - +0.530
     - +0.667
     - +0.323
     - +0.905, the chip's worst path
   * - ``end_sum_q``
     - 1,226
     - +3.049
     - +2.480
     - +3.300
     - +3.111
   * - the core stream reset (``u_core_stream_rst_sync``)
     - through its bypass multiplexer
     - +2.420
     - +1.875
     - +0.996
     - +1.552

None of the paths was short of margin at the first placement, so the copies and controls keep
release 2.2's structure and the RTL changes only in ``LAGS``.

Drift results
-------------

DR-14 of the design review and the plan's capture range. The testbench's ``registration`` run at 17
lags (release layout's RTL, 7.5 ns) compares every map with the model, and checks the model's shift
against the true drift:

.. list-table::
   :header-rows: 1

   * - steady drift per repeat (pixels)
     - shift registered (1/32 pixel)
     - against the true shift
     - the decorrelating layer
   * - 8 (``registration``'s drift block) and +8, -8 (added)
     - -256 and +256, the edge lag
     - exact
     - on one map pixel
   * - 7.75 and -7.75
     - -256 and +256
     - 0.25 pixel, within the half pixel that the plan states beyond 7.5 pixels
     - in the map as the model gives it
   * - 8.5 and -8.5
     - -256 and +256
     - 0.5 pixel a pair
     - spread over 2 pixels, and its own pixel reads at least 100
   * - 9 and -9
     - -256 and +256
     - 1 pixel a pair
     - spread over 4 pixels, and its own pixel reads at least 100

``make drift-error`` measures the fit on the reference model alone, and on static tissue at 13 and 17
lags. Up to 7.48 pixels the error is at most 0.09 pixel (0.0625 on the quarter-pixel table), from
7.48 to 7.5 it reaches 0.51 once the edge lag wins, from 7.5 to 8.5 it is at most 0.5, and past that
the edge lag holds. The 8-pixel case against the same scene without drift (64 A-lines, 13,056 map
pixels):

.. list-table::
   :header-rows: 1

   * - item
     - 13 lags
     - 17 lags
   * - shifts registered
     - -192 to +192, wrong lags of either sign
     - -256, exactly the drift
   * - map pixels that differ from static tissue
     - 13,054
     - 31, each on the layer, about 6 counts
   * - mean difference of the map byte
     - 16.9
     - 0.013
   * - map pixels of the layer
     - 24 to 108
     - 1

The map of the 8-pixel case equals the model's at both lag counts; at 13 lags the case lies outside
the capture range and decorrelates falsely, at 17 lags inside it. The shift checks act on the model,
which the bench holds the chip's maps to bit for bit, and not on a probe of the chip's own shift.

Link run
--------

DR-12 of the design review. The pass of a pair takes 3,184 core cycles at 17 lags (the workload run's
``repeat_cycles``, 3,168 at 13 lags), and the link run's block of short A-lines arrives sooner than
the passes end once the core period is long enough. ``make l17-bench-periods`` runs the link run of
the derivative's bench at each period. The 13-lag column is release 2.2's sources run the same way
with the simulator, at the four periods shown, outside a make target:

.. list-table::
   :header-rows: 1

   * - core period (ns)
     - 17 lags
     - 13 lags (release 2.2)
   * - 7.5, 8.503, 9.0, 9.2, 9.4, 9.5
     - pass
     - not run
   * - 9.6
     - pass
     - pass
   * - 9.62
     - pass
     - not run
   * - 9.64
     - fails, ``overrun`` after the short A-lines
     - not run
   * - 9.65
     - not run
     - pass
   * - 9.7, 9.75
     - not run
     - fails, ``overrun`` after the short A-lines
   * - 9.8
     - fails
     - not run
   * - 12.4, the interface's bound
     - fails
     - fails (release 2.2's record)

The highest passing period is 9.62 ns at 17 lags (9.64 ns fails), against at least 9.65 ns at 13 lags
(9.7 ns fails), which the interface specification gave as 9.6 ns from a coarser sweep. Every failure is
the ``overrun`` flag that the interface specifies for a repeat that arrives before the passes end.
The workload run, of full A-lines, passes at the interface's bound of 12.4 ns at 17 lags with 3,179 core
cycles for the passes of a pair and no stall (same target).

Coverage and mutants
--------------------

Sign-off's mutation item on the derivative, with its bench before the ``static_map`` addition, caught
25 of the 30 mutants of the "all" draw (83.3% against 85%) and 18 of the 20 of the control draw
(development run). The same five mutants of the "all" draw survive as in release 2.2. Each hand-made
copy of a survivor passed all 12 runs, so the copies match sign-off's mutants, and each was then
looked at for an input sequence that shows it at a port (tests/l17/mutants/README.rst):

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - outcome
   * - 3 (all)
     - ``u_map.partial_sum`` never reset
     - no sequence: a half-1 result always follows its own half-0 result, and the stream reset clears
       the lanes, ``pass_ctrl`` and ``map_accum`` together (argument, not proved)
   * - 4 (all)
     - ``u_map_lo``'s capture enabled on every BIST cycle
     - no sequence: the capture differs only from a reset to the first BIST read, while the stream is
       held in reset and the BIST reads its own data two edges after its reads (argument)
   * - 12 (all)
     - ``u_map_hi``'s write data gate clocked on the falling edge
     - proved equal at its unit under the assumption that no two map writes come in consecutive cycles,
       which the lanes' two cycles a pixel give; the proof fails without it (``make survivor-proof``)
   * - 29 (all)
     - ``current_read`` stuck at 1 in the buffers' address select
     - no sequence: the address changes only for a macro whose request is low, or between a stream reset
       and the first pass, when nothing is read (argument)
   * - 31 (all)
     - ``u_buf0_lo``'s BIST read enable stuck at 1
     - no sequence: BIST writes become write-throughs, and ``rdata`` loads only on the edge after a
       read (argument)
   * - 93 (control)
     - ``u_buf1_lo.read_q`` stuck at 1
     - killed by the ``static_map`` addition: a write meets a read of the same buffer SRAM, where the
       chip returns the previous word and the mutant the written one
   * - 108 (control)
     - ``hold_count != 4`` stuck at 1
     - no sequence: the fourth hold of a pass stops the correlator's clock with nothing in flight, and
       the next pass clears the count (argument)

Sign-off's prover left survivors 3, 4, 12, 29 and 31 undecided, and the draw may not change, so the
"all" draw stays at 25 of 30 and stands open in signoff/pending. The unit proof of survivor 12 rests on
a latch model of the kit's clock gate and a black box for the SRAM (tests/l17/mutants/README.rst).

The stimulus that kills mutant 93 showed a weakness of the design itself, in every release: when
repeat 0 of a block has short A-lines, the block's repeat 1 can start while the pass of the previous
block's last pair still reads the buffer that repeat 1 is written into. The chip then returns a wrong
map of the previous block without raising ``overrun``; only ``line_length_error`` is set, by the short
A-lines. In a copy of the run without its flat A-lines, 9 map bytes differed from the model, with
``overrun`` at 0. The interface specification stated that a repeat arriving before the passes end
raises ``overrun``, which holds for pairs that are due but not for this write; it now states the case
and what a host must discard (section Core clock). It needs short A-lines, which the chip already
flags, and the RTL is not changed for it in this release.

Development sign-off
--------------------

A whole sign-off run (``signoff run signoff/octa_chip_l17.toml -j 8``, 65.6 minutes) ran on the layout
with the correlator region, before the long-arm repeaters, and with the bench while its drift cases
were still a run of their own. It ended in SIGNOFF FAIL with 26 items passed, DRC (3 of 3 items,
3931 s, 803 markers inside the kit's black boxes where a bond pad meets its I/O cell not counted),
LVS (25 of 25), IR drop (0.227% on each rail), power (22.75 mW), gate-level simulation, equivalence,
crossings, coverage (lines 98.9%, branches 98.1%) and the goals, the die area among them, included.
Four items failed:

- design: 13 bench runs against sign-off's limit of 12, which led to the drift cases joining
  ``registration``;
- mutants: 25 of 30 and 18 of 20, as above;
- electrical: the 11 output bond pads on the 5 pF board net (1.563 ns slow, 1.026 ns typical), the
  same pins and figures as release 2.2's 'tool:' row;
- record: no row of ``octa_chip_l17`` in runs/signoff.csv yet.

Its rtl item passed with a note that 1,244 of 25,397 compare points (registers of the multipliers)
rest on 20,000 random cycles rather than a proof, as release 2.2's did with 974 of 23,804; the
equivalence item, which proves the netlist equal to the RTL, passed. The layout then changed only by
the long-arm repeaters, the clock buffer's size and the Metal2 adjustment, and the release run in
runs/release-3.0.rst is the whole sign-off of the release layout.
