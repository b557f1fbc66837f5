Release 3.3: the start buffer of a block after a short block
=============================================================

Release 3.3 (configuration ``octa_chip_l17r``) is release 3.2's sources with one more RTL patch,
l17r/4-start-buffer-rtl.patch, and one more bench patch, l17r/5-short-block-bench.patch, laid out anew
with release 3.2's flow (runs/layout-3.3.rst). This record covers the fault, the patch and the bench
case.

Fault
-----

A test of release 3.2 at its ports sent, at full rate with the core at 7.5 ns, a block B0 of full
A-lines, right after its last word a block B1 of 16 one-pixel A-lines (32 link cycles), and then two
blocks B2 and B3 of full A-lines. B0's and B3's maps equalled the reference model's, B1's was flagged,
and B2's differed in 597 to 698 of its 1,024 bytes at 7.5 ns and in 955 to 1,016 at 12.4 ns, with
``overrun`` set. The interface specification (section Core clock) requires the first block of full
A-lines after a short block to be correct again. Release 3.2's documents stated the loss as a limit,
with the reason that three buffers cannot hold both blocks' data. That reason was wrong.

``pass_ctrl`` advanced ``buffer_count`` by one at every repeat, whatever its block. B0's repeats take
buffers b, b + 1, b + 2 and b (mod 3), and its pair 2 reads b and b + 2 for up to 3,184 core cycles
after B0's last word. B1's four repeats take b + 1, b + 2, b and b + 1, so B2's repeat 0 went to
b + 2, which B0's valid pass still read. ``store_busy`` kept those words out. At the same time buffer
b + 1 held only B1's words, and B1 is invalid, so no valid pass read it.

Patch
-----

l17r/4-start-buffer-rtl.patch changes ``pass_ctrl`` only. At the line start that opens a block
(``block_start``) the store buffer is ``start_buffer``: the buffer after the last repeat's
(``next_buffer``) unless a valid reader holds it, else the one after that, else the last repeat's own
buffer, and ``next_buffer`` when a valid reader holds all three. The readers are the running pair, the
waiting pair and a pair of a valid block in any stage of ``arrival_q``, so that a due pair 2 of the
block that ends, not yet waiting, keeps its buffers. ``buffer_count`` takes the chosen buffer, and
repeats 1 to 3 follow in order, so the pairs' buffers (``current_buffer`` and the one before it) are as
before. For the choice the ending block's validity is ``block_error_end``, which is
``block_error_now`` without the ``store_discard`` term that ``block_start`` masks, so no combinational
loop runs through ``store_busy``. Verilator's lint (all warnings) is clean on the patched unit.

In the case above B2's repeat 0 goes to b + 1, and its repeat 1 to b + 2 a repeat (40.96 us) later,
when B0's pass has ended. Synthesis gives 51,482 logic cells against release 3.2's 51,388.

Bench case
----------

l17r/5-short-block-bench.patch adds ``full_after_short_stage`` to the ring run, after
``valid_after_short``: B0 (dim tissue), B1 of 16 one-pixel A-lines, B2 and B3 (bright tissue), back to
back at one word per link cycle, once at 7.5 ns and once at 12.4 ns, each from an idle core. The maps of
B0, B2 and B3 must equal the model's, B1's must leave unjudged, ``link_stall`` must not rise, and
``overrun`` and ``line_length_error`` must read 1. Two stimulus checks guard the case: the four blocks
must go back to back at full rate, and B0's repeat 2 in place of B2's repeat 0 must change at least
192 bytes of every A-line of the model's map (every scene changes all 256). The run ``short_block``,
outside sign-off's twelve runs, repeats the stage with A-lines of one, none and two pixels.

.. list-table::
   :header-rows: 1

   * - RTL
     - ring, block right after B1, 7.5 / 12.4 ns
     - short_block, 1 / 0 / 2 pixels, 7.5 ns
     - short_block, 1 / 0 / 2 pixels, 12.4 ns
   * - release 3.1
     - 577 / 963 bytes differ
     - not run
     - not run
   * - release 3.2
     - 577 / 965 bytes differ
     - 577 / 586 / 561 bytes differ
     - 963 / 978 / 948 bytes differ
   * - release 3.3
     - 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0

``make l17r-bench-on-3.2`` builds release 3.2's RTL (release 3.1's with l17r/1-pair-schedule-rtl.patch
and l17r/2-bist-enable-rtl.patch) with every bench patch and passes only if ring and short_block fail
with the lines of l17r/errors_on_3.2.txt; it passed on this change. With patch 4 added to its RTL
patches it fails, since both runs pass. ``make l17r-bench-on-3.1`` passes with two more lines in
l17r/errors_on_3.1.txt. On release 3.1's RTL the same ring stage also left 120 and 15 wrong bytes in
B0 and, at 12.4 ns, 316 in B3 (integration notes, the table of the maps after a short block).

On the repaired sources the twelve sign-off runs and short_block pass with the simulator at 7.5 ns and
at 8.503 ns. The stage adds 1.19 ms of simulated time to the ring run (6.03 to 7.22 ms) and 2 to 3 s
of wall time. Seeds 2 to 5 of short_block also pass on release 3.3 and fail on release 3.2 (559 to 585
bytes at 7.5 ns, 946 to 1,016 at 12.4 ns). Scratch runs, not kept in the bench, also passed at 12.5,
12.6 and 12.8 ns and with short blocks of 20 to 48 pixels an A-line at 7.5 ns and 36 to 72 at 12.4 ns.

Unchecked and weak
------------------

- ``overrun`` rises for the short block in every scene, so only the map check shows whether the next
  block lost words.
- short_block is not one of sign-off's runs. ``make l17r-short-block`` runs it on release 3.3's sources
  at 7.5 ns and 8.503 ns (both pass), and ``make l17r-bench-on-3.2`` on release 3.2's RTL, where it must
  fail.
- Each scene starts from an idle core, at one clock phase and one seed, with no stream before B0.
- The case was not run on releases 1.0 to 3.0. There the words are written and B0's map is at risk
  instead (integration notes, the same table).
