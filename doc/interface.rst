OCTA chip interface
===================

The chip has 45 signal pads and 20 supply pads. An acquisition FPGA drives the sample link on
``link_clk`` and receives the map on the same clock. A host reaches the control and status
registers through a serial register ring on ``ring_clk``. The core runs on ``core_clk`` from a
board oscillator. The three clocks are mutually asynchronous.

Core clock
----------

Every release has the same pins and port timing, and differs only in the core clock that it is
signed off for. A longer period than the release's own meets timing too, as long as the core keeps
up with the link: the passes of a repeat pair take at most 3,300 core cycles and must end within
the 2,048 link cycles of the next repeat block, which bounds ``core_clk`` at 12.4 ns with the link
at 20 ns. Sign-off runs each release at its own period. The bound is simulated for blocks of full
A-lines: the testbench's workload run passes at 12.4 ns on the grade's sources, with 3,163 core
cycles for the passes of a repeat pair and no stall after the first A-line.

A block whose A-lines are shorter than 256 pixels, which the chip flags as ``line_length_error``,
has shorter repeats, while the passes take as long as for full A-lines; the bound then shrinks in
proportion to the repeat's words, and a later repeat that arrives before the passes end raises
``overrun``. The testbench's link run, whose block of short A-lines has a repeat of 1,522 words,
passes up to 9.6 ns and raises ``overrun`` from 9.8 ns on. Release 3.0's passes take 3,184 core
cycles at 17 lags, so its link run passes up to 9.62 ns and raises ``overrun`` from 9.64 ns, and its
workload run passes at 12.4 ns with 3,179 cycles for a pair. Release 3.1 keeps these figures. From
9.64 ns its link run also discards words of the blocks of short A-lines, by the rule below, so those
blocks' maps are invalid as well.

From release 3.1 the chip keeps a repeat out of a buffer that a pass still reads. A repeat is
stored in one of three buffers, and the passes of a pair read the pair's buffer and the one before
it. A word whose buffer is busy when it is stored is counted as usual (its A-line and its repeat
count as if it had been written) but not written, so the buffer's samples, A-line lengths and A-line
means keep what the passes read. Such a word sets ``overrun``. The chip neither stalls the link for
it nor adds a status bit.

From release 3.2 a buffer is busy while the running pair's passes read it (from the start of the
correlation pass to the end of the lane pass) or while it is held for the waiting pair, as long as
that pair's block is valid. A block is invalid once one of its A-lines is short, long or empty, one
of its words is discarded, or one of its pairs is skipped (Map port) while it is being stored. So,
after a block with short A-lines in any repeat:

- the map of the block before it is correct, and is read out as usual, because that block's passes
  keep their buffers and the short block's words into them are discarded;
- the block with short A-lines is invalid, which ``line_length_error`` shows, with ``overrun`` where
  its words were discarded or its pairs skipped;
- the blocks after it are framed as before, starting at repeat 0, and a block of full A-lines is
  correct again, because the passes of the invalid block, however late they run, no longer keep
  their buffers, and in release 3.3 a block's repeat 0 goes into a buffer that no valid pass reads,
  so the words of the blocks after it are written.

When the short block ends within the last pass of the block before it, that pass still reads two of
the three buffers, and the third holds only the short block's words. In release 3.3 the next block's
repeat 0 is stored in that third buffer, and its repeat 1 reaches the pass's buffers a repeat
(40.96 us) later, after the pass has ended. In release 3.2 repeat 0 always goes into the buffer after
the previous repeat's, so that block loses the words that arrive while the pass reads it, and sets
``overrun``. A host of release 3.2 or 3.3 treats as invalid the block in which ``overrun`` or
``line_length_error`` rose, and uses every other map.

In release 3.1 the running pair, the waiting pair and a pair that is due but not yet waiting keep
their buffers busy, whatever their block. After a block whose repeat 0 has short A-lines, the block
before it keeps its buffers, the short block is invalid (``line_length_error``, and ``overrun`` where
its words were discarded) and the blocks of full A-lines after it are correct. After a short repeat 2
or 3, however, the short block's last passes run late and still keep their buffers, so the next block
of full A-lines can lose words to them and is invalid too, while ``overrun`` may already have risen
in the short block. The pass schedule of releases 1.0 to 3.1 can also lose a map, or change the map
of the block before the short one during its readout (Map port). In release 3.1 a rise of
``overrun`` can therefore go with a wrong map in the block before or after the one in which it rose.

In releases 1.0 to 3.0 no buffer is protected. When repeat 0 of a block has short A-lines, the
block's repeat 1 can be written into the buffer that the previous block's last pair still reads, and
the previous block's map is then wrong with ``overrun`` at 0. Only ``line_length_error``, which the
short A-lines raise, shows it, so a host of those releases that sees ``line_length_error`` must treat
as invalid both the short block's map and the map of the block before it.

At full rate no word is discarded: the passes of a pair end within the next repeat
(3,184 core cycles, 23.9 us at 7.5 ns and 39.5 us at 12.4 ns, against the 40.96 us of a repeat of
full A-lines).

.. list-table::
   :header-rows: 1

   * - release
     - ``core_clk`` period in ``func`` and ``bist``
     - frequency
   * - 1.0 and 1.1
     - 8.503 ns to 12.4 ns
     - 117.6 MHz down to 80.6 MHz
   * - 2.1 (and the superseded 2.0), 2.2, 3.0, 3.1, 3.2 and 3.3
     - 7.5 ns to 12.4 ns
     - 133.3 MHz down to 80.6 MHz

In ``shift`` and ``capture`` ``core_clk`` runs at 50 ns (20 MHz) in every release.

Pads
----

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Each output drives a 5 pF
board load.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - edge
     - clock
     - function
   * - ``link_clk``
     - in
     - west
     - (clock)
     - link clock, 50 MHz, from the FPGA
   * - ``link_valid``
     - in
     - west
     - ``link_clk``
     - a word transfers at this edge
   * - ``link_start``
     - in
     - west
     - ``link_clk``
     - the word is the first of an A-line
   * - ``link_data[13:0]``
     - in
     - west
     - ``link_clk``
     - link word, low bits; bits 3:0 are the scan inputs in test mode
   * - ``link_data[23:14]``
     - in
     - north, west half
     - ``link_clk``
     - link word, high bits
   * - ``link_stall``
     - out
     - west
     - ``link_clk``
     - flow control and restart
   * - ``map_data[7:0]``
     - out
     - east
     - ``link_clk``
     - map byte; bits 3:0 are the scan outputs in test mode
   * - ``map_valid``
     - out
     - east
     - ``link_clk``
     - a map byte transfers at this edge
   * - ``core_clk``
     - in
     - south
     - (clock)
     - core clock, 117.6 MHz or 133.3 MHz by release (Core clock)
   * - ``rst_n``
     - in
     - south
     - asynchronous
     - chip reset, active low
   * - ``test_mode``
     - in
     - south
     - static
     - test mode; 0 in normal operation
   * - ``scan_en``
     - in
     - south
     - static in normal operation
     - scan shift enable; 0 in normal operation
   * - ``ring_clk``
     - in
     - south
     - (clock)
     - ring clock, 10 MHz
   * - ``ring_sel``
     - in
     - south
     - ``ring_clk``
     - ring access in progress
   * - ``ring_in``
     - in
     - south
     - ``ring_clk``
     - serial data into the chain
   * - ``ring_out``
     - out
     - south
     - ``ring_clk``
     - serial data out of the chain

.. list-table:: Supply pads
   :header-rows: 1

   * - edge
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 1
     - 1
     - 1
     - 1
   * - north (east half)
     - 2
     - 2
     - 1
     - 1
   * - east
     - 2
     - 2
     - 1
     - 1
   * - south
     - 1
     - 1
     - 1
     - 1

All inputs are sampled on the rising edge of their clock, and all outputs change after the
rising edge of their clock, with the budgets below measured at the pads. An output budget is an
output delay: the board needs the output that many nanoseconds before the next edge, and the
output does not change before the edge.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - budget
   * - ``link_valid``, ``link_start``, ``link_data``
     - ``link_clk``
     - valid from 13 ns after an edge to 2 ns after the next
   * - ``link_stall``, ``map_data``, ``map_valid``
     - ``link_clk``
     - valid no later than 12 ns after the edge (8 ns before the next), into 5 pF
   * - ``ring_sel``, ``ring_in``
     - ``ring_clk``
     - valid from 40 ns after an edge until the next edge
   * - ``ring_out``
     - ``ring_clk``
     - valid no later than 60 ns after the edge (40 ns before the next), into 5 pF

Sample link
-----------

A word transfers at each rising edge of ``link_clk`` at which ``link_valid`` is high. The FPGA may
leave gaps of any length between words. ``link_start`` is read only with ``link_valid`` and marks
the first word of an A-line. A pixel is two words: the first carries sub-band 0 in bits 11:0 and
sub-band 1 in bits 23:12, the second sub-bands 2 and 3. An A-line is 256 pixels (512 words), and
a block is four repeats of four A-lines (8,192 words). The FPGA sends the four A-lines of a block
in order for each repeat, then the next repeat, without any marker other than ``link_start``.

Stall rule
~~~~~~~~~~

The FPGA samples ``link_stall`` at every rising edge. Once it samples ``link_stall`` high, it may
transfer words only at that edge and the three edges after it, and at no later edge until it
samples ``link_stall`` low. So at most 4 words follow a stall. The chip never loses a word that
keeps to this rule.

``link_stall`` is high for one of two reasons:

.. list-table::
   :header-rows: 1

   * - reason
     - length
     - what the FPGA does
   * - flow control, the pixel FIFO is nearly full
     - fewer than 32 link cycles
     - pauses, then goes on with the next word
   * - restart
     - 32 link cycles or more
     - discards any map bytes of an unfinished map, and after ``link_stall`` falls begins
       with A-line 0 of repeat 0 of a block

With ``core_clk`` and ``link_clk`` at their specified periods the core takes up to one pixel per
core cycle from the FIFO and never waits, so flow-control stalls do not occur and every stall is a
restart. The FPGA may still treat a short stall as flow control.

Words beyond the allowance are written into the FIFO while it has room. A word that finds it
full is dropped and sets the sticky flag ``pixel_fifo_overflow``.

Restart
~~~~~~~

A restart is requested while the run bit is 0, either soft reset bit is 1, or the BIST is
pending or busy. The chip raises ``link_stall`` within 6 link cycles of the load that requests a
restart, waits for the allowed words and for the FIFO to drain, then resets the streaming logic of
both clock domains. When the request ends (the load that ends it, or the end of a BIST run) the
streaming logic leaves reset, and ``link_stall`` falls once the core is out of reset, within 12 link
cycles of the end of the request and not sooner than 32 link cycles after it rose. The first A-line
after the restart is A-line 0 of repeat 0 of a new block. A block that was in progress is
abandoned, and so is a map readout: ``map_valid`` stays low from the start of the stream reset.

``rst_n`` is a restart too. While it is low ``link_stall`` is high, ``map_valid`` is low and words
are discarded. After it the run bit is 0, so ``link_stall`` stays high until the host sets run.

Reset release
~~~~~~~~~~~~~

``rst_n`` must stay low for at least 300 ns (three ring clock periods). After it rises, each clock
domain leaves reset at the second rising edge of its own clock, through its reset synchronizer.
The ring samples ``ring_sel`` from the third rising ``ring_clk`` edge after ``rst_n`` rises, so
the host keeps ``ring_sel`` low until then and may start an access at that edge. The link accepts
words only after ``link_stall`` has fallen, which needs a ring access that sets run.

Words before the first ``link_start`` after a restart are discarded. A pixel whose second word
is missing when a ``link_start`` arrives is discarded, and after the 256th pixel it sets no flag.
An A-line of fewer than 256 pixels reads as zeros beyond its last pixel, and pixels beyond the
256th are discarded. Both set the sticky flag ``line_length_error``, and the maps of that block are
computed as the design specification states for such A-lines. A short A-line sets
``line_length_error`` with the first whole pixel of the next A-line, or, when that A-line has none,
with the ``link_start`` that ends that A-line, and a long one with its 257th pixel. An A-line that
a restart or ``rst_n`` cuts off sets nothing more.

Map port
--------

The map of a block leaves as 1,024 bytes, A-line 0 depth 0 first, then rising depth, then
A-lines 1, 2 and 3. A byte transfers at each rising edge of ``link_clk`` at which ``map_valid`` is
high. The FPGA cannot stall the map. At full rate the map of block b leaves while repeats 0 and 1
of block b + 1 arrive, and the last byte leaves before pair 0 of block b + 1 starts. A restart
abandons a map in progress and every map still to come: the FPGA then discards the bytes it
received of the unfinished map.

From release 3.2 exactly one map leaves for every block since the last restart, in block order, so the
FPGA can count maps to tell which block each belongs to. A pair that falls due while a pass runs or
another pair waits is skipped and sets ``overrun``, and its block's map still leaves but is invalid
(design specification, section Pass schedule). No pass starts while a map is read out or an earlier
block's map is still to be read out, so a readout never sees the map change. Maps still to be read
out go ahead of the next block's passes. After a run of blocks that are each shorter than their own
readout, a block of full A-lines can therefore have a pair skipped while those maps still leave, and
is then flagged like any other.

The chip counts at most 255 maps still to be read out. Only blocks shorter than the 1,024 link cycles
of their own map readout, sent back to back for more than 255 blocks, can exceed that count, and the
FPGA must not send such a sequence. Beyond it a map is lost, and every later map goes to the wrong
block until a restart.

In releases 1.0 to 3.1 the chip holds one waiting pair, and a pair that falls due while another
waits replaces it and sets ``overrun``. Only a waiting pair 0 is held back while a map is read out.
When repeats arrive faster than the passes, as with blocks of very short A-lines, a block's pair 2
can be lost, and then its map never leaves and every later map goes to the wrong block until a
restart. A pair 1 or 2 can also start while the previous block's map is still read out, and that map
is then wrong. Once ``overrun`` has risen, a host of those releases can therefore tell which block a
later map belongs to only after a restart.

Each byte is the pixel's decorrelation on a scale of 0 to 255. With the pixel's correlation sum c
and structure sum t over the three repeat pairs and the ring's ``noise_floor`` F, the releases
give:

.. list-table::
   :header-rows: 1

   * - release
     - t < 3F (masked)
     - t >= 3F
   * - 1.0
     - 0
     - (85 x (49,152 - c) + 8,192) >> 14
   * - 1.1 and later (2.1 to 3.3)
     - 0
     - max(1, (85 x (49,152 - c) + 8,192) >> 14)

The shifted term is 255 x (1 - c / 49,152) rounded. In release 1.1 only a masked pixel reads 0,
so the host can tell it from fully correlated static tissue (c of 49,056 or more), which reads 0
in release 1.0 and 1 in release 1.1. Every other byte is the same in both releases.

A readout reads ``noise_floor`` in the core domain when it starts, at most 8 core cycles and 4 link
cycles before its first byte, and keeps that value for all of its bytes.

In test mode ``map_data[3:0]`` show the scan chain outputs, and ``map_data[7:4]`` and
``map_valid`` are not defined.

Control ring
------------

The ring is a 496-bit shift chain. A ring access is:

1. The host raises ``ring_sel``. The first rising ``ring_clk`` edge with ``ring_sel`` high loads the
   chain with the status image below. Bit 0 of the image then shows on ``ring_out``.
2. The host gives 496 more rising edges with ``ring_sel`` high. At each, the chain shifts one
   place towards ``ring_out``: bit k moves to k - 1 and ``ring_in`` enters bit 495. Before edge n
   (n = 1 .. 496) the host reads image bit n - 1 on ``ring_out`` and drives ``ring_in`` with bit
   n - 1 of the value to be written.
3. The host lowers ``ring_sel``. The first rising edge with ``ring_sel`` low loads the writable
   registers from the chain.

An access takes 498 ring cycles (49.8 us at 10 MHz). An access with ``ring_sel`` lowered early
loads whatever the chain holds then: the host must always complete the 496 shifts. Read-only
bits of the value written are ignored.

.. list-table:: Chain image
   :header-rows: 1

   * - bits
     - name
     - access
     - reset
     - function
   * - 0
     - ``run``
     - read and write
     - 0
     - 0 requests a restart and holds the stream stopped
   * - 1
     - ``core_soft_reset``
     - read and write
     - 0
     - requests a restart and holds it; a BIST start is accepted only with this bit set
   * - 2
     - ``link_soft_reset``
     - read and write
     - 0
     - requests a restart and holds it
   * - 3
     - ``bist_start``
     - write, reads 0
     - 0
     - 1 starts a BIST run (see BIST)
   * - 4
     - ``clear_flags``
     - write, reads 0
     - 0
     - 1 clears the sticky flags
   * - 15:5
     - reserved
     - reads 0
     - 0
     -
   * - 29:16
     - ``noise_floor``
     - read and write
     - 0
     - map pixels with a mean structure below this value read 0
   * - 31:30
     - reserved
     - reads 0
     - 0
     -
   * - 32
     - ``bist_done``
     - read
     - 0
     - the last accepted BIST run has finished
   * - 33
     - ``bist_fail``
     - read
     - 0
     - that run found a read that differed from the expected data
   * - 34
     - ``bist_busy``
     - read
     - 0
     - a BIST run is pending or running
   * - 35
     - ``overrun``
     - read, sticky
     - 0
     - a pair fell due while a pass ran or another pair waited (from release 3.2 that pair is
       skipped); from release 3.1 also a word that was not written because its repeat buffer was
       busy
   * - 36
     - ``line_length_error``
     - read, sticky
     - 0
     - an A-line was shorter or longer than 256 pixels
   * - 37
     - ``pixel_fifo_overflow``
     - read, sticky
     - 0
     - a link word was dropped because the FIFO was full
   * - 38
     - ``streaming``
     - read
     - 0
     - the stream is out of restart and ``link_stall`` has fallen
   * - 39
     - ``bist_refused``
     - read, sticky
     - 0
     - a start was written with ``core_soft_reset`` 0
   * - 47:40
     - reserved
     - reads 0
     - 0
     -
   * - 111:48
     - ``signature_buf0_lo``
     - read
     - 0
     - MISR of ``u_buf0_lo``
   * - 175:112
     - ``signature_buf0_hi``
     - read
     - 0
     - MISR of ``u_buf0_hi``
   * - 239:176
     - ``signature_buf1_lo``
     - read
     - 0
     -
   * - 303:240
     - ``signature_buf1_hi``
     - read
     - 0
     -
   * - 367:304
     - ``signature_buf2_lo``
     - read
     - 0
     -
   * - 431:368
     - ``signature_buf2_hi``
     - read
     - 0
     -
   * - 463:432
     - ``signature_map_lo``
     - read
     - 0
     - MISR of ``u_map_lo``
   * - 495:464
     - ``signature_map_hi``
     - read
     - 0
     - MISR of ``u_map_hi``

The signatures are those at the capture edge, and they read 0 while ``bist_done`` reads 0. A
status bit shows in the image of a capture at most 4 ring cycles after it changes in its own
domain. Each writable register reaches the core and link domains within 4 cycles of the receiving
clock after the load.

Sticky flags are cleared by ``rst_n`` and by a load that writes ``clear_flags``. The clear acts in
each flag's own clock domain within 4 cycles of that clock after the load, and a flag raised in that
cycle, or by the same load, is kept. A capture within 7 ring cycles after that load reads
``overrun``, ``line_length_error`` and ``pixel_fifo_overflow`` as 0.

BIST
----

A load that writes ``bist_start`` 1 together with ``core_soft_reset`` 1 starts a run. The load
clears the ring's ``bist_done`` and ``bist_fail``. The run waits until the restart has reset the
core's streaming logic, runs for about 10,250 core cycles (87 us at 117.6 MHz, 77 us at 133.3 MHz), and then sets ``bist_done``,
with ``bist_fail`` and the signatures. ``bist_done`` is set only by the end of a run that started
after the load, so a poll right after a start reads 0. With ``link_clk`` running, ``bist_done``
reads 1 from a capture between 10,264 core cycles after the load that starts the run and 10,400
core cycles and 4 ring cycles after it.

A load that writes ``bist_start`` 1 with ``core_soft_reset`` 0 is refused: nothing starts, the ring's
``bist_done`` and ``bist_fail`` keep their values and ``bist_refused`` is set.

While a run is pending or busy, the restart holds whatever the ring writes, so a poll that writes
``core_soft_reset`` 0 or ``run`` 1 takes effect only when the run ends. A start written with
``core_soft_reset`` 1 while a run is pending or busy clears the ring's copies but starts nothing
new, and ``bist_done`` is then set when the run in progress ends. One written with
``core_soft_reset`` 0 is refused as above.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a ring load changes ``noise_floor`` during a readout
     - the readout keeps the value it read at its start (Map port); the next readout uses the new
       value
   * - a ring load writes ``run`` 0 or a soft reset during a pass or a readout
     - restart: the block and the readout are abandoned
   * - a ring load writes the same control values as before
     - no effect on the stream
   * - ``bist_start`` and ``core_soft_reset`` in one load during traffic
     - the restart runs first (stall, allowance, drain, stream reset), then the run starts
   * - ``bist_start`` without ``core_soft_reset``
     - refused, ``bist_refused`` set
   * - a poll during a run
     - reads ``bist_busy`` 1 and ``bist_done`` 0; control bits written take effect after the run
   * - two runs back to back
     - each start clears ``bist_done``; it is set again only at the end of the second run
   * - words after ``link_stall`` within the allowance
     - accepted, then discarded with the abandoned block if the stall is a restart
   * - words beyond the allowance
     - accepted while the FIFO has room, else dropped with ``pixel_fifo_overflow``
   * - ``link_start`` before pixel 256
     - the A-line ends short, ``line_length_error``
   * - more than 256 pixels before ``link_start``
     - the extra pixels are dropped, ``line_length_error``
   * - ``rst_n`` during traffic
     - the registers are cleared (from release 3.2, ``A_BIST_EN`` at the next core clock edge); words are
       discarded until the host sets run again
   * - a soft reset bit cleared before the restart has reached the stream reset
     - the restart still completes all four steps
   * - ``link_valid`` on the first link edge after a stream reset ends
     - ``link_stall`` is still high then, so the FPGA sends nothing; a word that comes anyway is
       discarded unless it has ``link_start``
