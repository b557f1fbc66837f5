Release 3.3
===========

Release 3.3 is release 3.2's sources with the start-buffer repair, laid out anew, configuration
``octa_chip_l17r``. Its repair and bench case are in runs/repairs-3.3.rst, its layout runs and
development sign-off in runs/layout-3.3.rst.

Release run
-----------

A clean clone of the commit titled "Release 3.3" (7aa044d), with an empty build folder, ran
``make signoff SIGNOFF_ARGS="--release -j 8"`` from 01:13 UTC. It built release 3.3's sources, netlist,
layout and GDS (final DEF sha256 5b85fd2d0f89..., byte for byte the development run's), and ran the
sign-off from about 01:39 to 02:38 (8 cores, with CI on the other seven to about 01:35 and rebuilds of
the older releases there to about 01:58).

It ended in SIGNOFF FAIL under the release bars with 28 items passed, record among them. Mutants and
electrical failed, the two items that signoff/pending lists for ``octa_chip_l17r``, and nothing else failed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 685 s
   FAIL  electrical   29 of 37 items passed, 2613 s
           fail slew/func/slow_1p08V_125C: 11 pins over; worst IO_BOND_u_pad_link_stall/pad 1.563 ns ... [open: tool: ...
   PASS  slack        72 of 72 items passed, 2614 s
   PASS  bench        17 of 17 items passed, 2646 s
   PASS  power        5 of 5 items passed, 2709 s
   PASS  drc          3 of 3 items passed, 2743 s
   PASS  gatesim      24 of 24 items passed, 3153 s
   FAIL  mutants      1 of 2 items passed, 3418 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: ...
   PASS  lvs          25 of 25 items passed, 3540 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL octa_chip_l17r (not signed off): 28 passed; failed: mutants, electrical; not applicable: frozen, rebuilt, levels, faults

The electrical items fail only on the 11 output bond pads on the board net, and the mutant survivors are
release 3.0's five (3, 4, 12, 29 and 31), with 93 and 112 in the control draw (18 of 20). The record item
compared the run's figures with runs/signoff.csv, written by the development sign-off of the same layout.

Every project check that followed passed (to 02:48): utilization 52.58%, decap 69.99%, spares 173.7 um and
231.8 um with group 28 out of service (103 groups, none used), the pads, current density (peak 19.9%, a
Metal1 rail of VDD at (460.14, 741.55) um), the density windows (lowest Metal5 29.68%), the reset
simulations on the RTL and the netlist from an unknown and a random start, BIST on the final netlist with
all eight signatures equal the model's, the scan shift through the four chains, the transitions of every
mode (worst clock pin 0.341 ns, timed data 0.720 ns, untimed 0.702 ns) and the correlator's place (nearest
register 116.9 um from a channel mouth, against 110 um). The target itself reports the release as failed,
since the sign-off's exit under the release bars counts the two listed items.

CI
--

A second clean clone of 7aa044d ran ``.ci/run`` with an empty environment but for the tool paths, an
empty HOME, on seven cores (8 to 14) beside the release run: 29 steps passed, none failed, in 1,279 s.
It ran the sources, sign-off's lock, design and bench checks of all seven levels (with release 1.0's
coverage and mutants), the flow through global placement with the gate and equivalence checks and the
early sign-off on releases 1.0, 2.1, 2.2, 3.0 and 3.3, the early sign-off on the netlists of releases
1.1 and 3.1, the floorplan and scan check on release 3.3's placement, the model check and the bench on
the kit's SRAM models. It was not run alone on all 15 cores for this release.

Older releases
--------------

The release run builds release 3.3 only. After the flow change of this release (``read_wire_rc`` in every
stage, with the LEF's cut resistance in release 3.3's level alone), the final DEFs of releases 1.0 to 3.1
were rebuilt in another build folder (3.0 with ``make l17``, the others with ``make final``, ``make eco1``,
``make GRADE=133 final``, ``make GRADE=133lp final`` and ``make eco2``) and equal their records: 1.0
631504e67a20, 1.1 bb742bfe91ce, 2.1 2bf3ed957fe2, 2.2 de330bf0bae7, 3.0 dd66b042adaa, 3.1 f429fb775e3d.
Their sign-offs were not run again.
