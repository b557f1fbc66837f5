Design review
=============

The plan was reviewed before design work by reading the requirements and the plan and working
concrete cases through it. Each finding below was shown with a failing case, and the plan was
changed as stated without easing any requirement. A second reading of the plan found the cases
R2-1 to R2-4, a reading of the wide-capture derivative's plan (17 lags) found DR-11 to DR-15, and a
reading of the plan for busy repeat buffers (release 3.1) found DR-16 to DR-19.
Every row names the testbench run, assertion or sign-off run in this repository
that covers it. Testbench runs are named by their ``+test`` argument (tb/octa_tb.sv).

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-1
     - high
     - With a steady axial drift of 2 pixels per repeat, each pair was added in its own current
       repeat's depth frame. A vessel one pixel wide was spread over three map pixels at a third
       of its contrast.
     - Every pair is accumulated in the depth frame of repeat 1. A cumulative integer offset per
       A-line moves the lane pass's current index to clamp(a - O).
     - ``registration`` (drift 0, +2, -3, +8 with one decorrelating layer; the layer stays on one pixel for the drifts inside the 6-pixel range, runs/lags.rst)
   * - DR-2
     - medium
     - The next A-line's first product reached the accumulators about ten cycles after the last
       one, while the fit was allowed 40 cycles on the live accumulators, so three of four A-lines
       got wrong shifts.
     - The accumulators are copied into a hold bank at each A-line end and the fit works from the
       copy.
     - ``registration`` (shifts -5, +3, +7.5, 0 in one repeat); assertions in ``subpixel_fit`` on the
       40-cycle deadline and stable inputs
   * - DR-3
     - high
     - A BIST start accepted only in core soft reset was lost, because that reset also cleared the
       BIST, the SRAM capture registers and the start receiver.
     - Soft resets clear only the streaming logic. The BIST, the capture registers and the ring's
       receivers are cleared by ``rst_n`` alone, and the soft reset levels pass through a sequencer
       that only ``rst_n`` clears.
     - ``bist`` (start with the core soft reset set, all eight signatures); ``bist_fault`` (``make bist-fault``, a stuck SRAM bit gives fail)
   * - DR-4
     - high
     - A link soft reset in mid-block cleared the FIFO's core side while the pass sequencer kept
       counting, so repeat boundaries moved and a readout lost bytes.
     - A soft reset of either domain restarts the stream in both domains, and the first A-line
       after it is A-line 0 of repeat 0.
     - ``resets`` (each soft reset alone in mid-block and during a readout, then a checked block); ``reset_phase``
   * - DR-5
     - high
     - A core soft reset raised ``link_stall`` one link edge before the FIFO reset, so the words
       that the FPGA may still send were accepted in reset and dropped.
     - The restart raises the stall first, waits for the allowance and the FIFO to drain, and
       only then asserts the stream reset. It releases the reset before the stall falls.
     - ``resets`` (an FPGA model that always sends its full allowance; words accepted in reset
       counted and required to be 0)
   * - DR-6
     - medium
     - A ring poll in mid-BIST wrote soft reset 0, so the core left reset and wrote to SRAMs that
       were under ``A_BIST_EN``, and the enable later fell during writes.
     - The restart holds while the BIST is pending or busy, whatever the ring writes, and no SRAM
       access falls within one cycle of an ``A_BIST_EN`` change.
     - ``bist`` (poll with soft reset 0 in mid-run, then a checked block); assertion in the SRAM
       wrappers
   * - DR-7
     - medium
     - Crossings bounded at one destination period let a map FIFO write pointer that steps every
       8.503 ns be caught half-updated by a link edge, sending a stale byte.
     - Gray pointers are bounded at 8.503 ns (the faster clock's period) with clock latency
       ignored and hold cut. Held data and FIFO words keep one destination period.
     - sign-off timing in ``func`` at the slow and fast corners; bounds listed in
       doc/constraints.rst
   * - DR-8
     - low
     - After a first BIST run, ``done`` stayed set in the ring until the second start reached the
       core, so a poll just after the second start read done with a signature in mid-update.
     - The ring's done and fail copies clear on the load that starts a run, and done sets only on
       a synchronized rising edge.
     - ``bist`` (two runs back to back, polls right after the second start read done 0)
   * - DR-9
     - medium
     - On a 350 um spare grid, channel registers ended 290 um from the nearest spare group.
     - Two spare groups in each buffer channel, one in the map channel, and a pitch of at most
       300 um elsewhere, measured straight-line from each cell's centre.
     - scripts/spare_distance.tcl on the final designs (farthest cell 198.3 um on the rebuild at the frozen outline); seen to fail with one group removed
   * - DR-10
     - medium
     - The 5 pF board load exceeds the output pads' Liberty maximum capacitance (2.10 pF for the
       16 mA pad), so every output failed the electrical check, and the 30 mA pad was slower.
     - All eleven outputs use ``sg13g2_IOPadOut16mA``, and each outside pin is listed under
       ``[[timing.macro_pin]]`` so it is held to the pad's 1 to 15 pF tables.
     - sign-off ``electrical`` and ``slack`` items of the eleven output pads
   * - R2-1
     - high
     - Full-band sums are never negative, so the amplitude pedestal favours lag 0, which has the
       most non-zero products. A previous A-line of 1000 with 2000 at depth 100 against the same
       tissue moved by 8 pixels gave C(0) = 258e6 above C(8) = 251e6, so the peak search returned
       0 instead of 8 on noise-free data.
     - Each A-line's mean is accumulated while it is written and removed from both streams before
       the multipliers, with samples outside the A-line still 0.
     - ``registration`` (pedestal case moved by 5 pixels at 13 lags, shift compared with the true shift)
   * - R2-2
     - high
     - A soft reset while the FPGA sent repeat 2, A-line 1 left the FPGA resuming with the next word
       while the chip counted the next ``link_start`` as repeat 0, A-line 0, so every later map mixed
       A-lines and blocks.
     - A restart holds ``link_stall`` for at least 32 link cycles, longer than any flow-control stall,
       and the FPGA then resumes at A-line 0 of repeat 0 of a block and discards a partial map.
     - ``resets`` (the bench's FPGA follows the restart rule, and the next maps are checked)
   * - R2-3
     - high
     - BIST start and core soft reset in one ring load during streaming either started the BIST
       before the drain or was refused and lost.
     - An accepted start is held as pending until the sequenced core stream reset is asserted and
       SRAM accesses have stopped, and only then raises busy and ``A_BIST_EN``.
     - ``bist`` (both bits in one load during traffic)
   * - R2-4
     - medium
     - In scan capture (``test_mode`` 1, ``scan_en`` 0) a link-domain Gray pointer flop feeds a core
       synchronizer on the same ``core_clk`` edge through two clock trees, and no timing mode
       checks that hold path.
     - A ``capture`` timing mode (``test_mode`` 1, ``scan_en`` 0, every domain on ``core_clk`` at
       50 ns) checks hold across the former domains at both corners without the functional
       crossing exceptions.
     - sign-off timing in ``capture`` at the slow and fast corners (first full pass: hold +0.077 ns at the fast corner)
   * - DR-11
     - high
     - The derivative's plan put the correlator's tap line and broadcast tree in a strip at the buffer
       channels' east mouths. Every earlier layout came nearest its vertical routing capacity there
       (one track over at (1310, 1318) and (1332, 979) um in trials of releases 2.0 and 2.2), and the
       strip would add 317 nets eastward there and a gated clock branch across the same edges, while
       the correlator's inputs are registered twice, so nearness buys no path.
     - The correlator stays in the middle of the compute region, with its tap line, copies and
       multiply-accumulates together, clear of the mouths: a placement region holds its registers and
       the logic between them 110 um or more east of the buffer column (section Wide-capture
       derivative of the plan).
     - ``make congestion GRADE=l17`` (global route of the tree stage with the flow's capacity and
       with 0.1 and 0.2 of each layer more kept back, counted within 150 um of a mouth, and the
       picture in runs/), the final route's zero overflow, and the correlator's place on the final
       layout in ``make signoff`` (run record The wide-capture derivative)
   * - DR-12
     - medium
     - The plan gave 11 prefetch and 1,068 cycles for correlation at 17 lags, while the RTL steps 256
       + 2H per A-line, 272 at 17 lags, so the pass is 1,088 cycles and the total about 3,184. The
       link run's block of short A-lines, which passes up to 9.6 ns at 13 lags, takes longer at 17
       lags and may reach ``overrun`` sooner.
     - The pass figures are corrected (section Wide-capture derivative of the plan).
     - the workload run's ``repeat_cycles`` at 17 lags (3,184 at 7.5 ns, at most 3,300), and the link
       run swept in core period at 17 and at 13 lags (``make l17-bench-periods``)
   * - DR-13
     - medium
     - ``GROUPS`` is 3 at both 13 and 17 lags, so each sample copy drives 5 or 6 multiply-accumulates
       instead of 4 or 5 over a larger area, ``start_half_q`` and ``end_sum_q`` go from 468 to 612
       loads and the stream reset from 208 to 272. Two of these paths were the worst after the
       clock tree in releases 2.0 (+0.264 ns) and 2.1 (+0.757 ns).
     - The copies are widened to at most 4 taps each and those controls replicated per group where
       the first placement shows the paths short of margin. It showed none short, so the RTL keeps
       release 2.2's structure.
     - ``make start-slack GRADE=l17`` at the first placement and on the final layout with the
       sign-off run's parasitics, by path (run record The wide-capture derivative)
   * - DR-14
     - medium
     - At an edge lag the fit gives no fraction, so any drift from 7.5 to 8.5 pixels is reported as
       exactly 8, and a 7.6-pixel drift is off by 0.4 pixel and decorrelates static tissue falsely.
       The testbench's drift case was exactly 8 and the model makes the same error, so both passed.
     - The capture range is stated as plus or minus 8 whole pixels, and to subpixel accuracy up to
       7.5 pixels, with the error of each part of the range (section Wide-capture derivative of the
       plan).
     - ``registration`` at 17 lags, whose added blocks drift 7.75 pixels (checked against the true
       shift within half a pixel), exactly 8 and -8 (the layer on one pixel) and 8.5 and 9 (the edge
       lag), and ``make drift-error`` (the fit's error over drifts a quarter pixel apart on the model)
   * - DR-15
     - low
     - The plan's size came from the first synthesis at 117.6 MHz without clock gates (51,849
       cells), while release 2.2 synthesizes to 45,211, so the derivative is about 49,300, and the
       correlator grows by about 22% in cells, not a third.
     - The size is quoted from release 2.2 plus the lag table's difference.
     - the derivative's first synthesis beside release 2.2's (run record The wide-capture derivative)
   * - DR-16
     - high
     - The plan held the writer, and with it the link, until the pass reading the buffer ended, which
       is up to about 1,194 link cycles at 7.5 ns and 1,354 at 8.503 ns. The interface treats a stall
       of 32 link cycles or more as a restart. With a repeat 0 of 1,100 words at 8.503 ns the stall
       lasted over 200 cycles, the FPGA sent A-line 0 of repeat 0 again while the chip wrote it as
       repeat 1, and every later repeat straddled two of the FPGA's with no flag. No length of repeat 0
       keeps the stall under 32 cycles at both 7.5 and 8.503 ns.
     - No hold. A word whose buffer is busy is counted but not written (SRAM, A-line length and mean)
       and sets ``overrun``, so the previous block's map stays correct and framing is kept (plan,
       section Busy repeat buffers).
     - ``ring``, stages ``busy75`` and ``busy85``: a full block, a block whose repeat 0 has A-lines of
       32 pixels, and a full block, at 7.5 and 8.503 ns. The first and last maps equal the model's,
       ``overrun`` and ``line_length_error`` rise and ``link_stall`` neither rises nor falls. On
       release 3.0's RTL the first map differs in 283 and 402 bytes and ``overrun`` reads 0
       (run record ECO 2).
   * - DR-17
     - medium
     - With the hold, a restart requested by the host waited on the reset sequencer's drain of the
       pixel FIFO, which the hold kept full, so the restart waited for the pass. The readout then
       began after the FPGA's restart point, and about three bytes of the old map were counted into
       the next one.
     - Removed with the hold: the writer never stops taking words.
     - the restart runs (``resets``, ``reset_phase``, ``link``) on the ECO's RTL, and the ``ring`` run's
       restart stage: a core soft reset loaded 700 words into the short block, while its repeat 1 is
       discarded, with no byte of the abandoned map let out and the next block's map equal to the
       model's
   * - DR-18
     - medium
     - Release 1.1's sources take every ``eco/*.patch``, and releases 2.1 to 3.0 build on that copy.
       Patches for this change in eco/ either failed to apply to release 1.0's pass controller,
       stopping every build, or applied and changed releases 1.1 to 3.0, breaking ECO 1's equivalence
       and every frozen final DEF.
     - The patches are in eco/l17-eco2/, applied by a rule of their own to a copy of release 3.0's
       sources.
     - the final DEFs of releases 1.0, 1.1, 2.1, 2.2 and 3.0 rebuilt in the release checkout of
       release 3.1, which must equal their records (run record Release 3.1)
   * - DR-19
     - medium
     - A hold decided at the FIFO head read ``line_count`` one cycle late. At 12.4 ns, a repeat 0 of
       three full A-lines and an empty A-line 3 puts repeat 1's first entry one link cycle behind, and
       in about 40% of phase alignments the two reach the head in consecutive core cycles, so the whole
       of repeat 1 went into the busy buffer with ``overrun`` at 0. A pair due but not yet waiting was
       also left out of the busy set, so a first word after a backlog could enter the due pair's buffer.
     - The busy test is made where the write request is registered, on the word's own store buffer,
       and the busy set includes a pair from ``arrival_q`` on.
     - ``ring``, stage ``busy124`` (repeat 0 of three full A-lines and an empty A-line 3 at 12.4 ns;
       ``overrun`` reads 0 on release 3.0) and the backlog stage (A-lines of one pixel in repeat 3 after
       the pixel FIFO filled; the next block's first word meets repeat 1's buffer in the first cycle in
       which pair 1 waits, and release 3.0's map of that block differs in 519 bytes). No input reaches
       a word while a pair is due but not yet waiting: the three cycles of ``arrival_q`` end before the
       next repeat's four A-line entries have passed, so that part of the test is never the only one
       that holds (run record ECO 2)
