Release 3.1
===========

Release 3.1 is ECO 2 on release 3.0's routed layout, configuration ``octa_chip_l17-eco2``. The change,
its method, its bench cases and its development runs are in runs/eco2.rst.

Release run
-----------

A clean clone of the commit titled "Release 3.1" (408bd59), with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--release`` from 06:54 UTC; it built release 3.0's layout, the ECO's layout,
GDS and reference netlist, and ran the sign-off from 07:06.

It ended in SIGNOFF FAIL under the release bars with 29 items passed, record among them. Mutants and
electrical failed, the two items that signoff/pending lists for ``octa_chip_l17-eco2``, and nothing else
failed:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 399 s
   FAIL  electrical   29 of 37 items passed, 480 s
   PASS  slack        72 of 72 items passed, 490 s
   PASS  power        5 of 5 items passed, 1074 s
   FAIL  mutants      1 of 2 items passed, 1395 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent); ... [open: 25 of 30 ...
   PASS  lvs          25 of 25 items passed, 1776 s
   PASS  drc          3 of 3 items passed, 1869 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=22.631 period_ns=7.5 setup_slack_ns=0.90518 hold_slack_ns=0.12763 ...
   SIGNOFF FAIL octa_chip_l17-eco2 (not signed off): 29 passed; failed: mutants, electrical; not applicable: rebuilt, levels, faults

Its figures equal the development run's on the same layout (runs/eco2.rst, section Closure runs), and
the record item compared them with runs/signoff.csv. The frozen check found no change against release
3.0's final DEF (cells added 23, moved, resized and removed 0). Every project check that followed passed
(to 07:47): utilization 52.24%, decap 70.01%, spares 174.3 um and 232.5 um with group 28 out of
service, the pads, current density (peak 24.4%, a Metal1 finger of VDD), the density windows (lowest
Metal5 30.07%), the reset simulations on the RTL and the netlist from an unknown and a random start,
BIST on the final netlist with all eight signatures equal the model's, the scan shift through the four
chains of 1,936 and 1,937 flops, the transitions of every mode (worst clock pin 0.299 ns, timed data
0.678 ns, untimed 0.700 ns) and the correlator's place. The target itself reports the release as failed,
since the sign-off's exit under the release bars counts the two listed items.

Final DEFs
----------

The make target built release 3.0's final DEF on its way to the ECO's, and the older releases' final
DEFs were rebuilt in the same clone one after the other while the sign-off ran (``make final``,
``make eco1``, ``make g133``, ``make g133lp``, 07:06 to 07:15). Each equals its record, and the ECO's
equals the development build's:

.. list-table:: Final DEFs in the clone of 408bd59 (sha256)
   :header-rows: 1

   * - release
     - DEF
     - record
   * - 1.0
     - 631504e67a20...
     - equal
   * - 1.1
     - bb742bfe91ce...
     - equal
   * - 2.1
     - 2bf3ed957fe2...
     - equal
   * - 2.2
     - de330bf0bae7...
     - equal
   * - 3.0
     - dd66b042adaa...
     - equal
   * - 3.1
     - f429fb775e3d...
     - equal to the development build, whose sign-off runs/eco2.rst records

Files that the older releases' runs read
----------------------------------------

``scripts/run_inputs.py`` compared, in the same clone, every input that the last sign-off run of each
older release lists in its report, by SHA-256: for releases 1.0, 1.1, 2.1 and 2.2 the runs in the clean
clone of 21970bc, for release 3.0 its release run at e9559ad. Every listed input is the same (47 files,
48 for release 1.1 with its reference netlist from ``make eco1-synth``). The configurations, their
included limits and every constraint file are unchanged since e9559ad, and signoff/pending and
runs/signoff.csv changed since then only in rows of ``octa_chip_l17-eco2`` (2 and 16 lines). Between
21970bc and e9559ad they had changed only in rows of ``octa_chip_l17`` (run record Release 3.0). The
GDS, which each report lists, was not compared, since the merge's fill is not written byte for byte the
same twice. No file of the older releases' runs changed other than in rows of ``octa_chip_l17-eco2``,
so their sign-off targets were not run again.

The Makefile changed for the new targets. ``make -n -B`` of every older release's build, checks and
sign-off target gives the commands of e9559ad, ``make signoff-3.0`` those of e9559ad's ``make signoff``,
``make views`` and ``make views-check`` those of e9559ad with release 3.1's added, and
``make l17-bench-8503`` those of e9559ad but for the absolute path of the checkout.

Views
-----

``make views`` wrote the hand-off views of all six releases from the development build, whose final
DEFs equal the release clone's, and ``make views-check`` read each back: 14 views a release, 0 failures,
and every damaged copy refused. Release 3.1's timing models give the slowest clock to output as 3.72,
2.19 and 1.48 ns from the slow to the fast corner, as release 3.0's, and its constraints read back as
signed off in all four modes.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` in a clean clone of 408bd59 passed 16 steps of 16 in 13.3 minutes
(795 s). The steps now include the sources of release 3.1 and its lock, design and bench, beside the
benches of the other five levels.
