Release 3.3 layout
==================

Release 3.3 is laid out anew with release 3.2's flow, outline, pinout, floorplan, constraints and stage
scripts, on release 3.2's sources with l17r/4-start-buffer-rtl.patch (runs/repairs-3.3.rst). ``make
l17r-gds`` builds it with ``GRADE=l17r`` in ``build/l17r``. Synthesis gives 53,410 cells, 51,482 of them
logic and 7,815 registers, against release 3.2's 53,367, 51,388 and 7,815. Three runs were made.

Global route
------------

The first run (f381209) stopped at the first global route of the global-route stage::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  violation type: Vertical congestion
        comment: capacity:4 usage:5 congestion:1
        bbox = (1987.2000, 1152.0000) - (1994.4000, 1159.2000) on Layer -

The edge lies below the SW corner of ``u_map_lo`` (1988.64, 1160.46 um), where about a dozen repair
buffers sit under the macro and their nets climb its west side. It is the edge that release 3.2's first
route also overflowed, by one track, before Metal2 was set to keep back 0.15. The first global route
was repeated on the tree stage's database in a scratch session with the stage's commands:

.. list-table::
   :header-rows: 1

   * - adjustments (Metal2, Metal3, Metal4, Metal5)
     - result
   * - 0.15, 0.15, 0.05, 0 (release 3.2)
     - one edge over by one track, at any of 3 and 8 threads
   * - 0.10, 0.15, 0.05, 0
     - the same edge, still 4 tracks of capacity
   * - 0.15, 0.15, 0, 0
     - no overflow

Metal2 does not set the edge's capacity, so Metal4 keeps back nothing in this level
(flow/grade_l17r.tcl). Region adjustments on the gcell column at the macros' west edge were tried as
well and gave no steady result (the column alone left the edge over, a wider strip passed, and the
strip with Metal4 too left six edges over); they are not used.

Transitions and the via resistance
----------------------------------

The second run (Metal4 at 0) routed with no router violation, and sign-off's timing group on it (``signoff
run --only timing``) passed setup (+0.691 ns) and hold (+0.098 ns) but read 12 pins over the data limit
at the slow corner in every mode: the 11 output bond pads of signoff/pending and ``rebuffer6647/A`` at
0.848 ns. ``make transitions GRADE=l17r`` on that run's parasitics failed as well:

.. code-block:: text

  transitions summary: final func clock 2 pins on 1 nets over 0.375 ns, worst 0.445 ns at clkbuf_leaf_1__000460_/A
  transitions summary: final func data 1 pins on 1 nets over 0.750 ns, worst 0.848 ns at rebuffer6647/A

The data net is a BIST address net (``A_BIST_ADDR[6]`` of ``u_buf2_lo`` and ``u_buf2_hi``), an
``sg13g2_inv_16`` driving two repeaters over 2,192 um of wire; the clock net is an arm of the ring clock's
tree, 1,420 um. The flow's transition ECO reads the extracted wires and works to 0.637 ns, yet it read
these nets at 0.297 ns and 0.276 ns. Sign-off's extraction of the same net holds 0.433 pF and 3,298 ohm.
The platform's wire values, which every stage sources before extraction, set each cut layer to 2 ohm,
a tenth of the 20 ohm of Via1 to Via4 that the technology LEF gives and that sign-off extracts with.
With the LEF's cuts the flow read 0.735 ns and 0.413 ns on the same database.

The third run (5b559cf) keeps the LEF's cut resistance in every estimate and extraction of this level
(``cut_resistance_from_lef``, read by ``read_wire_rc`` in flow/timing.tcl; 0 in every other level). Its
route-stage ECO resized or moved 24 cells for 21 nets read over 0.637 ns, and the ECO after the long arms
3 for 3 nets. On its parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - second run
     - third run
   * - sign-off timing group, setup / hold
     - +0.691 / +0.098 ns
     - +0.738 / +0.119 ns
   * - electrical, slow corner
     - 12 pins over (the 11 bond pads and ``rebuffer6647/A``)
     - the 11 bond pads
   * - transitions, clock / timed data / untimed
     - 0.445 / 0.848 / 0.694 ns
     - 0.341 / 0.720 / 0.702 ns

Release 3.0's final DEF, rebuilt after the flow change with ``make l17``, equals its record
(dd66b042adaa...), so the older levels, which keep the setting at 0, are unchanged by it.

Stages of the release layout
----------------------------

Figures of the third run's stage logs (flow, func and the test modes; hold over every mode).

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ns)
     - setup fast (ns)
     - hold slow (ns)
     - hold fast (ns)
     - overflow
     - router violations
   * - placement
     - +0.187
     - +4.419
     - -0.695
     - -0.289
     -
     -
   * - clock tree, repaired
     - +0.657
     - +4.429
     - +0.131
     - +0.100
     -
     -
   * - global route, repaired
     - +0.741
     - +4.457
     - +0.179
     - +0.100
     - 0
     -
   * - final
     - +0.116 (``link_data`` input ports, flow's budget)
     - +3.869
     - +0.238
     - +0.119
     - 0
     - 0, no antenna net, every net's pins joined in the extraction

The final stage's worst setup paths are the link data inputs through their seven to eight hold delay
cells, which sign-off times with its own port budgets (section Sign-off below).

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 10"`` on the third run's layout (final DEF sha256 5b85fd2d0f89...,
sign-off 1.6d, 23:21 to 00:49 for the sign-off and about 17 minutes of project checks after it)::

  OPEN  electrical   29 of 37 items passed, 1852 s
          fail slew/func/slow_1p08V_125C: 11 pins over; worst IO_BOND_u_pad_link_stall/pad 1.563 ns (at most 0.75) ...
  OPEN  mutants      1 of 2 items passed, 3163 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
  PASS  drc          3 of 3 items passed, 5275 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN octa_chip_l17r (not signed off): 27 passed; open: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record
  make signoff: release 3.2: no step failed that signoff/pending does not list (the sign-off verdict is above)

The last line names the release as the Makefile did when the run started; the target now reports 3.3.
The two open items are the rows of signoff/pending. Mutants' survivors are release 3.0's five (3, 4, 12,
29 and 31), and the control draw's are 93 and 112 (``hold_count != 3'd4`` stuck at 1, numbered 111 in
release 3.2's draw). The electrical check tried again with the bond pads listed under
``[[timing.macro_pin]]`` (a scratch configuration, ``--only electrical``) was refused as before::

  ERROR electrical   0 of 1 items passed, 191 s
          error run: [[timing.macro_pin]] IO_BOND_u_pad_map_data_*/pad matches no macro or pad pin (INSTANCE/PIN)

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.2 (release run)
     - release 3.3 (this run)
   * - setup, slow, func and bist / shift and capture
     - +0.753 / +27.20 ns
     - +0.738 / +27.00 ns
   * - hold, fast / typical / slow
     - +0.112 / +0.188 / +0.308 ns
     - +0.119 / +0.219 / +0.276 ns
   * - transitions, clock / timed data / untimed
     - 0.315 / 0.711 / 0.709 ns
     - 0.341 / 0.720 / 0.702 ns
   * - power, full-rate workload, typical
     - 22.585 mW
     - 23.217 mW
   * - static IR drop, VDD / VSS
     - 0.231% (2.77 mV)
     - 0.259% (3.11 mV) / 0.233% (2.80 mV)
   * - current density, worst
     - 20.5%
     - 19.9% (Metal1 rail of VDD)
   * - cells at synthesis / placed, utilization
     - 53,339 / 69,913, 52.58%
     - 53,382 / 70,309, 52.58%
   * - decap share
     - 69.99%
     - 69.99%
   * - spares, farthest cell / with one group out
     - 179.8 / 231.6 um
     - 173.7 / 231.8 um
   * - lowest 800 um metal window
     - Metal5 30.65%
     - Metal5 29.68%
   * - coverage, lines / branches
     - 98.6% / 97.5%
     - 98.6% / 97.6%
   * - scan chains
     - 1,943 and 3 x 1,944
     - 1,943 and 3 x 1,944
   * - correlator, nearest register to a channel mouth
     - 118.8 um
     - 116.9 um

The workload's power rose by 0.63 mW with the extra repeaters and stronger drivers that the LEF's cut
resistance made the repairs add (wire length 4.65 m against 4.47 m). DRC ran the kit's 863 rules with
density and found nothing; LVS passed 25 of 25 items; the BIST, reset and scan simulations of the final
netlist passed (all 8 signatures equal the model's, no control output unknown after ``rst_n``, four chains
flushed in 3,988 shifts).
