Release 3.2: repairs of the pass schedule, the busy buffers and the BIST end
============================================================================

Release 3.2 (configuration ``octa_chip_l17r``) is the wide-capture derivative laid out anew on release
3.1's sources with the three RTL patches of l17r/, and its flow and sign-off read the kit's views of
the 512x64 SRAM. This record covers the faults, the patches and the bench cases; the layout run is in
runs/layout-3.2.rst and the release run in runs/release-3.2.rst.

Faults
------

.. list-table::
   :header-rows: 1

   * - fault
     - releases
     - cause
     - seen at the ports
   * - a pair that falls due while another waits replaces it
     - 1.0 to 3.1
     - ``pass_ctrl`` holds one waiting pair, and ``pass_start`` holds back only a waiting pair 0 for
       the readout
     - two blocks of one-pixel A-lines give one map for two blocks, and every later map goes to the
       wrong block; a pair 1 of a short block starts under the previous block's readout and changes
       its map
   * - the busy test protects a short block's late passes
     - 3.1
     - ``store_busy`` keeps out every word whose buffer a pass still reads, whatever that pass's block
     - the block of full A-lines after a short block loses words and its map is wrong
   * - ``A_BIST_EN`` falls with ``rst_n``
     - 1.0 to 3.1
     - ``mem_bist`` clears ``bist_en`` in the same asynchronous reset as the march's requests
     - none; the SRAM models report an access at the edge before the change
   * - the SRAM read outputs are exempt from their 64 fF limit
     - 1.0 to 3.1
     - the flow read the platform's copy of the 512x64 views, whose limit reads 6.4e-14 pF, and every
       configuration listed ``A_DOUT`` as exempt for that reason
     - none (runs/layout-3.2.rst gives the loads)

Patches
-------

l17r/1-pair-schedule-rtl.patch changes ``pass_ctrl``. A pair that falls due while a pass runs or
another pair waits is skipped: it sets ``overrun``, as a late pair did before, and runs no pass. A pair
due while nothing runs or waits waits until no readout runs and no earlier block's readout is still to
come. Each block asks for one readout when its pair 2 ends or is skipped; ``readouts_ahead`` counts the
readouts before the waiting pair and ``readouts_behind`` those asked for while it waits, and a readout
starts only while no pass runs. The busy test keeps the running and the waiting pair's buffers only
while their block is valid (``block_error``, ``pass_error``, ``waiting_error``, with ``arrival_same_q``
and the ``*_same`` flags telling whether the pair's block is still being stored). The due-pair term of
release 3.1's test, which never held alone, is removed. A second commit on the same patch makes the
test take the short A-line of the current line start as well, since the errors were one cycle late for
the first word after a block whose only short A-line was its last.

l17r/2-bist-enable-rtl.patch changes ``mem_bist``. ``A_BIST_EN`` is the sequence's enable ORed with a
copy one edge of the free core clock later (``bist_tail_q``, without reset), and the sequence drops its
enable one cycle earlier in the tail, so the normal end keeps its timing and ``rst_n`` during a march
drops ``A_BIST_EN`` one edge after the last access.

l17r/3-repairs-bench.patch adds stages to three of the twelve bench runs, since sign-off takes at most
twelve.

Bench cases
-----------

.. list-table::
   :header-rows: 1

   * - fault
     - run, stage
     - stimulus
     - on release 3.1's RTL
   * - pairs pile up
     - static_map, pileup
     - two blocks of 16 one-pixel A-lines at full rate, a block of full A-lines 1 ms later (7.5 ns)
     - no map of block pileup_first, none of pileup_full
   * - pair under a readout
     - static_map, readout
     - a full block, a block of one-pixel A-lines, 100 us, a full block, at four clock phases
     - both full maps wrong in every phase (6, 11, 11 and 4 bytes)
   * - full block after a short repeat 3
     - ring, valid_after_short (short_end75)
     - 7.5 ns
     - block short_end75_next: 307 map bytes differ
   * - full block after a short repeat 0
     - ring, valid_after_short (short_lines124)
     - 12.4 ns, repeat 0 A-lines of 10, 0, 6 and 3 pixels
     - block short_lines124_next: 352 map bytes differ
   * - full block after a backlog
     - ring, busy_backlog
     - release 3.1's backlog case; its short block busy_tail is now invalid and unjudged, and the
       block after it is judged
     - block busy_tail_next: 561 bytes differ
   * - ``rst_n`` during a march
     - bist, bist_reset
     - ``rst_n`` low for 300 ns at 10, 40 and 70 us after a start, then a full run against the model's
       signatures
     - the SRAM models report the access, 24 times

``make l17r-bench-on-3.1`` runs the three changed runs on release 3.1's RTL and passes only if each
ends in BENCH FAIL or a failing exit with every line of l17r/errors_on_3.1.txt. On this commit it
passed in 30 s, and with ``L17R_ON_RTL=build/l17r/src/rtl`` it failed, since all three runs pass on the
repaired RTL. The fault of the BIST end shows at no port, so its run fails only through the SRAM
model's error.

On the repaired sources all twelve runs pass at 7.5 ns and at 8.503 ns with the simulator, and the
sign-off's bench item runs them in Verilator in 32.2 s against 24.4 s before. The stimulus of the
short-repeat-0 case at 12.4 ns passes on release 3.1 at 10.7 and 10.9 ns and fails from 11.0 ns.
The cases were run on release 3.1's RTL only; releases 1.0 to 3.0 have the same lines of
``pass_ctrl`` and ``mem_bist``, and no case was run on them.

Limits that stay
----------------

- After a short block that ends within the last pass of the block before it, the next block of full
  A-lines can still lose words to that pass, which is valid and keeps its buffers; that block is then
  flagged by ``overrun``. With three buffers the two blocks cannot both keep their data. This reason
  does not hold, since the third buffer holds only the short block's words; release 3.3 repairs the
  case (runs/repairs-3.3.rst).
- The readout counts stop at 255. Blocks shorter than the 1,024 link cycles of their own readout,
  sent back to back for more than 255 blocks, make the chip lose the count of maps (interface
  specification, section Map port).
- A pair skipped while its block is no longer the one being stored does not make that block invalid
  for the busy test.
- The copy of ``A_BIST_EN`` is unknown from power-up until the first core clock edge, while every
  request is held in reset.
