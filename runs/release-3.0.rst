Release 3.0
===========

Release 3.0 is the wide-capture derivative, configuration ``octa_chip_l17``: release 2.2 at 17 lags in an
outline of its own. Its derivation, floorplan, closure runs and drift results are in
runs/wide-capture.rst.

First release run (e15c4be)
---------------------------

A clean clone of the first commit titled "Release 3.0" (e15c4be), with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--release`` from 01:47 to 02:47 UTC; the sign-off itself ran from 02:00.
It ended in SIGNOFF FAIL with 27 items passed. Mutants and electrical failed as signoff/pending lists
them, and one item that it does not list failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 418 s
           fail slow_1p08V_125C: 1 of 68510 loaded nets have no or partial parasitics (unrouted or open?): spare_24_tie_1_low
   FAIL  electrical   29 of 37 items passed, 431 s
   FAIL  mutants      1 of 2 items passed, 1263 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  lvs          25 of 25 items passed, 1847 s
   PASS  drc          3 of 3 items passed, 1906 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=22.627 period_ns=7.5 setup_slack_ns=0.90518 hold_slack_ns=0.1275 ...
   SIGNOFF FAIL octa_chip_l17 (not signed off): 27 passed; failed: mutants, parasitics, electrical

Every project check passed on that layout: utilization 52.24%, decap 69.99%, spares 174.3 um and
232.5 um with group 28 out of service, the pads, density windows (lowest Metal5 30.07%), current
density (peak 24.4%), the reset, BIST and scan simulations, ``make transitions GRADE=l17`` and the
correlator's place. The extracted net had its tie cell on one side and five spare inputs on the other,
while LVS, the router and the flow's wiring check found it whole; the same extraction of the final DEF
(OpenRCX with the kit's rules) gave the same split, and the net routed again read whole. Commit de62395
added that extraction to the derivative's final stage, which now routes such a net again and fails if
one is left. The second commit titled "Release 3.0" (e9559ad) carries it.

The final DEFs of the older releases, rebuilt in the same clone one after the other while the sign-off
ran (``make final``, ``make eco1``, ``make g133``, ``make g133lp``, 02:00 to 02:10), equal their records:

.. list-table:: Final DEFs in the clone of e15c4be (sha256)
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
   * - 3.0 (before the rerouted net)
     - 64ed128a0c75..., equal to the development build
     -

Release run (e9559ad)
---------------------

A clean clone of the second commit titled "Release 3.0" (e9559ad), with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--release`` from 03:04 UTC; the derivative's final stage routed the same
spare tie net again and found every net whole, and the sign-off itself ran from 03:15 to 03:47. It
ended in SIGNOFF FAIL under the release bars with 28 items passed and only the two items that
signoff/pending lists failed, as release 2.2's did:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 452 s
   FAIL  electrical   29 of 37 items passed, 454 s
           fail slew/func/slow_1p08V_125C: 11 pins over; worst IO_BOND_u_pad_map_valid/pad 1.563 ns (at most 0.75)
   PASS  slack        72 of 72 items passed, 463 s
   PASS  power        5 of 5 items passed, 941 s
   PASS  gatesim      24 of 24 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1217 s
   FAIL  mutants      1 of 2 items passed, 1246 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  lvs          25 of 25 items passed, 1642 s
   PASS  drc          3 of 3 items passed, 1841 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=22.627 period_ns=7.5 setup_slack_ns=0.90518 hold_slack_ns=0.1275 ...
   SIGNOFF FAIL octa_chip_l17 (not signed off): 28 passed; failed: mutants, electrical; not applicable: frozen, rebuilt, levels, faults

The control draw of the mutants reached 19 of 20 (95%), with only mutant 108 surviving; coverage was
98.9% of lines and 98.1% of branches; IR drop 0.221% on VDD and 0.214% on VSS. The DRC ran the deck's
main rules and density, as sign-off does at a release over 10,000 cells, and did not count the 803
markers inside the kit's black boxes where a bond pad meets its I/O cell. The project's checks that
followed are listed below. The final DEF of the clone (sha256 dd66b042adaa...) equals the development
build's, whose figures the README and the integration notes give.

Every project check that followed passed (to 04:03): utilization 52.24%, decap 69.99%, spares 174.3 um
and 232.5 um with group 28 out of service, the pads, current density (peak 24.4%, a Metal1 finger of
VDD), the density windows (lowest Metal5 30.07%), the reset simulations on the RTL and the netlist from
an unknown and a random start, BIST on the final netlist with all eight signatures equal the model's,
the scan shift through the four chains of 1,936 and 1,937 flops, ``make transitions GRADE=l17`` in
every mode and the correlator's place (no register within 118 um of a mouth). The target itself reports
the release as failed, since the sign-off's exit under the release bars counts the two listed items.

The older releases' final DEFs, rebuilt in the same clone from 03:15 to 03:25, equal their records
again (631504e67a20..., bb742bfe91ce..., 2bf3ed957fe2..., de330bf0bae7...), and ``scripts/run_inputs.py``
gave the same result as in the first clone: every input of the older runs the same, and only rows of
``octa_chip_l17`` changed.

Files that the older releases' runs read
----------------------------------------

``scripts/run_inputs.py`` compared, in that clone, every input that the last sign-off run of each
older release (in the clean clone of 21970bc) lists in its report, by SHA-256, and the configuration,
its included limits and every constraint file, by git against 21970bc. For 1.0, 1.1, 2.1 and 2.2 every
listed input is the same (47 files, and 48 for release 1.1 with its reference netlist from ``make eco1-synth``),
the configurations and constraints are unchanged, and signoff/pending and runs/signoff.csv changed only
in rows of ``octa_chip_l17`` (2 and 16 lines). The GDS, which each report lists, was not compared:
the merge's fill is not written byte for byte the same twice (two builds of the derivative's GDS from
one DEF differ). No file of the older releases' runs changed other than in rows of ``octa_chip_l17``,
so their targets were not run again. The Makefile changed for the new targets; ``make -n -B`` of every
older release's build, checks and sign-off target gives the commands of 21970bc, ``make signoff-2.2``
those of its ``make signoff`` without the release arguments.

Views
-----

``make views`` wrote the hand-off views of all five releases from the development build, whose final
DEFs equal the release clones' (release 2.2's GDS was made again first, since its database was newer),
and ``make views-check`` read each back: 14 views a release, 0 failures, and every damaged copy refused.
Release 3.0's timing models give the slowest clock to output as 3.72, 2.19 and 1.48 ns from the slow to
the fast corner, and its constraints read back as signed off in all four modes.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME``, in clean clones: e15c4be passed 14 steps of 14 in 12.9 minutes and
b28ceea in 11.6 minutes. The steps now include release 3.0's lock, design and bench, and the benches
of the five levels run side by side after the sources of all of them.
