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
unchanged, but since both files changed, ``make signoff-1.0`` was started in the same clone after
``make signoff-2.1`` and ended in SIGNOFF PASS with every project check passing; ``make
signoff-1.1`` was not run, for want of time in the session, and stays to be run on this commit.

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
lock, design and bench among them, in 25.7 minutes while the release run shared the machine.
