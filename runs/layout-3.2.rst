Release 3.2 layout
==================

Release 3.2 (configuration ``octa_chip_l17r``) is a new layout of the wide-capture derivative, with release
3.0's constraints, outline, pinout, floorplan, settings and stage scripts, on repaired sources. ``make
l17r-src`` copies release 3.1's patched sources (``build/l17eco2/src``) to ``build/l17r/src`` and applies the
patches in l17r/ in name order. ``make l17r-gds`` then builds the level with ``GRADE=l17r`` in ``build/l17r``.
The first run below was made before the patches were in the tree, on release 3.1's sources, and found the two
flow changes of this level. The release's layout is the second run, on the repaired sources (section Run on the
repaired sources).

SRAM views
----------

The flow platform's copy of the 512x64 SRAM's views differs from the kit's
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``) as follows:

.. list-table::
   :header-rows: 1

   * - view
     - difference
   * - Liberty, slow, typical and fast (-55 C)
     - line 1462 only, ``A_DOUT``'s ``max_capacitance``: ``"6.4e-14"`` in the platform's copy, ``0.064`` in the
       kit's, whose load unit is 1 pF
   * - LEF
     - none
   * - CDL
     - none
   * - GDS
     - the kit's top cell has a boundary rectangle on layer 189/4 over the whole macro that the platform's
       lacks. Every other layer is equal by XOR, with the same cells and texts

Release 3.2's flow reads the kit's LEF and Liberty of the 512x64 SRAM at every corner, while its GDS merge and
CDL still take the platform's copy. The older levels keep the platform's views, so their layouts do not change.
Sign-off takes the 512x64 Liberty from the flow platform and reads it through a copy of its own in which the
limit is 0.064, the kit's value (``build/probe_l17r/liberty``). It therefore holds ``A_DOUT`` to 64 fF once the
``[[timing.macro_pin]]`` entry is gone, which every configuration now leaves out.

Flow changes for this level
---------------------------

The first tree stage did not end. Six loads of the ``test_mode`` net ``_000706_`` lay beyond the 500 um reach of
their driver and more than the reach from their own centre. Each repeater, placed half way to that centre,
left the same six beyond the reach of the next, and the chain closed on (1784, 846) um without end::

  lifted nets: a repeater at (1784, 846) for 6 loads of test_mode_arm497491 beyond 500 um

The run was stopped after 11 minutes and 486,000 repeaters. With ``lifted_arm_split`` set (flow/grade_l17r.tcl),
flow/cts_l17.tcl first halves such loads at the median of their wider spread until each part lies within half
the reach of its centre, and each part gets its own repeater. The stage then ended with 55 repeaters, and three
nets were split (``_000706_`` in four parts). Release 3.0 keeps the setting at 0, under which the loop computes
what it did before.

The global route after the hold and slew repairs then left three vertical gcell edges over the adjusted
capacity by three tracks in all, with free tracks left (GRT-9010), at (1321, 997), (1321, 1436) and
(1991, 1624) um. Metal2 keeps back 0.2 of its capacity in this level instead of 0.25, and no edge is over.

Stages of the first run
-----------------------

Figures from the stage logs of the run of 9f01771's settings on release 3.1's sources (flow, wires estimated or extracted by the flow),
func mode. Cells and utilization from ``make check-util`` on each stage's DEF (without fill and decap).

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ns)
     - setup fast (ns)
     - hold slow (ns)
     - hold fast (ns)
     - overflow
     - router violations
     - antenna nets
     - cells
     - utilization
   * - synthesis
     -
     -
     -
     -
     -
     -
     -
     - 53,028
     -
   * - placement
     - +0.171
     - +4.263
     - -0.700
     - -0.291
     -
     -
     -
     - 63,418
     - 50.43%
   * - tree, repaired
     - +0.686
     - +4.404
     - +0.236
     - +0.100
     -
     -
     -
     -
     -
   * - tree, long arms
     - +0.683
     - +4.403
     - +0.236
     - +0.100
     -
     -
     -
     - 66,687
     - 51.71%
   * - global route, repaired
     - +0.858
     - +4.482
     - +0.312
     - +0.101
     - 0
     -
     - 0
     - 67,584
     - 51.92%
   * - detailed route
     - see below
     - see below
     - see below
     - see below
     -
     - 0
     - 0
     - 68,617
     - 52.13%
   * - final
     - +0.268
     - +3.889
     - +0.320
     - +0.131
     -
     - 0
     - 0
     - 68,617
     - 52.13%

The test modes' worst hold at the final stage is +0.131 ns (shift and capture, fast). The routed stage's own
report reads func at -49.792 ns of setup, because the slew ECO lifts the case analysis on ``test_mode`` and
``scan_en`` before it and the report follows it. Release 3.0's routed stage, rebuilt in the same session,
reads the same -49.792 ns. The final stage reads the constraints again. Decap took 70.0%
of the free row space (110,356 cells). The final stage found every net whole in its extraction, and the spares
keep 175.1 um, 230.3 um with one group out of service.

Run on the repaired sources
---------------------------

The run on the repaired sources (commit afe2535's settings, ``make l17r-gds`` with 6 threads) stopped at its
first global route: one vertical gcell edge at (1991, 1156) um, on the correlator region's east side, was over
its adjusted capacity by one track with free tracks left::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  Error: groute.tcl, 21 global route: overflow, see build/l17r/flow/groute_congestion.rpt

Metal2 now keeps back 0.15 of its capacity (flow/grade_l17r.tcl), and the run reached the final GDS with no
overflow, no router violation, antenna or wiring fault, and every net whole in the extraction.

.. list-table:: Stage figures of the run on the repaired sources (flow), func mode
   :header-rows: 1

   * - stage
     - setup slow (ns)
     - setup fast (ns)
     - hold slow (ns)
     - hold fast (ns)
   * - placement
     - +0.187
     - +4.353
     - -0.695
     - -0.289
   * - tree, repaired
     - +0.751
     - +4.404
     - +0.169
     - +0.100
   * - tree, long arms
     - +0.751
     - +4.404
     - +0.121
     - +0.100
   * - global route, repaired
     - +0.665
     - +4.424
     - +0.213
     - +0.100
   * - final
     - +0.479
     - +4.371
     - +0.323
     - +0.133

Synthesis gave 53,367 cells. Decap took 70.0% of the free row space (109,558 cells), and the spares keep
179.8 um, 231.6 um with one group out of service. ``make sram-loads GRADE=l17r`` on this run: 448 ``A_DOUT``
pins, worst 6.1 fF at placement and the tree, 6.8 fF at route and final (``u_buf0_hi`` ``A_DOUT[61]``), none over
64 fF. The sign-off figures of this layout are in runs/release-3.2.rst.

Transition ECO after the long arms
----------------------------------

The development sign-off of that layout (``make signoff SIGNOFF_ARGS=--record``) found three pins over the
0.75 ns data limit at the slow corner in every mode, besides the bond pads that signoff/pending lists:

.. code-block:: text

   rebuffer7360/A                                          0.750000    0.802005   -0.052005 (VIOLATED)
   u_core.u_buffers.u_buf1_lo.rdata[57]$_DFF_PN0_/SCD      0.750000    0.789908   -0.039908 (VIOLATED)
   u_core.u_buffers.u_buf1_lo.rdata[55]$_DFF_PN0_/Q        0.750000    0.789857   -0.039857 (VIOLATED)

All three lie on the net of ``u_buf1_lo``'s capture register ``rdata[55]`` (``sg13g2_sdfrbpq_1``), which feeds
the next register's scan input and a buffer 215 um south, over 524 um of wire. The route stage's transition ECO
had read 19 nets over its target of 0.637 ns and not this one. Read on the routed database after the long arms,
the flow's extraction gives 0.708 ns, and 0.711 ns after decap, so the net came out slower once the ECO's and the
arms' nets had been routed again round it. With ``arms_slew_eco`` (flow/grade_l17r.tcl) the arms stage runs the
same ECO once more before decap:

.. code-block:: text

   slew eco: 1 nets over 0.637 ns on the extracted wires
   slew eco: u_core.u_buffers.u_buf1_lo.rdata\[55\]$_DFF_PN0_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, its net ... at 0.708 ns
   slew eco: 3 cells resized or moved, 10 nets routed again
   slew eco: 0 nets over 0.750 ns after it

The flow's final figures are unchanged (setup +0.479 ns slow, hold +0.133 ns fast). Sign-off's timing group on
the mended layout (``--only timing``) leaves the electrical check open on the 11 listed bond pads alone, with
setup +0.753 ns and hold +0.112 ns, and ``make transitions GRADE=l17r`` on its slow parasitics passes every mode
(worst clock pin 0.315 ns, timed data 0.711 ns, untimed 0.709 ns). Release 3.0 keeps the setting at 0; its final
DEF rebuilt after the change equals its record (dd66b042adaa).

SRAM read data loads of the first run
-------------------------------------

``make sram-loads GRADE=l17r`` gives every ``A_DOUT`` pin's load at the slow corner. Each of the 448 pins drives
one capture register placed at its macro's pin edge, 15 to 20 um away.

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - worst load (fF)
     - pin
     - over 64 fF
   * - placement
     - estimated from the placement
     - 6.1
     - ``u_buf0_hi`` ``A_DOUT[31]``
     - 0
   * - tree
     - estimated from the placement
     - 6.1
     - ``u_buf0_hi`` ``A_DOUT[31]``
     - 0
   * - detailed route
     - extracted by the flow
     - 7.2
     - ``u_buf1_hi`` ``A_DOUT[47]``
     - 0
   * - final
     - extracted by the flow
     - 7.2
     - ``u_buf1_hi`` ``A_DOUT[47]``
     - 0
   * - final
     - sign-off's slow parasitics (``build/probe_l17r``)
     - 7.7
     - ``u_buf1_hi`` ``A_DOUT[47]``
     - 0

The ten worst on sign-off's parasitics::

  u_core.u_buffers.u_buf1_hi.u_macro/A_DOUT[47]    7.7 fF (wire    5.1), 1 load(s), farthest    19.4 um away
  u_core.u_map.u_map_lo.u_macro/A_DOUT[1]         7.2 fF (wire    4.6), 1 load(s), farthest    17.5 um away
  u_core.u_map.u_map_hi.u_macro/A_DOUT[5]         7.1 fF (wire    4.5), 1 load(s), farthest    19.7 um away
  u_core.u_buffers.u_buf2_hi.u_macro/A_DOUT[7]    7.0 fF (wire    4.4), 1 load(s), farthest    19.9 um away
  u_core.u_buffers.u_buf2_hi.u_macro/A_DOUT[57]    7.0 fF (wire    4.4), 1 load(s), farthest    19.5 um away
  u_core.u_buffers.u_buf0_lo.u_macro/A_DOUT[51]    7.0 fF (wire    4.3), 1 load(s), farthest    17.4 um away
  u_core.u_buffers.u_buf2_hi.u_macro/A_DOUT[25]    6.9 fF (wire    4.3), 1 load(s), farthest    19.7 um away
  u_core.u_buffers.u_buf1_hi.u_macro/A_DOUT[25]    6.9 fF (wire    4.2), 1 load(s), farthest    19.2 um away
  u_core.u_buffers.u_buf0_lo.u_macro/A_DOUT[37]    6.9 fF (wire    4.2), 1 load(s), farthest    17.5 um away
  u_core.u_buffers.u_buf2_hi.u_macro/A_DOUT[47]    6.8 fF (wire    4.2), 1 load(s), farthest    19.9 um away

No load comes near the limit, so the flow needed no change for it. The target was seen to fail on a copy of the
placed DEF with the capture register of ``u_buf0_hi`` ``A_DOUT[31]`` moved 2.1 mm away (367.3 fF, exit 2).

Sign-off's timing group
-----------------------

``signoff run signoff/octa_chip_l17r.toml --only timing --out build/probe_l17r -j 4`` on the final layout ended
in SIGNOFF FAIL with parasitics, slack, corners, constrained, clocks, exceptions and sdc passed and electrical
failed on slew alone::

  fail slew/func/slow_1p08V_125C: 11 pins over; worst IO_BOND_u_pad_map_valid/pad 1.563 ns (at most 0.75)
  pass capacitance/func/fast_1p32V_m40C: 0 pins over; worst u_core.u_buffers.u_buf1_hi.u_macro/A_DOUT[47] 7.025 fF (at most 64)
  pass fanout/func/slow_1p08V_125C: 0 pins over; worst _045669_/Y 8 (at most 8)

The slew items are the 11 output bond pads on the 5 pF board net in every mode at the slow and typical corners,
the fault of the check that signoff/pending lists for releases 2.2 to 3.1. At the slow and typical corners the
worst capacitance is the output pads' listed board load (5,000 fF within their 15,000 fF tables), and no
``A_DOUT`` pin is over its limit at any corner. Setup is +0.734 ns (func, slow) and hold +0.119 ns (fast),
against +0.905 ns and +0.128 ns in release 3.1.

Older releases
--------------

Each older release's final layout was built in turn after release 3.2's (``make final``, ``eco1``, ``g133``,
``g133lp``, ``l17``, ``eco2``), and the timing group of its own configuration, without the ``A_DOUT`` entry, was
run with ``-j 8`` and its own ``--out`` (``build/probe_1.0`` to ``build/probe_3.1``). Every final DEF equals
its record in runs/release-3.1.rst, release 3.0's included after the change to flow/cts_l17.tcl. The loads on
sign-off's slow parasitics are from ``make sram-loads`` with ``LOADS_SPEF``.

.. list-table::
   :header-rows: 1

   * - release
     - final DEF (sha256)
     - worst ``A_DOUT``, slow (fF)
     - worst ``A_DOUT``, sign-off fast (fF)
     - over 64 fF
     - timing group
     - setup, hold (ns)
   * - 1.0
     - 631504e67a20..., equal
     - 7.0 (``u_buf1_hi`` ``A_DOUT[57]``)
     - 6.459
     - 0
     - 8 of 8 passed
     - +1.0245, +0.1313
   * - 1.1
     - bb742bfe91ce..., equal
     - 7.0 (``u_buf1_hi`` ``A_DOUT[57]``)
     - 6.459
     - 0
     - 8 of 8 passed
     - +0.9996, +0.1313
   * - 2.1
     - 2bf3ed957fe2..., equal
     - 6.8 (``u_map_lo`` ``A_DOUT[11]``)
     - 6.284
     - 0
     - 8 of 8 passed
     - +0.9814, +0.1131
   * - 2.2
     - de330bf0bae7..., equal
     - 6.3 (``u_map_hi`` ``A_DOUT[5]``)
     - 5.908
     - 0
     - 7 passed, electrical open
     - +0.9908, +0.1187
   * - 3.0
     - dd66b042adaa..., equal
     - 7.6 (``u_buf0_hi`` ``A_DOUT[5]``)
     - 6.919
     - 0
     - 7 passed, electrical open
     - +0.9052, +0.1275
   * - 3.1
     - f429fb775e3d..., equal
     - 7.6 (``u_buf0_hi`` ``A_DOUT[5]``)
     - 6.919
     - 0
     - 7 passed, electrical open
     - +0.9052, +0.1276

Every ``A_DOUT`` load of every release is within 64 fF, so removing the entry changes no item's verdict. In
releases 2.2, 3.0 and 3.1 electrical is open on the same 11 output bond pads' slew that signoff/pending lists,
and nothing else in the group failed. The figures that runs/signoff.csv holds for each release (setup and hold
slack, period, timed and excepted endpoints, exceptions, longest maximum delay) are equal to its record. No run
that keeps the entry was made beside these, so the group's items were compared with the records and with
signoff/pending, not line by line.

Make commands of the older releases
-----------------------------------

``make -n -B`` of ``final``, ``gds``, ``eco1``, ``eco1-gds``, ``GRADE=133 final`` and ``gds``, ``g133``,
``GRADE=133lp final`` and ``gds``, ``g133lp``, ``GRADE=l17 final`` and ``gds``, ``l17``, ``l17-gds``, ``eco2``,
``eco2-gds`` and ``eco2-synth`` prints the same commands as at f066fd7. ``make -n -B signoff-3.1`` prints
f066fd7's ``make signoff`` but for the target's name in make's closing error, and ``checks-3.1`` is
unchanged. ``views`` and ``views-check`` add release 3.2's sub-make.

Not run
-------

``make transitions GRADE=l17r`` with ``TRANS_SPEF`` on the timing group's slow parasitics passed in every mode at
the final stage: worst clock pin 0.268 ns, timed data 0.651 ns and untimed 0.749 ns (an ``SCE`` pin of
``u_link_rx.data_q[16]``), 1 ps under the limit. signoff/pending lists the bond pads' slew for
``octa_chip_l17r`` as for release 3.1, with this target standing in.

No whole sign-off of release 3.2 was run, so runs/signoff.csv has no row of ``octa_chip_l17r`` and its record
check would fail, and signoff/pending holds no row for its mutants. Its project checks, views and the bench of
its patched sources were not run.
