Release 3.2
===========

Release 3.2 is the wide-capture derivative laid out anew on repaired sources, configuration
``octa_chip_l17r``. Its repairs and bench cases are in runs/repairs-3.2.rst, its layout runs in
runs/layout-3.2.rst.

Release run
-----------

A clean clone of the commit titled "Release 3.2" (26de8b1), with an empty build folder, ran
``make signoff SIGNOFF_ARGS="--release -j 8"`` from 19:50 UTC. It built release 3.2's sources, netlist,
layout and GDS, and ran the sign-off from about 20:05 to 21:04 (8 cores to 20:33, when CI on the other
seven ended, and all 15 after it).

It ended in SIGNOFF FAIL under the release bars with 28 items passed, record among them. Mutants and
electrical failed, the two items that signoff/pending lists for ``octa_chip_l17r``, and nothing else failed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 648 s
   PASS  bench        17 of 17 items passed, 1299 s
   FAIL  electrical   29 of 37 items passed, 2049 s
           fail slew/func/slow_1p08V_125C: 11 pins over; worst IO_BOND_u_pad_map_data_6/pad 1.563 ns ... [open: tool: ...
   PASS  slack        72 of 72 items passed, 2051 s
   PASS  power        5 of 5 items passed, 2408 s
   PASS  gatesim      24 of 24 items passed, 2973 s
   PASS  drc          3 of 3 items passed, 3026 s
   FAIL  mutants      1 of 2 items passed, 3239 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: ...
   PASS  lvs          25 of 25 items passed, 3449 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_repeat_cycles=3184 bench_stall_cycles=0 ... power_mw=22.585 period_ns=7.5 setup_slack_ns=0.75253 hold_slack_ns=0.1115 ...
   SIGNOFF FAIL octa_chip_l17r (not signed off): 28 passed; failed: mutants, electrical; not applicable: frozen, rebuilt, levels, faults

The electrical items fail only on the 11 output bond pads on the board net, and the mutant survivors are
release 3.0's five (3, 4, 12, 29 and 31), with 93 and 111 in the control draw (18 of 20). Coverage reads
98.6% of lines and 97.5% of branches. The record item compared the run's figures with runs/signoff.csv,
written by the development sign-off of the first layout, which differs in one resized register and ten
rerouted nets. The final DEF (6599473...) equals the one of the timing run and the views in
runs/layout-3.2.rst.

Every project check that followed passed (to 21:22): utilization 52.58%, decap 69.99%, spares 179.8 um and
231.6 um with group 11 out of service (103 groups, none used), the pads, current density (peak 20.5%, a Metal1
rail of VDD at (439.25, 740.88) um), the density windows (lowest Metal5 30.65%), the reset simulations on the
RTL and the netlist from an unknown and a random start, BIST on the final netlist with all eight signatures
equal the model's, the scan shift through the four chains of 1,943 and 1,944 flops, the transitions of every
mode (worst clock pin 0.315 ns, timed data 0.711 ns, untimed 0.709 ns) and the correlator's place (nearest
register 118.8 um from a channel mouth, against 110 um). The target itself reports the release as failed, since
the sign-off's exit under the release bars counts the two listed items.

CI
--

A second clean clone of 26de8b1 ran ``.ci/run`` with an empty HOME on seven cores (8 to 14) beside the
release run: 29 steps passed, none failed, in 1,199 s. It ran the sources, sign-off's lock, design and
bench checks of all seven levels (with release 1.0's coverage and mutants), the flow through global
placement with the gate and equivalence checks and the early sign-off on releases 1.0, 2.1, 2.2, 3.0 and
3.2, the early sign-off on the netlists of releases 1.1 and 3.1, the floorplan and scan check on release
3.2's placement, the model check and the bench on the kit's SRAM models. A third clean clone, of the
records commit fbb9861 (documents and run records on top of 26de8b1), ran it alone on all 15 cores: 29
steps passed in 1,020 s, within the 20-minute aim.

Older releases
--------------

The release run builds release 3.2 only. The final DEFs of releases 1.0 to 3.1 were rebuilt in another
build folder, all six after the tree stage's split of far test-pin loads and release 3.0 again after the
second round of the transition ECO, and equal their records: 1.0
631504e67a20, 1.1 bb742bfe91ce, 2.1 2bf3ed957fe2, 2.2 de330bf0bae7, 3.0 dd66b042adaa, 3.1 f429fb775e3d
(runs/layout-3.2.rst). Without the SRAM outputs' exemption each configuration's timing group passed as
before on those layouts, the listed electrical rows of releases 2.2 to 3.1 aside, with every ``A_DOUT``
load at 7.6 fF or less. Their whole sign-offs were not run again.
