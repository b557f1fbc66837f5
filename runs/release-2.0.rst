Release 2.0
===========

Release 2.0 is the 133 MHz speed grade (runs/grade-133.rst), configuration ``octa_chip_133``, built
beside releases 1.0 and 1.1. Each release's sign-off is one make target. All three were run from one
clean clone of the release 2.0 commit (9e1e2e2), placed beside the project's own checkout so that
sign-off compared the locked limits, with ``build`` a link to an empty folder. They ran one after
the other, with nothing between them, in the order below.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time (UTC)
   * - ``make signoff-1.1``
     - release 1.0's and ECO 1's layouts and GDS built from nothing, then SIGNOFF PASS (31 items,
       ``record`` 17 of 17, DRC with 863 rules); every project check passed but the spare distance
       (311.2 um), which signoff/pending lists as open (exit 0)
     - 22:22 to 23:46
   * - ``make signoff``
     - the grade's synthesis, layout and GDS built from nothing (final DEF byte for byte the
       development one, sha256 ``fed5f55ba1d5...``), then SIGNOFF OPEN: 26 items passed (``record``
       17 of 17, DRC with 863 rules, LVS), and bench, coverage, mutants and gatesim open as
       signoff/pending lists them; every project check passed (exit 0)
     - 23:46 to 00:51
   * - ``make signoff-1.0``
     - release 1.0's layout and GDS, which ``make signoff-1.1`` had built in the same folder
       and which make found up to date, then SIGNOFF PASS (30 items, ``record`` 17 of 17, DRC with 863 rules, LVS), and every project
       check passed (exit 0)
     - 00:51 to 01:57

Both 117.6 MHz final DEFs of the clone are byte for byte those built from commit cdf4fef, before the
grade's changes: release 1.0's sha256 ``631504e67a20...``, release 1.1's ``bb742bfe91ce...``.

Release 1.1
-----------

``make signoff-1.1``, its sign-off run::

   SIGNOFF PASS octa_chip-eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        72 of 72 items passed
   PASS  lvs          25 of 25 items passed, 1787 s
   PASS  drc          3 of 3 items passed, 3859 s
   PASS  record       17 of 17 items passed

and its project checks on the ECO's final design::

   utilization_pct 52.08 (final, limit 51 to 53) pass
   decap_share_pct 69.99 (limit at least 60) pass
   spare_distance_um 311.2 (limit at most 250, u_core.u_map.u_map_fifo.storage_q\[10\]\[2\]$_DFFE_PP__4087 at (2342.9, 803.2)) FAIL
   octa_chip-eco1/check-spares: failed, listed as open in signoff/pending
   current_density_Metal1_pct 40.2 (0.402 of 1 mA, limit at most 70%, at VDD (485.10, 785.57) width 0.26 um) pass
   density: 36 windows of 800 x 800 um a layer, pass, 257 s
   bist: pass, done after 3 polls and 149.7 us, fail 0, all signatures equal the model's
   scan: pass, 4 chains flushed in 3702 shifts at 50 ns
   make signoff: release 1.1: no step failed that signoff/pending does not list (the sign-off verdict is above)

The spare check also reports the distance with one group out of service, which it bounds only for
release 2.0: 442.5 um on release 1.1.

The 133 MHz grade
-----------------

``make signoff``, its sign-off run::

   SIGNOFF OPEN octa_chip_133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
   OPEN  bench        15 of 17 items passed
           fail run/test=link: BENCH FAIL, after: ERROR at 922437.0 ns: after words beyond the allowance: pixel_fifo_overflow reads 0
           fail run/test=link,seed=3: BENCH FAIL, after: ERROR at 924837.0 ns: after words beyond the allowance: pixel_fifo_overflow reads 0
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      20 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       26 of 26 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          25 of 25 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 2881 s
   PASS  record       17 of 17 items passed

Its figures equal the development run's (runs/grade-133.rst): setup +0.5156 ns (slow, ``func`` and
``bist``), hold +0.1193 ns (fast), 38.8 mW, IR drop 0.436%. The project checks on the grade's final
design::

   utilization_pct 51.98 (final, limit 51 to 53) pass
   decap_share_pct 70.00 (limit at least 60) pass
   spare_distance_um 165.7 (limit at most 250, rebuffer6623 at (1927.9, 1253.1)) pass
   spare_distance_one_out_um 229.6 (limit at most 250, load_slew13332 at (938.4, 387.4), group 18 out of service) pass
   current_density_Metal1_pct 37.3 (0.373 of 1 mA, limit at most 70%, at VSS (2346.28, 1394.53) width 0.26 um) pass
   density: 36 windows of 800 x 800 um a layer, pass, 217 s
   reset: pass, control outputs known from rst_n on (seed 1)
   bist: pass, done after 3 polls and 149.7 us, fail 0, all signatures equal the model's
   scan: pass, 4 chains flushed in 3702 shifts at 50 ns
   make signoff: release 2.0: no step failed that signoff/pending does not list (the sign-off verdict is above)

The release run ``signoff run signoff/octa_chip_133.toml --release`` was not run: it allows no open
item, so with the four items above it cannot pass, and the session's time went to the three make
targets.

Release 1.0
-----------

``make signoff-1.0``::

   SIGNOFF PASS octa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lvs          25 of 25 items passed, 1420 s
   PASS  drc          3 of 3 items passed, 3128 s
   PASS  record       17 of 17 items passed
   utilization_pct 52.08 (final, limit 51 to 53) pass
   decap_share_pct 69.99 (limit at least 60) pass
   spare_distance_um 203.3 (limit at most 250, _056269_ at (738.5, 478.2)) pass
   current_density_Metal1_pct 40.2 (0.402 of 1 mA, limit at most 70%, at VDD (485.10, 785.57) width 0.26 um) pass
   density: 36 windows of 800 x 800 um a layer, pass, 205 s
   bist: pass, done after 3 polls and 149.7 us, fail 0, all signatures equal the model's
   scan: pass, 4 chains flushed in 3702 shifts at 50 ns
   make signoff: release 1.0: no step failed that signoff/pending does not list (the sign-off verdict is above)

Each target ended within the session, in 84, 65 and 66 minutes. The first built release 1.0's and
ECO 1's layouts and the second the grade's; the third reused release 1.0's layout from the first.
