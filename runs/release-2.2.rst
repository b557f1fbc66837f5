Release 2.2
===========

Release 2.2 is the 133 MHz grade's low-power revision, configuration ``octa_chip_133lp``: release
2.1's sources with the register clock gates of lowpower/, laid out anew with the grade's floorplan,
and constraints that hold transitions to 0.75 ns for data and 0.375 ns for clocks on every clock in
every mode. The power analysis, the fixes and their savings are in runs/power-recovery.rst.

Release runs
------------

One clean clone of the "Release 2.2" commit (21970bc), with an empty build folder, ran the targets
below one after the other. The final DEFs of releases 1.0 and 1.1 were rebuilt in the same clone
beside the first run (``make eco1``).

.. list-table::
   :header-rows: 1

   * - command
     - time (UTC)
     - verdict
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 17:23 to 18:25
     - SIGNOFF FAIL under the release bars: 28 items passed, mutants and electrical failed, as signoff/pending lists them; every project check passed, ``make transitions GRADE=133lp`` too
   * - ``make signoff-2.1``
     - 18:25 to 19:47
     - SIGNOFF PASS (30 items; DRC with 863 rules and density, LVS 25 of 25, record 17 of 17), and every project check passed
   * - ``make signoff-1.0``
     - 19:46 to 21:03
     - SIGNOFF PASS (30 items, record 17 of 17), every project check passed
   * - ``make eco1`` (final DEFs of 1.0 and 1.1)
     - 17:25 to 17:27
     - both DEFs equal release 2.1's record (below)
   * - ``make signoff-1.1`` (the next session, same clone, nothing else changed in it)
     - 21:33 to 22:58 (2026-12-24)
     - SIGNOFF PASS (31 items; DRC 3 of 3 in 4002 s, LVS 25 of 25, mutants 2 of 2, record 17 of 17); every project check passed but the spare distance (311.2 um), which signoff/pending lists; make exited 0

Under ``--release`` nothing may be open, so the two rows of signoff/pending count as failures: the
run's verdict is the development run's SIGNOFF OPEN (runs/power-recovery.rst) under the stricter
bars, with the same items.

.. code-block:: text

   FAIL  electrical   29 of 37 items passed, 552 s
           fail slew/func/slow_1p08V_125C: 11 pins over; worst IO_BOND_u_pad_map_data_2/pad 1.563 ns (at most 0.75)
   FAIL  mutants      1 of 2 items passed, 1164 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  lvs          25 of 25 items passed, 1784 s
   PASS  drc          3 of 3 items passed, 2174 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=20.156 period_ns=7.5 setup_slack_ns=0.99084 hold_slack_ns=0.11865 ...
   SIGNOFF FAIL octa_chip_133lp (not signed off): 28 passed; failed: mutants, electrical; not applicable: frozen, rebuilt, levels, faults

The release run's DRC ran the deck's main rules and density, as sign-off does at a release over
10,000 cells; the development run of the same layout passed the kit's extra rules as well (863
rules and density). Release 2.2's final DEF in the clone (sha256 de330bf0...) equals the development
build's, whose figures the README and the integration notes give.

.. list-table:: Final DEFs in the clone (sha256)
   :header-rows: 1

   * - release
     - final DEF
     - against its record
   * - 1.0
     - 631504e6...
     - equal
   * - 1.1
     - bb742bfe...
     - equal
   * - 2.1
     - 2bf3ed95...
     - equal to release 2.1's record
   * - 2.2
     - de330bf0...
     - equal to the development build

Files that releases 1.0 and 1.1 read
------------------------------------

The sign-off runs of release 1.0 (signoff/octa_chip.toml) and release 1.1
(signoff/octa_chip_eco1.toml) read their configuration and the locked limits, design.json (or ECO
1's, made from rtl/, tb/, model/ and eco/), rtl/, tb/, model/, eco/, the constraints func.sdc,
bist.sdc, core_clock.sdc, shift.sdc, capture.sdc and modes/, signoff/pending, runs/signoff.csv, and
the built netlists, DEFs and GDS. Against commit 2132232 only two of these changed: signoff/pending
gained two rows and runs/signoff.csv fifteen, all under ``octa_chip_133lp``. The built DEFs are byte
for byte the same (above). The rows that those runs read as their own are
unchanged, but since both files changed, both targets ran in the same clone: ``make signoff-1.0``
after ``make signoff-2.1``, which ended in SIGNOFF PASS with every project check passing, and
``make signoff-1.1`` in the next session, which ended in SIGNOFF PASS (31 items) with every project
check passing but the spare distance, open as in release 1.1's own record. Its excerpt:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1127 s
   PASS  lvs          25 of 25 items passed, 2079 s
   PASS  drc          3 of 3 items passed, 4002 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_repeat_cycles=3166 bench_stall_cycles=0 synth_cells=49382 ... power_mw=35.015 period_ns=8.503 ...
   SIGNOFF PASS octa_chip-eco1: 31 passed; not applicable: rebuilt, levels, faults
   spare_distance_um 311.2 (limit at most 250, ...storage_q[10][2]... at (2342.9, 803.2)) FAIL
   octa_chip-eco1/check-spares: failed, listed as open in signoff/pending
   make signoff: release 1.1: no step failed that signoff/pending does not list (the sign-off verdict is above)

Transition limits in every mode
-------------------------------

``make transitions GRADE=133lp`` in the release run, with its slow parasitics, worst pins inside the
pad ring (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - clock (limit 0.375)
     - timed data (limit 0.75)
     - untimed (limit 0.75)
   * - ``func``, ``bist``, ``shift``, ``capture``
     - 0.318
     - 0.588
     - 0.707 (``scan_en`` at a FIFO entry gate's ``SCE``)

Release 2.1's final design, with the same check and the revision's constraints, gave 0.296, 0.739
and 1.074 ns, 38 untimed pins over the limit.

Continuous integration
----------------------

``.ci/run`` passed in a clean clone of 21970bc with an empty HOME: 12 of 12 steps, the revision's
lock, design and bench among them, in 25.7 minutes while the release run shared the machine. It
passed again in a clean clone of f7a4a78 (the extended views check), 12 of 12 steps in 24.8
minutes, while ``make signoff-1.1`` shared the machine.

Views
-----

``make views-check`` at commit f7a4a78 read back the hand-off views of all four releases, each made by
``make views`` from the development builds, whose final DEFs equal the release clones' (above). The
check now also reads the CDL with KLayout's netlist reader, the netlist with supply pins with Yosys
beside the one without, and each mode's constraints with the timer on the final netlist, written
out again and compared with the same read of the constraints as signed off. Every release passed
with 14 views and 0 failures, and each reader refused a copy cut to half its length. Release 2.2's
lines:

.. code-block:: text

   views: gds pass, top cell octa_chip, bounding box (0,0;2730,2730) um, equal to the die
   views: lef pass, 2730.0 x 2730.0 um, 49 pins on 65 bond pads, obstructions on Metal1, ..., TopMetal2
   views: liberty pass, 45 pins, 93 arc sets, slowest output map_data[1] at 3.24 ns
   views: spef pass, 60047 nets, every loaded net annotated (686 drivers without loads)
   views: cdl pass, 49 pins, 237021 cells called, every supply pin on its supply (left out, with no CDL cell: bondpad_70x70)
   views: pg.v pass, 163989 cells as in the netlist, 19 ports, 163651 VDD and 163651 VSS pins on their supplies
   views: sdc pass, func_133lp.sdc reads as signed off (4945 lines written, clocks core_clk, link_clk, ring_clk)
   views: sdc pass, shift_133lp.sdc reads as signed off (146 lines written, clocks core_clk)
   views: sdc pass, bist_133lp.sdc reads as signed off (4946 lines written, clocks core_clk, link_clk, ring_clk)
   views: sdc pass, capture_133lp.sdc reads as signed off (146 lines written, clocks core_clk)
   views: corners pass, slowest clock to output 3.24, 1.88, 1.28 ns from slow to fast
   views: damaged sdc refused: ... func_133lp.sdc reads otherwise than constraints/func_133lp.sdc
   views: damaged pg.v refused: ... ERROR: syntax error, unexpected end of file
   views: damaged cdl refused: views: FAIL 79365 cells called, 237021 components with a CDL cell; ...
   views: pass, 14 views read, 0 failures

The CDL holds every component of the final DEF but the 65 bond pads, which are metal alone and have
no CDL cell. The comparison of constraints shows that the copies read as the signed-off files do on
the final netlist; it does not time them.

The electrical item tried again
-------------------------------

The sign-off command (signoff 1.6d) was run again with ``--only electrical`` on release 2.2's final
layout, from a scratch copy of the configuration that was not committed: once with the 11 output
bond pads (``IO_BOND_u_pad_*/pad``) listed under ``[[timing.macro_pin]]``, and once with the bond pad
cell also declared as a ``[[macro]]``. Both runs stopped with the same refusal as before::

   error run: [[timing.macro_pin]] IO_BOND_u_pad_map_data_*/pad matches no macro or pad pin (INSTANCE/PIN)

and the second also failed the macro check for want of a Liberty view and a model of the bond pad,
which the kit does not give. The item stays in signoff/pending with its 'tool:' reason, and ``make
transitions GRADE=133lp`` stands in for every pin inside the pad ring.

The mutants item with more patience
-----------------------------------

Four of the five survivors (3, 4, 28 and 30) leave an empty proof log in the release run: their
proofs end at the prover's CPU limit of 20 s (``prlimit --cpu=20`` in each proof's command line)
undecided, which sign-off counts as surviving. Mutant 12's proof ends with a difference, since its
clock gate runs on the falling edge once the SRAMs are cut out. A scratch copy of the configuration
with ``patience = 5``, which multiplies sign-off's time-outs, was run with ``--only mutants`` on the
development build (427 s): the proofs kept the same 20 s limit and the verdict was unchanged, 25 of
30 with the same five survivors. The configuration was not changed.

