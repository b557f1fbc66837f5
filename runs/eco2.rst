ECO 2: busy repeat buffers
==========================

ECO 2 is a functional change on the routed database of release 3.0 (commit e9559ad), configuration
``octa_chip_l17-eco2``, released as 3.1. In every earlier release, when repeat 0 of a block has short
A-lines, the block's repeat 1 is written into the buffer that the previous block's pair 2 still reads,
and that block's map is wrong with ``overrun`` at 0. After the ECO a word whose buffer is busy is
counted but not written, and it sets ``overrun`` (plan, section Busy repeat buffers; interface
specification, section Core clock).

Patch
-----

eco/l17-eco2/1-busy-buffer-rtl.patch changes ``pass_ctrl`` only. Where the write request is registered,
``store_busy`` is the OR of three terms, each a pair that reads the word's store buffer:

.. code-block:: systemverilog

   function automatic logic pair_reads(logic [1:0] pair_buffer, logic [1:0] buffer);
     return buffer != (pair_buffer == 2'd2 ? 2'd0 : pair_buffer + 2'd1);
   endfunction

   store_busy = (pass_state != PASS_IDLE && pair_reads(current_buffer, store_buffer))
     || (waiting && pair_reads(waiting_buffer, store_buffer));
   for (int stage = 0; stage < 3; stage++)
     if (arrival_q[stage] && arrival_repeat_q[stage] != 2'd0 && pair_reads(arrival_buffer_q[stage], store_buffer))
       store_busy = 1'b1;

``write_valid`` and ``line_clear`` take ``!store_busy`` as a further condition, and ``overrun`` also
rises on ``(pixel_store || empty_line) && store_busy``. The clock gate of the write word keeps its
enable, since the word is read only with ``write_valid``. eco/l17-eco2/2-busy-buffer-bench.patch adds
the bench cases below. ``make eco2-src`` applies both to a copy of release 3.0's sources in
``build/l17eco2/src``. Release 1.1's rule takes only ``eco/*.patch``, so it does not see them.

Method
------

The patched RTL's synthesis (``make eco2-synth``, release 3.0's settings) has the same 7,787 registers
as release 3.0's, so the rule needs no register. The whole-chip counts move by synthesis noise (52,983
to 53,028 cells), so the pass controller was also synthesized alone, release 3.0's and the patched one
at the same 7.5 ns: 1,064 registers in both, 4,008 and 4,036 cells, 78,829 and 79,058 um2, that is 28
cells and 228 um2 for the rule.

The spare groups of release 3.0 hold seven gates each: NAND2, NOR2, inverter, 2-input multiplexer,
AOI21, OAI21 and XOR2. The test compares the store buffer with the free buffer of five readers, which
in those gates takes about 37, ten of them 2-input multiplexers. The four groups within 200 um of the
centre of the registers that the test joins, (1439.0, 530.0) um, hold 28 gates and four multiplexers:

.. list-table::
   :header-rows: 1

   * - group
     - distance from the registers' centre (um)
   * - 22
     - 58.9
   * - 90
     - 153.1
   * - 31
     - 181.4
   * - 23
     - 195.0
   * - 32
     - 260.2
   * - 20
     - 275.5

With those four used, the nearest unused group is 260.2 um from the registers, over the 250 um reach.
The ECO is therefore an all-layer one: only the patch's cells are placed, in free row space beside the
cells that they join, every other cell keeps its place, and only the touched nets are routed again.

flow/eco2_l17.tcl (``make eco2``) reads release 3.0's ``final.odb`` and finds every register by name and
every net from a register pin: the store buffer from the D pins of ``write_buffer``, the word's
``pixel_store`` and ``empty_line`` from the D pins of ``write_valid`` and ``line_clear``, the old rule
from the D pin of ``overrun``, and the readers from the Q pins of ``pass_state``, ``current_buffer``,
``waiting``, ``waiting_buffer``, ``arrival_q``, ``arrival_repeat_q`` and ``arrival_buffer_q``. Each new
cell goes to the nearest stretch of fill cells, within 40 um of the rows, that takes it whole, close to
the mean of the registers that it reads or drives. The fill cells under it are removed and the gap
beside it is filled again, so no decap cell moves. The touched nets lose their wires, the incremental
global route gives them new guides and the router routes them. The stage then reads the final DEF back
through the same extraction as sign-off and routes again any net whose pins it leaves apart (none).

.. list-table:: The 23 cells
   :header-rows: 1

   * - cell
     - function
     - place (um)
   * - ``eco2_store_not_1_gate``, ``eco2_store_not_2_gate`` (nand2b)
     - store buffer is not 1, not 2
     - (1356.0, 457.4), (1352.2, 457.4)
   * - ``eco2_store_not_0_gate``, ``eco2_store_not_0_copy_gate`` (or2)
     - store buffer is not 0, made twice for the fanout limit of 8
     - (1357.0, 468.7), (1348.3, 461.2)
   * - ``eco2_reads_pass_gate``, ``eco2_reads_waiting_gate``, ``eco2_reads_due_0_gate`` to ``_2_gate`` (mux4)
     - the reader's pair reads the store buffer, selected by the pair's buffer
     - (1451.5, 582.1), (1575.8, 533.0), (1394.9, 449.8), (1410.2, 434.7), (1489.0, 442.3)
   * - ``eco2_pass_running_gate`` (or2), ``eco2_free_of_pass_gate`` (a22oi)
     - neither the running nor the waiting pair reads it
     - (1646.9, 601.0), (1569.6, 559.4)
   * - ``eco2_due_pair_0_gate`` to ``_2_gate`` (or2), ``eco2_free_of_due_0_gate`` to ``_2_gate`` (nand3)
     - no due pair reads it
     - (1434.2, 419.6), (1472.6, 449.8), (1513.9, 464.9); (1323.4, 672.8), (1369.4, 472.5), (1534.1, 510.3)
   * - ``eco2_store_free_gate`` (and4), ``eco2_store_busy_gate`` (nand4)
     - the store buffer is free, busy
     - (1442.9, 536.8), (1442.4, 521.6)
   * - ``eco2_write_valid_next_gate``, ``eco2_line_clear_next_gate`` (and2)
     - the gated write requests, to the D pins of ``write_valid`` and ``line_clear``
     - (1349.3, 759.8), (1327.7, 695.5)
   * - ``eco2_store_word_gate`` (or2), ``eco2_overrun_next_gate`` (a21o)
     - a word was discarded, ORed into ``overrun``'s D pin
     - (1327.2, 733.3), (1560.5, 521.6)

The registers that the test joins lie about 320 um apart, from ``write_valid`` in the north-west to
``pass_state`` in the east, so the cells follow them. The stage touched 50 nets: the 23 new ones, the
D nets of ``write_buffer``, ``write_valid``, ``line_clear`` and ``overrun`` (5) and the Q nets of the 22
registers that it reads. It takes about 30 seconds, with no router violation, antenna or wiring fault.
The first try named each cell like its output net, which the netlist reader of sign-off refused; the
cells are now named ``*_gate``. The first sign-off of the layout failed the electrical check on one pin,
the test against buffer 0, whose ten loads were over the library's fanout limit of 8; that test is now
made twice.

The picture shows the area in release 3.0 (left) and after the ECO (right), with only the wires of the
touched nets drawn (``make image-eco2``).

.. image:: octa_chip_l17_eco2_area.png

Bench cases
-----------

The cases are stages of the ``ring`` run, which already reads the status flags and restarts the stream,
since sign-off's design check allows at most 12 runs. Each stage sets its own core period, so the
stages run at the periods below in sign-off's run at 7.5 ns and in ``make eco2-bench-8503`` alike. The
ring run's watchdog went from 3,000 to 6,000 us. The middle block of each stage is sent unjudged, and
the blocks around it must equal the model.

.. list-table::
   :header-rows: 1

   * - stage
     - core period
     - blocks
     - judged
   * - (a) ``busy75``
     - 7.5 ns
     - full; repeat 0 of four 32-pixel A-lines; full
     - first and last maps equal the model's, ``overrun`` and ``line_length_error`` 1, no ``link_stall`` edge
   * - (a) ``busy85``
     - 8.503 ns
     - the same
     - the same
   * - (a) restart
     - 8.503 ns
     - the same, with a core soft reset loaded 700 words into the short block, during repeat 1's discard
     - the last map, ``overrun`` and ``line_length_error`` 1, and that the load fell inside the discard
   * - (b) ``busy124``
     - 12.4 ns
     - full; repeat 0 of three full A-lines and an empty A-line 3; full
     - as ``busy75``
   * - (c) backlog
     - the run's
     - repeat 2 ending in a 100-pixel A-line and repeat 3 of one-pixel A-lines, after the pixel FIFO filled
       with the core slowed eightfold; full (not judged); full
     - the first and last maps, ``overrun`` and ``line_length_error`` 1

On release 3.0's RTL, with the same bench (both releases have the same tb/ files), the ring run fails
with 16 errors and the static_map run with one; on the ECO's RTL all 12 runs pass at 7.5 ns and at
8.503 ns, and the ring run at seeds 2 to 4. Release 3.0's first errors:

.. code-block:: text

   ERROR at 1305330.0 ns: block busy75_previous: 283 map bytes differ from the model
   ERROR at 1647137.0 ns: busy75 at 7.500 ns: overrun reads 0
   ERROR at 1858510.0 ns: block busy85_previous: 402 map bytes differ from the model
   ERROR at 2200237.0 ns: busy85 at 8.503 ns: overrun reads 0
   ERROR at 2817337.0 ns: after a core soft reset during a discard: overrun reads 0
   ERROR at 3408437.0 ns: busy124 at 12.400 ns: overrun reads 0
   ERROR at 3595330.0 ns: block busy_tail: 519 map bytes differ from the model
   ERROR at 1289937.0 ns: after repeat 1 of survivors3: overrun reads 0          (static_map)

``make eco2-bench-on-3.0`` repeats this: it runs the ring and static_map runs of the ECO's bench on
release 3.0's RTL and passes only if both end in BENCH FAIL with every error that
eco/l17-eco2/errors_on_3.0.txt lists. It passed in the development build. Run on the ECO's own RTL
(``ECO2_ON_RTL=build/l17eco2/src/rtl``) it fails, since both runs then pass. ``make eco2-bench-8503``
passed all 12 runs at 8.503 ns (``repeat_cycles`` 3,182, ``stall_cycles`` 0).

Changed expectations, each from the new rule:

- ``static_map``: the block ``survivors3`` (a short repeat 0 after a flat block, the stimulus that found
  the fault) now has discarded words, so its map is invalid and is no longer judged (3 of the run's 4
  maps), and the run reads ``overrun`` and ``line_length_error`` at 1 after it. The flat block before it
  is still judged exactly.
- The link run past its highest passing period: no change to the bench. Both releases pass up to 9.62 ns
  and fail from 9.64 ns. On release 3.1 the first error there is the map of ``empty_lines`` (and at
  12.4 ns also that of ``flow``), whose words the rule discards, ahead of the run's ``overrun`` error.
  ``make eco2-bench-periods`` on the ECO's sources: the link run passes at 9.6 and 9.62 ns and fails at
  9.64, 9.8 and 12.4 ns (first error ``block empty_lines A-line 0 depth 0: map byte 4, model 1``, then
  ``overrun reads 1``), and the workload run passes at 12.4 ns with 3,179 cycles for a pair and 0 stall
  cycles. The interface specification states this for release 3.1 (section Core clock).

Weaknesses found with the cases:

- No input reaches a word while a pair is due but not yet waiting. The three cycles of ``arrival_q``
  after a repeat's arrival end before the next repeat's four A-line entries have passed, at one entry a
  core cycle at best, so the ``arrival_q`` term of the test never holds alone. Stage (c) reaches the
  nearest cycle, the first in which pair 1 waits, with the pass idle. A mutant that removes the term
  cannot be caught.
- Stage (c) holds ``busy_tail``'s map to the model although ``overrun`` rose during that block (pair 2
  was due while pair 1 ran, in both releases). The rule keeps the buffers as the passes read them, so
  the map is exact, but a host told to drop the block in which ``overrun`` rose would drop it.
- Stage (b) and the restart stage fail on release 3.0 only through ``overrun``: at 12.4 ns repeat 1's
  first words reach A-line 0 after the lane pass has left it, so the previous map is still right there.

Frozen comparison
-----------------

Sign-off's frozen check compares the final DEF with release 3.0's (``[frozen]`` in
signoff/octa_chip_l17_eco2.toml): ports, pin shapes, pin order, outline, the clock tree (its cells,
places and sinks), the placement of every start cell, and the wires and vias of TopMetal1 and
TopMetal2. Every item had 0 changes, with no exception listed; fill cells are not counted by the
check. The configuration's own goals on the cells passed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``cells_added``
     - 23
     - at most 23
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
     - 63
     - none

The stage touched 50 nets. The check counts 63 as rerouted: the router also moved the wires of 13
nets beside the touched ones. The check's report does not name them, so they were not compared net
by net.

Patched paths
-------------

``make eco2-patched-slack`` times the D pins of the three registers that the new cells drive, on the
final DEF with the parasitics of the development sign-off run below, one corner a session (ns):

.. list-table::
   :header-rows: 1

   * - register
     - mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - ``write_valid``
     - func, bist
     - +1.093 / +3.587 / +4.940
     - +1.297 / +0.771 / +0.478
   * - ``line_clear``
     - func, bist
     - +1.098 / +3.593 / +4.944
     - +1.291 / +0.765 / +0.473
   * - ``overrun``
     - func, bist
     - +1.146 / +3.624 / +4.980
     - +0.886 / +0.526 / +0.326
   * - all three
     - shift, capture
     - +42.32 or more (slow)
     - as in func

The worst setup path of the design stays release 3.0's (+0.905 ns, ``u_corr.start_half_q`` to the
accumulators), so the correlator's copies per group (DR-13) were not needed. No path of the
correlator passes through the ECO's cells.

Closure runs
------------

The development sign-off of the ECO's layout (``signoff run signoff/octa_chip_l17_eco2.toml --record``,
05:43 to 06:46 UTC) ended in SIGNOFF FAIL with 28 items passed. It failed only on mutants and
electrical, which signoff/pending now lists for ``octa_chip_l17-eco2`` (a later ``--only electrical`` run
reads the electrical item as OPEN):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  bench        17 of 17 items passed, 483 s
   FAIL  electrical   29 of 37 items passed, 530 s
           fail slew/func/slow_1p08V_125C: 11 pins over; worst IO_BOND_u_pad_map_data_4/pad 1.563 ns (at most 0.75)
   PASS  slack        72 of 72 items passed, 540 s
   PASS  coverage     3 of 3 items passed, 938 s
   PASS  power        5 of 5 items passed, 1088 s
   PASS  gatesim      24 of 24 items passed, 1125 s
   PASS  rtl          7 of 7 items passed, 1278 s
   FAIL  mutants      1 of 2 items passed, 1302 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  lvs          25 of 25 items passed, 2167 s
   PASS  drc          3 of 3 items passed, 3716 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... power_mw=22.631 period_ns=7.5 setup_slack_ns=0.90518 hold_slack_ns=0.12763 ...

The equivalence check proved all 7,787 registers' next states, the 11 outputs and the 2,016 macro
inputs of the final netlist equal to the patched RTL's synthesis. The rtl check rests 1,232 of 25,397
compare points, the multipliers' registers, on 64 random runs of 20,000 cycles, as in release 3.0.
The DRC ran the kit's 863 rules and density. Two earlier sign-offs did not count: the first, on the
layout with the test against buffer 0 made once, failed the electrical check on its fanout of 10 (the
layout was mended), and the second ran with a source copy made before the bench patch, so its static_map
run failed; it was stopped.

.. list-table:: Release 3.0 and release 3.1 (ECO 2), sign-off and project checks
   :header-rows: 1

   * - figure
     - release 3.0 (release run)
     - ECO 2 (development run)
   * - setup, func and bist, slow / typical / fast (ns)
     - +0.905 / +3.297 / +4.679
     - +0.905 / +3.297 / +4.679
   * - setup, shift and capture, slow / typical / fast (ns)
     - +29.34 / +32.87 / +34.80
     - +29.34 / +32.87 / +34.80
   * - hold, every mode, slow / typical / fast (ns)
     - +0.385 / +0.226 / +0.128
     - +0.384 / +0.226 / +0.128
   * - SRAM read, setup slow / hold fast (ns)
     - +1.175 / +1.559
     - +1.174 / +1.560
   * - SRAM inputs, setup slow / hold fast (ns)
     - +2.445 / +0.155
     - +2.445 / +0.155
   * - link inputs in func, setup slow / hold fast (ns)
     - +2.330 (``link_data[2]``) / +2.778 (``link_data[15]``)
     - +2.330 (``link_data[2]``) / +2.778 (``link_data[15]``)
   * - transitions, every mode: clock / timed data / untimed (ns)
     - 0.299 / 0.678 / 0.700
     - 0.299 / 0.678 / 0.700
   * - power of the full-rate workload, typical
     - 22.63 mW
     - 22.63 mW (22.631)
   * - IR drop VDD / VSS
     - 0.221% / 0.214%
     - 0.221% (2.66 mV) / 0.214% (2.57 mV)
   * - peak current density
     - 24.4%, Metal1 finger of VDD at (434.6, 802.0)
     - 24.4%, the same finger
   * - decap share
     - 69.99%
     - 70.01%
   * - utilization, cells
     - 52.24%, 68,744
     - 52.24%, 68,767
   * - spares: farthest cell, and with one group out
     - 174.3 um, 232.5 um (group 28 out)
     - 174.3 um, 232.5 um (group 28 out), 102 groups all unused
   * - lowest 800 um metal window, Metal1 to Metal5
     - 36.8, 36.0, 37.4, 39.5, 30.1%
     - 36.8, 36.0, 37.4, 39.5, 30.1%
   * - bench, coverage
     - 12 of 12; lines 98.9%, branches 98.1%
     - 12 of 12; lines 98.9%, branches 98.1%
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 18 of 20
   * - BIST and scan on the final netlist, reset simulations
     - pass
     - pass: all 8 signatures equal the model's, chains of 1,936, 1,937, 1,937 and 1,937 flushed, no control output unknown after ``rst_n``
   * - DRC, LVS
     - pass (main rules and density), 25 of 25
     - pass (863 rules and density), 25 of 25

The SRAM and link figures come from ``make timing-digest`` and ``make link-window`` on the ECO's final DEF
with the development run's parasitics (fast-corner SRAM figures on the SRAMs' -55 C view, estimates);
the transitions, density, spares and simulations from ``make checks-3.1``, which passed.

Mutants of the ECO's sources: the main draw keeps release 3.0's five survivors (3, 4, 12, 29 and 31),
none in the ECO's logic. In the control draw, mutant 93 (``u_buf1_lo.read_q`` stuck at 1), which the
static_map run killed in release 3.0 by a write meeting a read in that SRAM, survives: the rule keeps
every write out of a buffer over the span in which a pass reads it, so no input sequence lets such a
write happen (tests/l17/mutants/README.rst). 108 survives as before. The ECO's own lines are not in
either draw.

Sign-off's electrical check was tried again on this layout with the output bond pads listed as
board-side pins, and its configuration refused them as before (``IO_BOND_u_pad_map_data_*/pad matches no
macro or pad pin``), so the 'tool:' row stays.
