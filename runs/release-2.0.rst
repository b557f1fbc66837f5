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
     - RESULT_G133
     - TIME_G133
   * - ``make signoff-1.0``
     - RESULT_10
     - TIME_10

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
