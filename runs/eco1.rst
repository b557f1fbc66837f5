ECO 1: map byte at least 1 for a kept pixel
===========================================

ECO 1 is a metal-only change on the routed database of release 1.0 (commit 2011e8e). In release
1.0 a pixel above three times ``noise_floor`` whose value rounds to 0 (correlation sum of 49,056 or
more) reads 0, as a masked pixel does. After the ECO it reads 1. Nothing else changes at the ports.

The RTL change is one line in ``map_accum`` (eco/1-map-byte-rtl.patch): the byte written into the
map FIFO is ``byte_keep ? byte_shown : 0`` with ``byte_shown = byte_value == 0 ? 1 : byte_value``.
Only bit 0 of ``fifo_data`` changes, and no register is added. The model, bench and plan changes are
the other patches in eco/. ``make eco1-src`` applies them to a copy in ``build/eco1/src``, and
``make eco1`` runs flow/eco1.tcl on release 1.0's ``final.odb``.

Patch logic
-----------

No tool computed the patch. The D pins of ``fifo_data[7:0]`` carry ``byte_keep ? byte_value : 0``
while ``byte_valid`` is high, and their old values otherwise. The NAND of the ``byte_valid`` and
``byte_keep`` registers (net ``_020708_``, called skip below) is high whenever no kept byte is
written. The new bit 0 is therefore

   D0' = D0 | ~(D1 | D2 | D3 | D4 | D5 | D6 | D7 | skip)

which is D0 while no kept byte is written, and ``byte_value[0] | (byte_value[7:1] == 0)`` when one
is. flow/eco1.tcl finds the eight D nets from the registers' pins and the skip net as the only
``nand2`` of the two registers' outputs, and stops if either is not found exactly once.

The gates are the spares of group 44, the group nearest the ``fifo_data[0]`` register (its centre is
135 um away). Group 45, the next, is 154 um away.

.. list-table::
   :header-rows: 1

   * - spare gate
     - cell
     - distance to the register (um)
     - inputs
     - output net
   * - ``spare_44_nor2_2_0``
     - ``sg13g2_nor2_2``
     - 139.9
     - D1 (``_039262_``), D2 (``_039265_``)
     - ``eco1_data_1_2_none``
   * - ``spare_44_nor2_2_1``
     - ``sg13g2_nor2_2``
     - 139.2
     - D3 (``_039269_``), D4 (``_039272_``)
     - ``eco1_data_3_4_none``
   * - ``spare_44_nand2_2_0``
     - ``sg13g2_nand2_2``
     - 141.3
     - the two above
     - ``eco1_data_1_4_any``
   * - ``spare_44_a21oi_1_0``
     - ``sg13g2_a21oi_1``
     - 132.8
     - D5 (``_039274_``) on A1 and A2, D6 (``_039279_``) on B1, a NOR of D5 and D6
     - ``eco1_data_5_6_none``
   * - ``spare_44_mux2_1_0``
     - ``sg13g2_mux2_1``
     - 137.8
     - D7 (``_039282_``) on A0, skip (``_020708_``) on A1 and S, an OR of D7 and skip
     - ``eco1_data_7_or_skip``
   * - ``spare_44_inv_2_0``
     - ``sg13g2_inv_2``
     - 138.8
     - ``eco1_data_7_or_skip``
     - ``eco1_data_7_or_skip_n``
   * - ``spare_44_nand2_2_1``
     - ``sg13g2_nand2_2``
     - 140.6
     - ``eco1_data_5_6_none``, ``eco1_data_7_or_skip_n``
     - ``eco1_data_5_7_or_skip``
   * - ``spare_44_inv_2_1``
     - ``sg13g2_inv_2``
     - 138.4
     - D0 (``_035484_``), the old D input
     - ``eco1_data_0_n``
   * - ``spare_44_o21ai_1_0``
     - ``sg13g2_o21ai_1``
     - 132.3
     - ``eco1_data_1_4_any``, ``eco1_data_5_7_or_skip`` on A1 and A2, ``eco1_data_0_n`` on B1
     - ``eco1_byte_0``, to the D pin of ``fifo_data[0]``

The distances are from each gate's centre to the register's centre, as flow/eco1.tcl prints them.
The inverter that drove the D pin (``_077471_``) keeps its net, which now feeds ``spare_44_inv_2_1``.
The nine gates took all eight inputs of tie net ``spare_44_tie_0_low``. So that no tie cell is left
without a load and no net is removed, the script moves the select pin of the unused
``spare_44_mux2_1_1`` from ``spare_44_tie_1_low`` to it. Group 44 keeps ``mux2_1_1``, ``xor2_1_0``
and two ``buf_4`` unused, all on tie nets.

The flow stage touched 21 nets: the eight D nets, the skip net, the nine new nets and three tie
nets (its log lists 20, all but the new ``eco1_byte_0``). Their wires were removed, the incremental global route gave them new guides,
and the router routed them on Metal1 to Metal5 in about one second, with no violation, antenna or
wiring fault. The whole stage takes under 10 seconds.

Frozen figures
--------------

Sign-off's frozen check compares the final DEF with release 1.0's (``[frozen]`` in
signoff/octa_chip_eco1.toml, which keeps base layers, pins, outline, clock tree and the wires and
vias of TopMetal1 and TopMetal2). Every item passed in the run of ``make signoff-eco1``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``cells_added``
     - 0
     - at most 0
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_resized``
     - 0
     - at most 0
   * - ``cells_removed``
     - 0
     - at most 0
   * - ``nets_rerouted``
     - 21
     - none

The 21 rerouted nets match the 21 that the script touched by count. The check's report does not name
them, so the match was not made net by net.

Timing of the new bit
---------------------

``make eco1-bit0-slack`` (scripts/endpoint_slack.tcl) times the D pin of ``fifo_data[0]`` on the
final DEF with the parasitics of ECO 1's sign-off run, one corner a session, in ``func`` and
``capture``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - setup, typical
     - setup, fast
     - hold, slow
     - hold, typical
     - hold, fast
   * - func
     - +0.9996
     - +3.7713
     - +5.3586
     - +1.1523
     - +0.6741
     - +0.4105
   * - capture
     - +41.2526
     - +44.0243
     - +45.6116
     - +1.1523
     - +0.6741
     - +0.4105

The figures are in ns, from ``make eco1-bit0-slack`` in the release 1.1 checkout after its
``make signoff-eco1``. The hold slack of the endpoint at the fast corner is +0.4105 ns in both modes.
The flow stage's own report gave +1.05 ns of setup (slow) and +0.43 ns of hold (fast) with the
layout's extraction.

In ``func`` at the slow corner the new bit is now the design's worst setup path (from
``byte_headroom[3]`` through the byte's multiplier, then D7, the mux, the inverter, the NAND and the
O21AI gate), 25 ps worse than release 1.0's worst path (+1.0245 ns). The four spare gates on it take 0.77 ns in the flow stage's report (mux 0.29, inverter 0.07,
NAND 0.08 and O21AI 0.33 ns), and the gate that drives D7 now also drives 140 um of wire to the
group. A pin that is not a timed endpoint makes the script fail
(``endpoint_slack: spare_44_xor2_1_0/A is not timed (setup INF, hold INF)``, exit 1).

Before and after
----------------

Release 1.0's figures are from its release checkout's ``make signoff`` run (runs/release-1.0.rst),
ECO 1's from ``make signoff-eco1`` in the release 1.1 checkout (runs/release-1.1.rst). Both final
DEFs of that checkout were byte for byte the ones measured during development.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup, func, slow / typical / fast (ns)
     - +1.0245 / +3.7325 / +4.8806
     - +0.9996 / +3.7325 / +4.8806
   * - setup, shift and capture, slow (ns)
     - +26.6835
     - +26.6835
   * - hold, every mode, slow / typical / fast (ns)
     - +0.4077 / +0.2401 / +0.1313
     - +0.4077 / +0.2401 / +0.1313
   * - router violations, antennas
     - 0, 0
     - 0, 0
   * - DRC (863 rules and density)
     - pass
     - pass
   * - LVS
     - pass, 25 items
     - pass, 25 items
   * - static IR drop, VDD / VSS
     - 0.38% (4.55 mV) / 0.34% (4.07 mV)
     - 0.38% (4.55 mV) / 0.34% (4.07 mV)
   * - power, workload, typical corner
     - 35.06 mW
     - 35.01 mW
   * - wire length
     - 3,695,590 um
     - 3,697,397 um
   * - lowest 800 um window, Metal1 to Metal5
     - 36.99, 37.35, 37.60, 41.22, 30.75%
     - 36.99, 37.35, 37.60, 41.22, 30.75%
   * - worst current density
     - 40.2% of the DC limit
     - 40.2% of the DC limit, the same Metal1 rail of VDD
   * - farthest cell from a spare group
     - 203.3 um (52 groups)
     - 311.2 um (51 unused groups), open

The picture shows the area from the register (top) to group 44 (bottom) in release 1.0 (left) and
after the ECO (right), with only the wires of the touched nets drawn (``make image-eco1``).

.. image:: octa_chip_eco1_area.png

Spare cells after the ECO
-------------------------

scripts/spare_distance.tcl now counts a group only while every cell of it is unused (inputs on the
group's tie nets, outputs open). On release 1.0 it reads 52 groups and 203.3 um as before. On the
ECO's final DEF group 44 drops out, and the farthest cell is
``u_core.u_map.u_map_fifo.storage_q[10][2]`` at (2342.9, 803.2), 311.2 um from the nearest unused
group, over the 250 um reach. The map FIFO's cells east of the channel had only group 44 within reach.
This is listed in signoff/pending as ``octa_chip-eco1/check-spares``. The check's groups were not
changed to hide it.

What failed on the way
----------------------

- The first script found no register: the database's instance names keep the netlist's escapes
  (``fifo_data\[0\]``). Patterns are now matched against the names without them.
- ``ODB-0370``: the spares and their tie nets are ``dont_touch`` so that no repair uses them. The
  script lifts it for each edit and sets it again.
- The first sign-off of the ECO (``--only logic,timing``) failed ``frozen`` on nine layer items.
  ``[frozen] layers`` lists layers that must not change, and had been given Metal1 to Metal5. It now
  lists the top metals and their vias.
- The first database removed the emptied tie net ``spare_44_tie_0_low``. Sign-off then counted
  ``cells_removed = 1`` (its tie cell lost its only connection), although every cell was still
  placed. The script now moves one unused input onto that net instead, and ``cells_removed`` is 0.
- The spare distance after the ECO is 311.2 um, as above.

Bench
-----

The patched bench (eco/2 and eco/3) keeps twelve runs. The new run ``static_map`` sends static tissue,
identical in every repeat, so that every correlation term is 4,096 and the shift is 0, with the noise
floor between 4,000 and 8,000. Five probes on each A-line check a flat pixel exactly on the floor
(kept, rounds to 0, must read 1), one beside it a count below the floor (masked, 0), a pixel just short
of the step from byte 0 to 1 (1), one on that step (1) and one with sub-bands that alternate with 0
(255). The same pixels are sent again with the floor at 0, when every byte must read at least 1. The
two ``resets`` runs became one run of two rounds, the second with seed 2 and a new core clock phase.
The registration run's pedestal, which is fully correlated, now expects 1 where it expected 0.

On release 1.0's ``map_accum`` (eco/1 left out) the new run fails with 32 errors, among them::

   ERROR at 241910.0 ns: block static_floor A-line 0 depth 0: map byte 0, model 1
   ERROR at 523590.0 ns: block static_floor A-line 0: probe flat on the floor at depth 40 reads 0, expected 1
   BENCH FAIL

In ECO 1's sign-off run every bench run passed, lines and branches reached 98.8% and 98.4%, and
27 of 30 and 18 of 20 mutants were caught. The five survivors are release 1.0's, none in the ECO's
logic, and no port shows any of them (README). Gate-level simulation of every run passed on the
resynthesized netlist and on the ECO's final netlist. The BIST and scan-shift simulations on the
ECO's final netlist passed: all eight signatures equal the model's, and the four chains of 1,800,
1,801, 1,800 and 1,801 flops flush as in release 1.0, since the spares are outside them.
