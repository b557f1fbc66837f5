OCTA decorrelation processor: design specification
===================================================

The OCTA chip registers and decorrelates OCT angiography B-scans. An acquisition FPGA
streams four repeats of each block of four A-lines. The chip aligns each repeat axially to
the one before it, computes split-spectrum amplitude decorrelation over four sub-bands,
accumulates three repeat pairs per pixel and returns an 8-bit map for each pixel of the
block. It is a full chip in IHP SG13G2 with a 65-pad ring, eight single-port SRAMs and a
117.6 MHz core clock. It was planned at about 31,000 standard cells. At ``LAGS`` 13 it synthesizes
to about 46,400 logic cells, 50% more, because the correlator alone takes about 18,700 cells
(thirteen two-stage 15 x 15 multipliers with 36-bit accumulators and the hold bank), the two
decorrelation lanes about 9,100 and the subpixel fit about 2,400 (runs/lags.rst).

The chip is implemented flat as one level, ``octa_chip``, which holds the pad cells and one
instance of ``octa_core``. The ports, the link and map protocols and the control ring are
specified in the interface specification (doc/interface.rst). This document specifies the
function bit for bit, the pass schedule, the resets, the test modes and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - link receiver
     - ``link_rx``
     - link, core
     - pad registers, pixel assembly, 16-entry link-to-core pixel FIFO, ``link_stall``
   * - restart sequencer
     - ``reset_seq``
     - link
     - turns restart requests into the stream resets of both domains
   * - repeat buffers
     - ``repeat_buffer``
     - core
     - six 512x64 SRAM wrappers, write port, buffer rotation, read streams
   * - pass sequencer
     - ``pass_ctrl``
     - core
     - depth, A-line and repeat counting, A-line means, offsets, correlation and lane passes
   * - axial registrar
     - ``lag_correlator``, ``subpixel_fit``
     - core
     - ``LAGS`` multiply-accumulates, hold bank, peak search, parabolic fit
   * - decorrelation lanes
     - ``decorr_lane`` (two)
     - core
     - interpolation, products, reciprocal, correlation terms
   * - map accumulator
     - ``map_accum``
     - core, link
     - two 512x32 SRAM wrappers, read-add-write, readout, 16-entry core-to-link map FIFO
   * - control ring
     - ``control_ring``
     - ring, core, link
     - ring shift chain, control and status registers, crossings to core and link
   * - memory BIST
     - ``mem_bist``
     - core
     - March C- on all eight SRAMs, one MISR per SRAM
   * - wrappers
     - ``sram_512x64``, ``sram_512x32``, ``clock_gate``, ``sync_bit``, ``reset_sync``,
       ``clock_mux``, ``async_fifo``
     - any
     - every macro, clock gate, clock multiplexer and synchronizer cell

``LAGS`` is the design's only size parameter. It is odd and lies between 13 and 25. The lag
range is -H to +H with H = (``LAGS`` - 1)/2, so the capture range is plus or minus H pixels.
It is 13, the value whose cell count at the first synthesis came nearest the planned
31,000 (runs/lags.rst), so the capture range is plus or minus 6 pixels.

Data formats
------------

Link words and pixels
~~~~~~~~~~~~~~~~~~~~~

A link word carries two unsigned 12-bit amplitudes. Two consecutive words make one pixel:

.. list-table::
   :header-rows: 1

   * - word of the pixel
     - ``link_data[11:0]``
     - ``link_data[23:12]``
   * - first (even)
     - sub-band 0
     - sub-band 1
   * - second (odd)
     - sub-band 2
     - sub-band 3

An A-line has 256 pixels (depth 0 to 255), so 512 words. ``link_start`` marks the first word
of each A-line. The full-band sum of a pixel is s = a0 + a1 + a2 + a3, an unsigned 14-bit
value (at most 16,380).

Buffer word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [11:0], [23:12], [35:24], [47:36]
     - sub-band 0, 1, 2, 3
   * - [61:48]
     - full-band sum s
   * - [63:62]
     - 0

Map word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - [15:0]
     - correlation sum of the pixel, unsigned, units of 1/4096
   * - [31:16]
     - structure sum of the pixel, unsigned, the sum of full-band sums

Repeats, blocks and buffers
---------------------------

A block is four repeats, each of four A-lines. Counting starts at the first A-line after
reset and run, which is A-line 0 of repeat 0 of a block. Every ``link_start`` begins the next
A-line. After A-line 3 of repeat 3 the next A-line is A-line 0 of repeat 0 of the next block.

Repeat r is written to buffer r mod 3, where r counts repeats since the last restart without
regard to blocks. Buffer k is the SRAM pair ``u_buf<k>_lo`` (A-lines 0 and 1) and
``u_buf<k>_hi`` (A-lines 2 and 3), at address {A-line[0], depth}.

A-line length
~~~~~~~~~~~~~

An A-line holds the pixels that arrive between its ``link_start`` and the next one, up to 256.
Pixels beyond the 256th are discarded. A pixel of which only the first word arrived before the
next ``link_start`` is discarded, so an A-line can hold no pixel at all; it still counts as an
A-line, of length 0. The core sees an A-line's start with its first whole pixel, or, when the
A-line has none, with the ``link_start`` that ends it. The number of pixels written is kept for
each A-line of each buffer, and every depth at or beyond it reads as a pixel of four zero
amplitudes (sum 0) in both passes. Words before the first ``link_start`` after a restart are
discarded. A short or long A-line sets the sticky status flag ``line_length_error``.

A-line mean
~~~~~~~~~~~

While an A-line is written, the full-band sums of its pixels are added into a 22-bit sum M.
Missing pixels count as 0. The A-line mean is m = (M + 128) >> 8, an unsigned 14-bit value, kept
for each A-line of each buffer. The correlator works on centred samples d(z) = s(z) - m, signed
15-bit values. Without the mean removal the amplitude pedestal of real tissue pulls the peak of
the correlation towards lag 0 (doc/design_review.rst, R2-1).

Pass schedule
-------------

When repeat r of a block has arrived and r is 1, 2 or 3, the pair (r-1, r) is processed as pair
q = r - 1, while repeat r+1 is written into the third buffer. Repeat r has arrived when pixel 255
of its A-line 3 has been written, or else when the core sees the start of the A-line after it
(A-line length). A pair runs these passes in order:

.. list-table::
   :header-rows: 1

   * - pass
     - work
     - core cycles, at most
   * - correlation
     - 4 A-lines, each 256 + 2H products and the read latency
     - 1,150
   * - fit
     - argmax and parabolic fit of the last A-line, after its last product
     - 40
   * - lanes
     - 4 A-lines x 256 pixels x 2 cycles, and the read latency
     - 2,070
   * - drain
     - lane and map pipelines
     - 40
   * - total
     -
     - 3,300

The fit of A-lines 0 to 2 overlaps the correlation of the next A-line. The pass of a pair
starts when its second repeat has arrived and ends with its last map write. The testbench
reports the longest pass as ``FIGURE repeat_cycles``. A repeat block takes 2,048 link cycles
to arrive (about 4,817 core cycles), so the passes of one pair end long before the next pair's
repeat has arrived. After pair 2 of a block the map is read out (see Map readout) while the
next block's repeats 0 and 1 arrive. With full A-lines and the clocks within their specified
periods no pair waits for a readout and none is skipped.

A pair that falls due while no pass runs and no other pair waits becomes the waiting pair. It
starts once no map readout runs and no readout of an earlier block is still to come, because
every pair writes the map. A pair that falls due while a pass runs or another pair waits is
skipped: it runs no pass and sets the sticky flag ``overrun``. So there is at most one waiting
pair, and it waits only for readouts.

Every block asks for exactly one readout, when its pair 2 ends or when its pair 2 is skipped.
Readouts run in the order in which they were asked for, and a readout starts only while no pass
runs. The readouts asked for before the waiting pair began to wait run ahead of its passes, and
those asked for while it waits run after them. So one map leaves for every block, in block order,
and no pass writes the map while a readout reads it. A block with a skipped pair is invalid: its map holds
whatever the map memory held, with the passes that did run applied to it, and ``overrun`` flags it.
The readouts still to come are counted in ``readouts_ahead`` (ahead of the waiting pair) and
``readouts_behind`` (behind it), 8 bits each, and both counts stop at 255. The input limit that
follows is given in the interface specification, section Map port.

These are the rules from release 3.2 on. In releases 1.0 to 3.1 a pair that falls due while a pass runs
or another pair waits also sets ``overrun``, but it replaces the waiting pair, and only a waiting
pair 0 is held back while the previous block's map is read out. A replaced pair 2 asks for no
readout, so its block's map never leaves, and a pair 1 or 2 can start while a readout still reads
the map.

From release 3.1 a word is also kept out of a buffer that a pass still reads (Busy repeat buffers).

Correlation
-----------

For each A-line j of the pair, the correlation over the lags l = -H .. +H is

   C(l) = sum over z = 0 .. 255 of d_cur(z) x d_prev(z + l)

where d_cur is the centred sample of the later repeat, d_prev that of the earlier one, and
d_prev(z + l) is 0 where z + l lies outside 0 .. 255. Each product is a signed 15 x 15-bit
product and each C(l) is held in a signed 36-bit accumulator, which cannot overflow: by the
Cauchy-Schwarz inequality abs(C(l)) is below 2^34 for any input.

The current sample is broadcast to all ``LAGS`` multiply-accumulates through a registered
fan-out tree and the previous sample runs through a tapped delay line of 2H + 1 stages. The
read stream presents, for t = 0 .. 255 + 2H, d_prev(t - H) and d_cur(t - 2H), each 0 outside
0 .. 255. Tap i of the delay line then meets the current sample at lag H - i. Each multiplier
has two pipeline stages. At the end of each A-line the accumulators are copied into a hold bank
before the first product of the next A-line, and the fit works from the copy.

Peak search and parabolic fit
-----------------------------

The peak lag p is the lag of the largest C(l). The lags are searched in the order 0, -1, +1,
-2, +2, .. -H, +H and a later lag replaces the current peak only when its C is strictly
greater, so a tie goes to the smaller abs(l), and between -l and +l to -l. With c- = C(p-1),
c0 = C(p) and c+ = C(p+1):

   N = c+ - c-,  D = 2 c0 - c- - c+

D is never negative and abs(N) never exceeds D, because c0 is at least c- and c+. The fraction
in units of 1/32 pixel is

   f = sign(N) x floor((32 abs(N) + D) / (2 D))

which is N/(2D) rounded to the nearest 1/32 with halves away from zero, and lies in -16 .. +16.
f is 0 when abs(p) = H (an edge lag) or D = 0. The shift of the A-line is the signed 11-bit value
sigma = 32 p + f, in units of 1/32 pixel, with abs(sigma) at most 32 H. A positive sigma means
that depth z of the later repeat shows the tissue that depth z + sigma/32 of the earlier one
showed. The shift reaches the lane pass within 40 core cycles of the A-line's last product,
and the fit's inputs do not change while it runs.

Cumulative offset
-----------------

All three pairs of a block are accumulated in the depth frame of repeat 1, so the three pairs
of a map pixel describe the same tissue. For each A-line j, ``pass_ctrl`` keeps the running sum
S_j of the shifts of pairs 1 and 2. The integer offset of pair q is

   O_j = 0 for q = 0,  O_j = (S_j + 16) >> 5 for q = 1 and 2

with S_j = sigma_j(pair 1) for q = 1 and sigma_j(pair 1) + sigma_j(pair 2) for q = 2, and an
arithmetic shift (halves round up). The correlation pass does not use O.

Lane pass
---------

For map depth a = 0 .. 255 of A-line j, the lane pass reads the current repeat at

   i = clamp(a - O_j)

and the previous repeat at the position i + sigma_j / 32. With P = 32 i + sigma_j, the integer
part k = P >> 5 (arithmetic) and the fraction g = P and 31 (0 .. 31), the samples of the
previous repeat are Q0 = prev(clamp(k)) and Q1 = prev(clamp(k + 1)). clamp(x) limits x to
0 .. 255. Every read at or beyond the A-line's length gives zeros.

Each of the four sub-bands b gives a correlation term from the current amplitude A = cur_b(i)
and the interpolated previous amplitude

   B = (Q0_b x (32 - g) + Q1_b x g + 16) >> 5

an unsigned 12-bit value. Lane 0 takes sub-bands 0 and 1, lane 1 sub-bands 2 and 3, one
sub-band per cycle, so a pixel takes two cycles.

Correlation term
~~~~~~~~~~~~~~~~

The correlation term is 2AB/(A^2 + B^2) in units of 1/4096, computed as a product with a
normalized reciprocal. All values are unsigned integers.

1. den = A^2 + B^2 and num = 2AB (25 bits each, num is at most den). If den = 0 the term is
   4096 and the steps below are skipped.
2. The normalization shift n (0 .. 24) is the number of leading zeros of den in 25 bits.
   mden = den << n has bit 24 set and mnum = num << n.
3. The seed index is t = mden[23:18] and the seed is r0 = floor(2^23 / (129 + 2t)), the
   reciprocal of the interval's midpoint in units of 2^-16 (a table of 64 17-bit entries).
4. One Newton step, with mh = mden >> 8 (17 bits):
   p = (mh x r0) >> 16,  e = 2^17 - p,  r1 = (r0 x e) >> 16.
5. With nh = mnum >> 8, the term is min(4096, (nh x r1 + 2^19) >> 20).

The term is 4096 for A = B and 0 when exactly one amplitude is 0.

Pixel results
~~~~~~~~~~~~~

A pixel's correlation value is the sum of its four terms (at most 16,384) and its structure
value is the full-band sum of the current repeat at i. Both reach ``map_accum`` once every two
cycles.

Map accumulation
----------------

``map_accum`` keeps one 32-bit map word (see Map word) for each of the 1,024 pixels of a block,
A-lines 0 and 1 in ``u_map_lo`` and A-lines 2 and 3 in ``u_map_hi``, at address
{A-line[0], depth}. Pair 0 writes the pixel's correlation and structure values, pairs 1 and 2
add them to the word read back. Each SRAM alternates a read and a write every cycle, and the
add has one full cycle between the read capture register and the write register. The sums
cannot overflow: the correlation sum is at most 3 x 16,384 = 49,152 and the structure sum at
most 3 x 16,380.

Map readout
~~~~~~~~~~~

After the last map write of pair 2 the map is read out, A-line 0 depth 0 first, then rising
depth, then A-lines 1, 2 and 3, one byte per pixel, into the 16-entry core-to-link map FIFO.
With correlation sum c, structure sum t and the ring's noise floor F (14 bits), the byte is

   0 if t < 3F, else (85 x (49,152 - c) + 8,192) >> 14

which is 255 x (1 - c / (12 x 4096)) rounded, since 255/49,152 = 85/16,384. A byte leaves on
``map_data`` with ``map_valid`` on the first link clock edge at which the FIFO is not empty, so
the 1,024 bytes take 1,024 link cycles (about 2,408 core cycles). The readout window, from the
end of pair 2 to the start of pair 0 of the next block, is about 6,400 core cycles.

Restart, resets and modes
-------------------------

See doc/interface.rst for what the ports show. This section gives the internal rules.

Resets
~~~~~~

``rst_n`` asserts asynchronously, clears the registers and is released through a
``reset_sync`` in each clock domain. Its minimum length is 300 ns, three ring clock periods,
whichever clocks run. The one register that it does not clear is the copy of ``A_BIST_EN`` in
``mem_bist`` from release 3.2 on (Memory BIST).

The stream of data is restarted by a *restart*. A restart is requested while any of these
holds: the ring's core soft reset bit is set, its link soft reset bit is set, its run bit is 0,
or the BIST is pending or busy. ``reset_seq`` in the link domain, cleared only by ``rst_n``,
serves the request in four steps:

1. ``link_stall`` rises (it also rises for flow control, but a restart holds it for at least
   32 link cycles).
2. The sequencer waits 8 link cycles for the words that the FPGA may still send after it sees
   ``link_stall`` (at most 4), then until the pixel FIFO is empty.
3. The stream reset of both domains is asserted. It holds while the request holds, and for at
   least 4 link cycles.
4. The stream reset is released. Once the core domain is seen out of reset through a
   synchronizer, and at least 32 link cycles after step 1, ``link_stall`` falls.

The stream reset clears the streaming logic of both domains: ``link_rx``, ``pass_ctrl``,
``repeat_buffer``'s counters, the registrar, the lanes and ``map_accum`` with both sides of both
FIFOs. It never clears ``mem_bist``, the SRAM wrappers' capture registers, the ring or the ring's
receivers in the core and link domains, which only ``rst_n`` clears. A soft reset of one domain
therefore abandons the block in both domains, and the first A-line after the restart is A-line
0 of repeat 0 of a new block. The core soft reset is the only one under which a BIST start is
accepted. ``map_valid`` is low while the stream reset is asserted in either domain, and a map
readout in progress is abandoned.

``link_clk`` and ``ring_clk`` may stop at any time. A soft reset bit and the run bit take effect
only while ``link_clk`` runs, and a BIST start waits for the restart, so with ``link_clk`` stopped a
start stays pending and ``bist_busy`` reads 1, unless the stream reset is already asserted. Then
the run goes ahead. ``rst_n`` clears the registers whether or not the clocks run. The minimum
length of a soft reset, from the ring load that sets the bit to the one that clears it, is one ring
access; the sequencer's own minimums apply inside it.

Test mode
~~~~~~~~~

With ``test_mode`` high, ``u_link_clk_mux`` and ``u_ring_clk_mux`` select ``core_clk`` for the link
and ring domains, every ``reset_sync`` passes ``rst_n`` straight through, and
``map_data[3:0]`` show the scan chain outputs. With ``scan_en`` high, every scan flop shifts on
``core_clk``; chains 0 to 3 start at ``link_data[3:0]`` and end at ``map_data[3:0]``. The clock
gates open when ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - timing mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - core 8.503 ns, link 20 ns, ring 100 ns
   * - ``shift``
     - 1
     - 1
     - core 50 ns on every scan flop
   * - ``bist``
     - 0
     - 0
     - as func, with the BIST busy register held at 1

Memory BIST
-----------

``mem_bist`` tests all eight SRAMs at once through each macro's ``A_BIST_*`` port. A run is
March C- (10 operations per address) with a solid background and then with a checkerboard
background, 20 x 512 = 10,240 operations per SRAM, about 87 us. ``A_BIST_CLK`` and ``A_CLK``
share one clock net.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations
   * - M0
     - up
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - up
     - read 0

Up is address 0 to 511 and down 511 to 0. Data 0 is all zeros in the solid background, and in
the checkerboard background 0x5555... at even addresses and 0xAAAA... at odd ones. Data 1 is the
complement of data 0.

Each SRAM has its own multiple-input signature register, 64 bits for a 512x64 SRAM and 32 bits
for a 512x32 SRAM, cleared at the start of a run. For each read, in the order of the reads, the
register takes

   next = (state << 1) xor (state[msb] ? P : 0) xor data

with P = 0x1B (x^64 + x^4 + x^3 + x + 1) for 64 bits and P = 0x0040_0007
(x^32 + x^22 + x^2 + x + 1) for 32 bits, both primitive. ``fail`` is set when any read
differs from the data that the march expects. Every macro of one width sees the same reads,
so fault-free memories leave the same signature in every register of that width:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - fault-free signature
   * - ``u_buf0_lo`` to ``u_buf2_hi`` (64 bits)
     - ``4112a8dafe60fc44``
   * - ``u_map_lo``, ``u_map_hi`` (32 bits)
     - ``2a4d3dac``

The reference model computes them (runs/bist_signatures.rst).

A start is accepted per doc/interface.rst. An accepted start is held as pending until the
stream reset of the core domain is asserted, as seen through a two-stage synchronizer, and
until 16 core cycles have passed since the start arrived. The second condition keeps a start
that follows the end of an earlier run from using a stream reset that the sequencer is already
releasing. Two core cycles later ``A_BIST_EN`` rises and the march begins. After the last read,
two idle cycles pass before ``A_BIST_EN`` falls, and ``done`` rises two cycles after that. While
the BIST is pending or busy the restart request holds, whatever the ring writes.

``rst_n`` during a run ends it at once, since it clears the sequence and every request register
asynchronously. From release 3.2 ``A_BIST_EN`` is the sequence's enable ORed with a copy of it taken
one edge of the free core clock later, in a register without reset. When ``rst_n`` cuts a run short,
``A_BIST_EN`` therefore falls at the first core edge after ``rst_n`` falls, one edge after the
march's last access. If the core clock is stopped while ``rst_n`` is low, ``A_BIST_EN`` stays high
until the first core edge, and every request is held in reset meanwhile. For the same reason
``A_BIST_EN`` is unknown from power-up until the first core edge, while ``rst_n`` holds every
request low. The copy changes nothing at the normal end of a run. So no SRAM access falls within
one cycle of a change of ``A_BIST_EN``, as the SRAM datasheet requires (kit SRAM datasheets,
Operation Tables). In releases 1.0 to 3.1 ``rst_n`` clears ``A_BIST_EN`` together with the
requests, so the last access of a run cut short falls at the core edge just before the change.

Clocks and clock gates
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (func)
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - pad, board oscillator
     - 8.503 ns
     - 0.256 ns
     - 0.05 ns
   * - ``link_clk``
     - pad, from the FPGA
     - 20 ns
     - 0.6 ns
     - 0.05 ns
   * - ``ring_clk``
     - pad, ring master
     - 100 ns
     - 3 ns
     - 0.05 ns

The three clocks are mutually asynchronous. Clock gates (``sg13g2_slgcp_1`` behind
``clock_gate``, test enable on ``scan_en``) cover the correlator (open during the correlation
pass), the lanes (open during the lane pass), ``map_accum``'s core side (open during the lane
pass and the readout) and the BIST (open while pending or busy).

The grade's low-power revision (``octa_chip_133lp``, release 2.2) adds clock gates at register
level, because in release 2.1 the registers that no gate stopped took 15.6 of the 35.9 mW while
changing in about 4% of their cycles. Each gate is an ``sg13g2_slgcp_1`` behind ``clock_gate``
with its test enable on ``scan_en``, and replaces the hold multiplexer of the registers behind it.
Every enable is open in reset as well, so that an asynchronous reset also acts at a clock edge in
simulation. The function is unchanged cycle for cycle at the chip's ports.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open when
   * - ``async_fifo`` ``g_entry[n].u_cg_entry``
     - entry n of the pixel FIFO (50 bits) and of the map FIFO (8 bits)
     - that entry is written
   * - SRAM wrappers ``u_cg_request``, ``u_cg_write``
     - the address and data registers ahead of each SRAM
     - an access, and a write, is requested
   * - SRAM wrappers ``u_cg_capture``
     - the read capture register at the macro pins
     - the cycle after a read on either port, since ``A_DOUT`` changes only then
   * - ``repeat_buffer`` ``u_cg_current``, ``u_cg_previous``
     - the current and previous stream registers
     - the read issued three cycles earlier returns
   * - ``pass_ctrl`` ``u_cg_pixel``, ``u_cg_store``
     - the captured pixel word and the buffer write word
     - a pixel is taken, and stored
   * - ``pass_ctrl`` ``u_cg_length``, ``u_cg_mean``
     - the A-line lengths and sum, and the A-line means
     - a write or line clear, and the mean update a cycle later
   * - ``pass_ctrl`` ``u_cg_shift``
     - the shifts, cumulative sums and offsets
     - a shift arrives, and the cycle after it
   * - ``pass_ctrl`` ``u_cg_mean_select``
     - the current and previous means
     - the correlation pass's data are a cycle away
   * - ``pass_ctrl`` ``u_cg_hold``, ``u_cg_lane_word``
     - the held first word, and the lanes' input words, tag and fraction
     - the first cycle of a lane pixel, and either cycle of its output
   * - ``subpixel_fit`` ``u_cg_fit``
     - the whole fit
     - from the start of a fit until the cycle after its result

Floorplan
---------

The die is 2730 x 2730 um with a square core of 1968.5 um, which the standard cells and
macros fill to 52%. The 65 pads sit in a ring 140 um inside the die edge, with the link on the
west side and the west half of the north side, the map port on the east side, the ring, clock,
reset and test pins on the south side and supply pads on every side. The core lies 60 um inside
the pads.

.. list-table::
   :header-rows: 1

   * - region
     - content
     - reason
   * - west strip, 150 um wide
     - the link registers and the pixel FIFO
     - next to the link pads
   * - buffer column, west of centre
     - the three buffer pairs (``u_buf0`` to ``u_buf2``), each pair facing across an 80 um pin
       channel, spread evenly up the core
     - the read buses of the current and previous repeat leave the column eastwards to the
       correlator and the lanes
   * - east edge, centred on the map pads
     - the map pair, facing across an 80 um channel
     - next to the map pads
   * - the rest of the core
     - the correlator, fit, lanes, map accumulation and control
     - placed by the tools along the data flow

Every macro keeps a 4 um halo free of rows. The register that captures each ``A_DOUT`` bit is
placed in the first two rows at its macro's pin edge before any other cell, so that nothing lies
between the pin and the register. The placer's target density is the cells' average share of the
free rows plus 0.10, so that the logic spreads and the decap, which takes 70% of every gap left in
the rows, stays near it.

The core grid has a TopMetal1 and TopMetal2 ring joined to the supply pads, straps of 2.2 um at
75.6 um pitch on both layers, and the Metal1 rails. Each SRAM gets Metal5 straps of 2 um at 20 um
pitch across its Metal4 supply pins, joined to TopMetal1. Signals route on Metal2 to Metal5.

The core clock's tree is built for the registers alone. The sixteen SRAM clock pins (``A_CLK`` and
``A_BIST_CLK``) are on a branch of their own from a buffer just above the clock pad, which reaches
them about 1.1 ns (slow corner) before the registers' clock. The SRAM inputs need about 0.95 ns of
hold at the slow corner, and the read path, whose clock-to-output is 6.4 to 6.6 ns, gains the same
time. The link and ring registers are clocked through their clock multiplexers, whose outputs have
trees of their own.

Speed grade 133
---------------

Release 2.1, which supersedes release 2.0, is a second grade of the chip with ``core_clk`` at 7.5 ns
(133.3 MHz) in ``func`` and ``bist`` and a setup uncertainty of 0.225 ns. The function is release 1.1's, with the map byte rule
synthesized into the netlist. Pinout, pad ring, outline, the link, map, ring and scan clocks and
every port budget are those of releases 1.0 and 1.1, so the grade is a drop-in part. The two
releases at 117.6 MHz are built and signed off beside it.

The ``func`` and ``bist`` constraints of every release share one body, which takes the core period
and its setup uncertainty from the release's core clock setting. Every bound that follows the core
period (the reset input, the Gray pointers, the held FIFO words and the ring levels into the core)
scales with it. The grade's constraints add transition limits on the core clock's paths, 0.75 ns
for data and 0.375 ns for clocks (Timing constraints, section Transition limits of the 133 MHz
grade), which the grade's repairs keep with 10% in hand and a routed ECO mends where the extracted
wires read near them.

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 and 1.1
     - release 2.1
   * - core period, setup uncertainty
     - 8.503 ns, 0.256 ns
     - 7.5 ns, 0.225 ns
   * - stage logic at the slow corner (period less uncertainty, derate and register overhead)
     - about 6.9 ns
     - about 6.0 ns
   * - SRAM clock pins ahead of the registers (slow corner)
     - about 1.1 ns
     - 1.2 to 1.5 ns
   * - spare groups
     - 52 groups of 17 cells, every cell within 250 um of a group
     - 98 groups of 9 cells, every cell within 250 um of a group with any one group out of service
   * - transition limits
     - the library's, 2.51 ns
     - 0.75 ns data, 0.375 ns clock, on the core clock's paths
   * - utilization of the core
     - 52.1%
     - 52.6%

The floorplan is release 1.0's, since no report of the grade showed it limiting: the same die, core,
pad ring, pin order, SRAM placement and grid, the four scan chains on the link and map pins, and
the SRAMs' own branch of the core tree, whose arms over 700 um each carry a repeater in the grade. With the SRAMs' clock-to-output of 6.4 to 6.6 ns at the
slow corner, the read path has about 0.3 ns before skew at 7.5 ns. The SRAM branch from the clock
pad therefore clocks the SRAMs 1.2 to 1.5 ns ahead of the registers, and the SRAM input paths, whose
address and data have several nanoseconds to spare, keep the difference as hold margin.

The spare groups are smaller and twice as dense as in releases 1.0 and 1.1, so that an ECO that
takes a group out of service leaves every cell within reach of another. A group holds one each of
``nand2_2``, ``nor2_2``, ``inv_2``, ``mux2_1``, ``a21oi_1``, ``o21ai_1`` and ``xor2_1`` with two tie
cells, and the groups take about 1% of the cell area. No grid group stands inside an SRAM pair's pin
channel, which keeps its own groups, so that the channel mouths stay free for the read buses.

Wide-capture derivative
-----------------------

Release 3.0 (configuration ``octa_chip_l17``) is release 2.2 with ``LAGS`` 17 (H = 8), the lag count
that the requirements plan. Everything else is release 2.2's: the function, pinout, pad sides and
order, clocks, modes, port budgets, transition limits and the power bound. Release 2.2 stays
buildable and unchanged beside it. Its RTL is release 2.2's with the parameter set at the top, and
its testbench is release 2.2's with the testbench package's ``LAGS`` at 17 and the drift cases below
added, each as a patch applied to a copy.

The capture range is plus or minus 8 whole pixels. A steady drift is registered to subpixel
accuracy up to 7.5 pixels, and from there to the edge lag the peak lies at an edge lag, where the fit
gives no fraction, so the shift is reported as a whole 8. The reference model gives these errors
against the true drift at 17 lags (``make drift-error``: drifts a quarter pixel apart, 16 scenes of
12 shifts at each, and drifts from 7.3 to 7.5 pixels in steps of 1/200 pixel over 64 scenes):

.. list-table::
   :header-rows: 1

   * - steady drift per repeat (pixels)
     - shift reported
     - largest error (pixels)
   * - up to 7.48
     - the parabolic fit, to 1/32 pixel
     - 1/8 (measured 0.09)
   * - 7.48 to 7.5
     - the fit, or the edge lag once it wins
     - 0.51
   * - 7.5 to 8.5
     - the edge lag, plus or minus 8
     - 0.5
   * - beyond 8.5
     - the edge lag, plus or minus 8
     - the drift less 8; the map decorrelates falsely

A drift of 8 pixels is therefore registered exactly, and the decorrelating layer stays on one map
pixel, while at 13 lags the same case lay outside the range.

The widths that follow ``LAGS``:

.. list-table::
   :header-rows: 1

   * - item
     - 13 lags
     - 17 lags
   * - multiply-accumulates and delay line taps
     - 13
     - 17
   * - hold bank
     - 468 bits
     - 612 bits
   * - peak index in the fit
     - 4 bits
     - 5 bits
   * - peak lag, 6-bit signed
     - -6 to +6
     - -8 to +8
   * - shift sigma, 11-bit signed, 1/32 pixel
     - -192 to +192
     - -256 to +256
   * - cumulative offset of pair 2
     - -12 to +12
     - -16 to +16
   * - sample copies (``GROUPS``), and taps that each drives
     - 3, with 4 or 5
     - 3, with 5 or 6
   * - correlation steps per A-line, 256 + 2H
     - 268
     - 272

The correlation pass takes 4 x 272 = 1,088 cycles (1,072 at 13 lags). The testbench's longest pass
of a pair is 3,184 core cycles at 7.5 ns, against 3,168 at 13 lags and the bound of 3,300.

The floorplan is release 2.2's arrangement in a larger outline: the buffer column on the west, the
map pair against the east edge and the same 65 pads on the same sides and in the same order, spread
along the longer sides. The core is square at 2023.5 um and the die 2787 um (7.77 mm2). The core
side comes from the derivative's first placement, in a core of 2020 um. Its standard cells
(1,002,443 um2) grow from placement to the final layout by release 2.2's share (909,833 to
970,049 um2), and with the macros (1,060,054 um2) they fill 52% of a square core of 2023.3 um.

The correlator's registers and the logic between them (2,328 registers and 22,881 cells, about
365,000 um2 at the grid stage) are placed in a region down the middle of the compute region, from
110 um east of the buffer column to the map pair and centred on the core, as tall as they need at a
density of 0.45. The region keeps the correlator's nets away from the buffer channels' east mouths,
where the read buses turn and where every earlier layout came nearest its routing capacity. It
guides global and detailed placement and is released afterwards, so that the spare groups, the
clock tree and the repairs may use its rows. The sample copies and the single-register controls
``start_half_q`` and ``end_sum_q`` keep release 2.2's structure, since their paths kept their margin
at the first placement (run record The wide-capture derivative).

Releases 3.2 and 3.3
--------------------

Release 3.3 (configuration ``octa_chip_l17r``) is the delivered release. Like release 3.2 before it,
it is a new layout run of the wide-capture derivative, synthesized and laid out anew with release
3.0's outline, pinout, floorplan and layout settings and the core clock at 7.5 ns. Its sources are
release 3.1's (release 3.0's with ECO 2) with the patches in l17r/ applied to a copy. Release 3.2
(commit 26de8b1) has the first three, which repair three rules, and release 3.3 adds the fourth:

.. list-table::
   :header-rows: 1

   * - unit
     - rule
     - section
     - release
   * - ``pass_ctrl``
     - a pair that falls due while a pass runs or another pair waits is skipped, and every block
       sends exactly one map, in block order
     - Pass schedule
     - 3.2
   * - ``pass_ctrl``
     - a pass keeps its repeat buffers only while its block is valid
     - Busy repeat buffers
     - 3.2
   * - ``mem_bist``
     - ``A_BIST_EN`` falls one core edge after the last access when ``rst_n`` cuts a run short
     - Memory BIST
     - 3.2
   * - ``pass_ctrl``
     - a block's repeat 0 goes into a buffer that no valid pass reads
     - Busy repeat buffers
     - 3.3

Pins, pad ring, clocks, modes, port budgets and ring fields are release 3.0's. Releases 1.0 to 3.1
stay buildable and unchanged beside release 3.3, and release 3.2 is built at its own commit.

Busy repeat buffers (releases 3.1 to 3.3)
-----------------------------------------

Releases 3.1 to 3.3 keep a repeat out of a buffer that a pass still reads. Release 3.1
(configuration ``octa_chip_l17-eco2``) adds the rule to release 3.0 as a functional ECO on release
3.0's routed database, and releases 3.2 and 3.3 have it, in the form given here, in their RTL.

Without the rule, when repeat 0 of a block has short A-lines, its repeat 1 starts early and goes to
the buffer of the previous block's repeat 2, which that block's pair 2 reads until its lane pass
ends. No pair is due at repeat 0, so ``overrun`` stays 0 and the previous block's map is wrong.
Holding the link until the buffer is free is not possible, because a pass lasts up to about 1,200
link cycles at 7.5 ns and the interface treats a stall of 32 link cycles or more as a restart. The
buffer is protected instead, and the block that it belongs to is flagged.

A pair in buffer b reads buffers b and b - 1 (mod 3), so only buffer b + 1 is free of it. From release
3.2 a buffer is busy while one of these reads it and the reader's block is valid:

.. list-table::
   :header-rows: 1

   * - reader
     - registers
     - from, to
   * - the running pair
     - ``pass_state``, ``current_buffer``, ``pass_error``
     - pass start to pass done, lane pass included
   * - the waiting pair
     - ``waiting``, ``waiting_buffer``, ``waiting_error``
     - pair taken to pass start

A block is invalid once one of its A-lines is short, long or empty, one of its words is discarded,
or one of its pairs is skipped while the block is still being stored. A short A-line is found at the
next line start, so a short A-line found at the first line start of a block counts to the block
before. The waiting pair and the running pair follow their block's errors until the next block
starts and keep them from then on (``waiting_same``, ``pass_same``). A pass of an invalid block
yields its buffers to the words that follow. They are written, and the invalid block's map, which
is wrong anyway, reads them. A pair that is due but not yet waiting needs no reader of its own,
because the next word into its buffers follows the whole next repeat, at least four words later.

The test is made in the cycle in which a word's write request is registered, on the word's own
store buffer (``store_buffer``), so a line start that opens a new repeat is judged against the
buffer that it opens. A word whose buffer is busy is counted as usual, so A-line, repeat and buffer
counting, ``line_length_error`` and the pair schedule are unchanged. It raises neither
``write_valid`` nor ``line_clear``, so neither the SRAM nor the buffer's A-line length, sum or mean
is written, and it sets ``overrun`` and makes its block invalid. No port, ring field or stall is
added.

After a block with short A-lines in any repeat, the block before it is correct, because its valid
pass keeps its buffers and the short block's words into them are discarded with ``overrun``. The
short block is invalid, and its late passes no longer keep their buffers. A short A-line that is
found at a line start frees its block's buffers for the word of that same line start.

A block's pairs read its repeats' buffers in order from repeat 0's, so repeat 0 may go into any
buffer. In release 3.3 the line start that opens a block (``block_start``) takes the buffer after
the last repeat's (``next_buffer``) unless a valid reader holds it, else the buffer after that, else
the last repeat's own buffer, and ``next_buffer`` when a valid reader holds all three
(``start_buffer``). Repeats 1 to 3 follow in order as before. The readers for the choice are the
running pair, the waiting pair and a pair of a valid block in any stage of ``arrival_q``, so a pair 2
of the ending block that is due but not yet waiting keeps its buffers. For the ending block's
validity the choice leaves out ``store_discard``, which ``block_start`` masks, so it forms no loop
through ``store_busy``.

When a short block ends within the last pass of the block before it, that pass is valid and reads
two buffers, and the third holds only the short block's words. The next block starts there and keeps
every word. Its repeat 1 reaches the pass's buffers a repeat later (40.96 us), and by then the pass
has ended, since it ends within 3,300 core cycles of its block's last word (40.9 us at 12.4 ns). The
blocks of full A-lines after a short block are therefore correct. In release 3.2 repeat 0 always
goes into ``next_buffer``, so that block loses the words that arrive while the pass reads it, and
sets ``overrun``.

Release 3.1 has five readers, whatever their block: the running pair, the waiting pair, and a pair
that is due but not yet waiting in each of the three stages of ``arrival_q`` (``arrival_repeat_q``
not 0, ``arrival_buffer_q``), from arrival to pair due. A short block's late passes therefore keep
their buffers too, and after a short repeat 2 or 3 the next block of full A-lines can lose words to
them, with ``overrun``.

At full rate nothing is discarded. The passes of a pair take 3,184 core cycles (23.9 us at 7.5 ns,
39.5 us at 12.4 ns), and a repeat of full A-lines takes 40.96 us, so every pass ends before a repeat
reaches its buffer. The workload's 0 stall cycles and its longest pass are unchanged.

In release 3.1 the rule needs no register. Synthesized alone, the patched pass controller has the
same 1,064 registers as release 3.0's and 28 cells (228 um2) more. The spare groups of release 3.0 hold seven
gates each (NAND2, NOR2, inverter, 2-input multiplexer, AOI21, OAI21 and XOR2). Written in those
gates the test takes about 37, ten of them 2-input multiplexers, while the four groups within 200 um
of the centre of the registers that it joins (groups 22, 90, 31 and 23) hold 28 gates and four
multiplexers. Once those four are used, the nearest unused group is 260.2 um from that centre, over
the spares' reach of 250 um. The ECO is therefore an all-layer one. Its 23 cells (a decode of the
store buffer, done twice for the fanout limit, a 4-input multiplexer for each of the five readers,
and the gating of the two write requests and of ``overrun``) are placed in the free
row space held by fill cells, beside the registers that they read and drive. No other cell moves,
and only the nets that they touch are routed again. Macros, pads, pins, outline, the grid on
TopMetal1 and TopMetal2 and the clock tree are unchanged, which sign-off's frozen check confirms
against release 3.0's final layout (run record ECO 2).
