Release 2.1
===========

Release 2.1 is the 133 MHz speed grade, configuration ``octa_chip_133``, with two changes over the
superseded release 2.0 (runs/release-2.0.rst): the testbench's link run fills the pixel FIFO at any
core period, and the grade's constraints set a data and a clock transition limit, with which the
grade was laid out anew (runs/grade-133.rst, section Transition limit). Releases 1.0 and 1.1 keep
their constraints and layouts.

The link run's overflow stimulus
--------------------------------

The link run's last part lets the FPGA model ignore ``link_stall`` for 150 link cycles while the
core clock is slowed, and then expects ``pixel_fifo_overflow``. In release 2.0 it slowed the core
clock eightfold, and at 7.5 ns the flag read 0.

Trace
~~~~~

A scratch copy of the bench (not committed) printed, at every link edge of the window, the word
sent, ``link_stall``, the model's count of stalled cycles, the FIFO's fill as its write side sees
it (16 less ``wr_room``) and as the two pointers give it, each write and each dropped entry. Both
periods run seed 1 of the release 1.1 RTL that the grade builds (ECO 1's patched sources), with the
bench as it was in release 2.0.

.. list-table::
   :header-rows: 1

   * - figure
     - 7.5 ns (slowed to 60 ns)
     - 8.503 ns (slowed to 68.0 ns)
   * - window opens at
     - 819,737 ns, block ``overflow`` at word 2,595 of 8,192 (5,597 left); fill 1, stall low
     - 820,337 ns, word 2,596 of 8,192 (5,596 left); fill 1 (0 by the pointers), stall low
   * - stalls in the window
     - two, from link cycles 46 and 115; each held 32 cycles, the model's restart, which
       stopped it until the stall fell
     - two, from link cycles 33 and 101, as at 7.5 ns
   * - words sent beyond the allowance
     - 28 in each stall, 56 in all (32 words each while the stall was high, less the 4 allowed)
     - 28 in each stall, 56 in all
   * - FIFO fill during the window
     - 10 entries (6 free) when the stall rose, then up to 15; 16 on the write side only in the
       edge after the last write of each stall, with no write in it
     - 10 when the stall rose, then 16 at link cycles 60, 62 and 63
   * - a word met a full FIFO
     - no: no entry dropped, flag 0, and the run failed on "pixel_fifo_overflow reads 0"
     - yes: one dropped at cycle 63 and one at cycle 131, flag 1 from cycle 64, and the run passed

In the window the model writes one entry every two link cycles, and the slowed core takes one
every 60 ns (every three link cycles) at 7.5 ns or every 68 ns at 8.503 ns. The chip raises
``link_stall`` with 6 entries free. The model goes on sending through the stall, but its restart
rule stops it after 32 link cycles of stall, in which it writes 16 entries while the core takes
640 / 60 = 10.7 at 7.5 ns and 9.4 at 8.503 ns. The FIFO therefore gains 5.3 entries, one short of
the 6 free, at 7.5 ns, and 6.6 at 8.503 ns, enough for a drop. The flag and its crossing work at
both periods: at 8.503 ns the flag rose at the edge after the dropped word, and at 7.5 ns no word
was dropped, so a flag of 0 was the right reading. The fault lies in the stimulus, whose slow-down
was tied to the 117.6 MHz period.

Fix
~~~

The window now runs the core at a fixed period, whatever its own, from the specification's figures
(tb/octa_tb_runs.svh, ``OVERFLOW_CORE_PERIOD``):

- the model's restart comes after ``RESTART_STALL`` = 32 link cycles of stall, in which it sends 32
  words at one word per link cycle, 16 pixels, as many as the FIFO's 16 entries;
- the core takes one pixel per core cycle; at 32 x 20 / 4 = 160 ns it takes the allowance's count,
  4, in those 32 cycles;
- so the FIFO gains 12 entries in each ignored stall, and any chip that raises ``link_stall`` with
  fewer than 12 entries free overflows; the allowance's 4 words need only 2, and this chip keeps 6;
- the block has 8,192 words and the window opens at about word 2,596, so 5,596 words are left for a
  window of 150.

The same trace with the fix gives, at 7.5, 8.503 and 12.4 ns alike: two stalls of 28 words beyond
the allowance each, the fill at 16, 13 dropped entries (7 in the first stall, 6 in the second), and
40 pixels sent in 19 core cycles.

Stimulus check
~~~~~~~~~~~~~~

Two ``stimulus:`` checks stand in the run, as the bench's others do:

- before the window, the words of block ``overflow`` left must cover the window's 150 link cycles;
- after it, the pixels sent in the window (block words of odd index whose first word also moved in
  it) less the core cycles in it must exceed the FIFO's 16 entries. The core takes at most one
  pixel a core cycle, so such a window drops an entry whatever the FIFO held when it opened. This
  is stricter than asking whether the window could fill the FIFO: it does not count on the chip's
  stall level.

Seen to fail, each on a scratch copy with one change:

- the window cut to 20 link cycles at 7.5 ns: "stimulus: the overflow window sent 9 pixels in 2
  core cycles, too few to fill a pixel FIFO of 16 entries", then "pixel_fifo_overflow reads 0";
- the RTL's overflow flag never set (``pixel_fifo_overflow <= 1'b1`` on a dropped entry made
  ``1'b0``), window as committed, 7.5 ns: the stimulus check passed (40 pixels in 19 core cycles)
  and the run failed on "after words beyond the allowance: pixel_fifo_overflow reads 0".

Runs
~~~~

``make bench-periods`` (outside CI) runs the grade's bench from ECO 1's patched sources at other
periods, seed 1:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - link, 7.5 ns
     - BENCH PASS; overflow window 40 pixels in 19 core cycles of 160 ns
   * - link, 8.503 ns
     - BENCH PASS; the same window
   * - link, 12.4 ns
     - BENCH FAIL, a listed miss: the overflow window is the same and its checks pass, but the
       run's earlier part fails first, "after A-lines of 1 and 0 pixels: overrun reads 1"
   * - workload, 12.4 ns
     - BENCH PASS; repeat cycles 3,163, stall cycles 0

The link run at 12.4 ns fails outside its overflow part, which is all that this change may touch.
Its block ``empty_lines`` has A-lines of 252, 1 and 0 pixels, so its repeat 1 is 1,522 words long
(30.4 us), while the passes of a pair take about 3,160 core cycles whatever the A-lines' lengths
(39.2 us at 12.4 ns). The chip raises ``overrun`` when repeat 2 arrives before the passes end, as
the specification asks, and the run, written for the 117.6 MHz period, expects 0. In scratch runs
of the same sources the link run passed at 8.8, 9.0, 9.2, 9.4 and 9.6 ns (9.6 ns with seed 3 as
well) and failed the same way at 9.8, 10.0, 11.0, 11.5, 12.0 and 12.2 ns. The workload run, whose
blocks have full A-lines, passes at 12.4 ns, so the interface's bound holds for full blocks.

Bench change
~~~~~~~~~~~~

``git diff --stat 9e1e2e2 -- tb/``::

    tb/octa_tb.sv       | 11 +++++++++++
    tb/octa_tb_runs.svh | 36 ++++++++++++++++++++++++++++++++++--
    2 files changed, 45 insertions(+), 2 deletions(-)

- tb/octa_tb.sv, the FPGA model's variables: a flag for the overflow window, and its counts of
  pixels sent and the last block word's index.
- tb/octa_tb.sv, ``word_moved``: in the window, a block word of odd index whose predecessor also
  moved in it counts as one pixel sent.
- tb/octa_tb_runs.svh, before ``run_link``: the window's length (150 link cycles, as before), the
  FIFO's 16 entries and the window's core period, 160 ns, with their derivation.
- tb/octa_tb_runs.svh, ``run_link``: two locals for the window's core cycles.
- tb/octa_tb_runs.svh, the overflow part: the check that the block covers the window, the window
  with the core at 160 ns in place of eightfold, and the check and note on pixels against core
  cycles.

No other check, bound or run changed. eco/3-map-byte-bench.patch applies to the new bench unchanged
(patch reports offsets of 11 and 32 lines for some hunks, and no fuzz).

Releases 1.0 and 1.1 with the new bench
---------------------------------------

The bench change touches every release's bench: release 1.0 runs tb/ as it stands, release 1.1 and
the grade run it with eco/3-map-byte-bench.patch applied. Before the change, the figures of the
release 2.0 record; after it, sign-off's ``--only lock,design,bench,coverage,mutants`` runs of this
work's development checkout (``build/ci/r10_func`` and ``build/ci/r11_func``):

.. list-table::
   :header-rows: 1

   * - release
     - bench, before / after
     - lines, before / after
     - branches, before / after
     - mutants (all, control), before / after
   * - 1.0
     - 12 of 12 runs / 12 of 12
     - 98.8% / 98.83% (1,013 of 1,025)
     - 98.4% / 98.44% (379 of 385)
     - 90%, 90% / 90% (27 of 30), 90% (18 of 20)
   * - 1.1
     - 12 of 12 runs / 12 of 12
     - 98.8% / 98.83% (1,014 of 1,026)
     - 98.4% / 98.45% (381 of 387)
     - 90%, 90% / 90% (27 of 30), 90% (18 of 20)
   * - 2.1 (the grade)
     - 10 of 12 in release 2.0 / 12 of 12
     - not measured / 98.83% (1,014 of 1,026)
     - not measured / 98.45% (381 of 387)
     - not measured / 90% (27 of 30), 90% (18 of 20)

The survivors are the same five in every release (README, Status); the grade has no new one. The
figures of the release checkout's runs follow below.

Release runs
------------

All three release targets ran from one clean clone of the "Release 2.1" commit (2132232), placed
beside the project's own checkout so that sign-off compared the locked limits, with ``build`` a link to
an empty folder. They ran one after the other, with nothing between them, in the order below. The
grade's target ran with ``SIGNOFF_ARGS=--release``, so its one whole sign-off run is both
``make signoff`` and ``signoff run signoff/octa_chip_133.toml --release``: the release bars, under
which nothing may be open.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time (UTC)
   * - ``make signoff SIGNOFF_ARGS=--release``
     - the grade's synthesis, layout and GDS built from nothing (final DEF byte for byte the
       development one, sha256 ``2bf3ed957fe2...``), then SIGNOFF PASS with the release bars (30
       items, ``record`` 17 of 17, DRC and LVS), and every project check passed (exit 0)
     - 04:48 to 05:40
   * - ``make signoff-1.1``
     - release 1.0's and ECO 1's layouts and GDS built from nothing, then SIGNOFF PASS (31 items,
       ``frozen`` 8 of 8, ``record`` 17 of 17, DRC with 863 rules and density, LVS); every project
       check passed but the spare distance (311.2 um), which signoff/pending lists as open, as
       before (exit 0)
     - 05:40 to 06:55
   * - ``make signoff-1.0``
     - release 1.0's layout and GDS, which ``make signoff-1.1`` had built in the same folder and
       which make found up to date, then SIGNOFF PASS (30 items, DRC and LVS, ``record`` 17 of 17),
       and every project check passed (spares 203.3 um) (exit 0)
     - 06:55 to 07:57

``make signoff SIGNOFF_ARGS=--release``, its sign-off run::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        72 of 72 items passed
   PASS  lvs          25 of 25 items passed, 1415 s
   PASS  drc          3 of 3 items passed, 1980 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS octa_chip_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   drc deck pass ran 591 KLayout rules, density
   figures: setup_slack_ns=0.98136 hold_slack_ns=0.113056 power_mw=35.861 utilisation_pct=52.567
            lines_percent=98.83 branches_percent=98.45 mutants_percent=90.0 control_mutants_percent=90.0

and its project checks on the grade's final design::

   utilization_pct 52.57 (final, limit 51 to 53) pass
   decap_share_pct 70.00 (limit at least 60) pass
   spare_distance_um 164.2 (limit at most 250, rebuffer12211 at (1115.5, 1729.3)) pass
   spare_distance_one_out_um 231.9 (limit at most 250, ..., group 13 out of service) pass
   current_density_Metal1_pct 53.4 (0.534 of 1 mA, limit at most 70%, at VDD (527.50, 785.90) width 0.26 um) pass
   density: 36 windows of 800 x 800 um a layer, pass
   reset: pass, control outputs known from rst_n on (RTL and final netlist, seeds 1 and 2)
   bist: pass, done after 3 polls and 149.7 us, fail 0, all signatures equal the model's
   scan: pass, 4 chains flushed in 3702 shifts at 50 ns
   make signoff: release 2.1: no step failed that signoff/pending does not list

The DRC deck reported 591 KLayout rules and density, where the other releases' runs report 863:
with ``--release``, sign-off leaves out the kit's extra rules on a design of over 10,000 cells (its
help, topic decks). Those rules were therefore run on the same GDS in a run of their own
(``signoff run signoff/octa_chip_133.toml --only drc``, without ``--release``), below.

Release 1.1
~~~~~~~~~~~

``make signoff-1.1``, its sign-off run::

   PASS  frozen       8 of 8 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        72 of 72 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          25 of 25 items passed, 1688 s
   PASS  drc          3 of 3 items passed, 3384 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS octa_chip-eco1: 31 passed; not applicable: rebuilt, levels, faults
   drc deck pass ran 863 KLayout rules, density
   coverage lines 98.83% (1,014 of 1,026), branches 98.45% (381 of 387); mutants 90% (27 of 30), control 90% (18 of 20)

and its project checks on the ECO's final design::

   utilization_pct 52.08 (final, limit 51 to 53) pass
   decap_share_pct 69.99 (limit at least 60) pass
   spare_distance_um 311.2 (limit at most 250, u_core.u_map.u_map_fifo.storage_q\[10\]\[2\]$_DFFE_PP__4087 at (2342.9, 803.2)) FAIL
   current_density_Metal1_pct 40.2 (0.402 of 1 mA, limit at most 70%, at VDD (485.10, 785.57) width 0.26 um) pass
   density: 36 windows of 800 x 800 um a layer, pass
   bist: pass, done after 3 polls and 149.7 us, fail 0, all signatures equal the model's
   scan: pass, 4 chains flushed in 3702 shifts at 50 ns
   make signoff: release 1.1: no step failed that signoff/pending does not list

Final DEFs after it: release 1.0's sha256 ``631504e67a20...`` and release 1.1's ``bb742bfe91ce...``,
byte for byte those of releases 1.0 and 1.1 since commit cdf4fef.

The kit's extra DRC rules on the grade's GDS, in the same clone after the release targets
(``signoff run signoff/octa_chip_133.toml --only drc``)::

   PASS  drc          3 of 3 items passed, 2954 s
   note: not counted: 803 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)

Release 1.0's and 1.1's bench, coverage and mutant figures in these runs equal the development runs'
above (12 of 12 runs; lines 98.83%, branches 98.44% and 98.45%; mutants 90% and 90%).

