Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (runs/eco1.rst), signed off as configuration
``octa_chip-eco1``. It was built from a clean clone placed beside the project's own checkout, so that
sign-off compared the locked limits, with ``build`` a link to an empty folder. The clone was made at
commit b6b4abb and moved on to commit 58392ba before the release run. The only change between the
two is ECO 1's rows in runs/signoff.csv, which no build step reads.

The steps of ``make signoff`` were run one target at a time, ECO 1 first, with the views and the
release run between them, so that the ECO's results came first:

.. list-table::
   :header-rows: 1

   * - command, commit
     - result
     - time (UTC)
   * - ``make -j2 gds eco1-gds eco1-synth eco1-src``, b6b4abb
     - both GDS, the ECO's reference netlist and patched sources (exit 0)
     - 16:47 to 16:54
   * - ``make signoff-eco1``, b6b4abb
     - SIGNOFF FAIL, 30 items passed and ``record`` failed, because runs/signoff.csv had no row of
       ``octa_chip-eco1`` yet; every project check passed but the spare check, which is listed as
       open (below)
     - 16:54 to 17:54
   * - ``make eco1-bit0-slack``, b6b4abb
     - the new bit's slack (runs/eco1.rst, exit 0)
     - 17:55
   * - ``make views``, ``make views-check``
     - both releases' views built, and ``views: pass, 8 views read, 0 failures`` for each (exit 0)
     - 17:56 to 17:59
   * - ``make sim-bist-netlist BIST_ARGS=+stuck_bit`` on the ECO's final netlist
     - fails as it must: ``bist_fail reads 1``, ``u_buf1_hi signature 1dc0554951e6f250, model
       4112a8dafe60fc44``
     - 17:59
   * - ``signoff run signoff/octa_chip_eco1.toml --release``, 58392ba
     - SIGNOFF PASS, 31 items passed, release bars met, ``record`` 17 of 17 (exit 0)
     - 17:59 to 18:34
   * - ``make signoff-base``, 58392ba
     - SIGNOFF PASS, 30 items passed; the project checks that had ended by 19:34 passed (utilization, decap, spare distance 203.3 um, pads, current density); the density check and the netlist simulations were still running when this was committed
     - 18:34 to 19:36

The record rows were written between the two sign-off runs, in the project's checkout, by
``signoff run signoff/octa_chip_eco1.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the same ECO database (15 figures), and committed as 58392ba.

Both final DEFs of the clone were byte for byte the ones of the development checkout, and release
1.0's final DEF was byte for byte the one of its own release checkout.

ECO 1's sign-off
----------------

The release run's summary::

   SIGNOFF PASS octa_chip-eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed
   PASS  drc          3 of 3 items passed, 2071 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          25 of 25 items passed, 1550 s
   PASS  record       17 of 17 items passed

At a release of over 10,000 cells sign-off leaves the kit's extra DRC rules out (591 rules ran).
``make signoff-eco1``'s run, which ran all 863 and passed them, is below. The release run's
figures equal those of that run.

``make signoff-eco1``'s run, in the clone::

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2934 s
   PASS  lvs          25 of 25 items passed, 1278 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for octa_chip-eco1: run once with --record, and commit it
   SIGNOFF FAIL octa_chip-eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Worst slack by mode and corner (ns):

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
     - +3.7325
     - +4.8806
     - +0.4077
     - +0.2401
     - +0.1313
   * - bist
     - +0.9996
     - +3.7325
     - +4.8806
     - +0.4077
     - +0.2401
     - +0.1313
   * - shift
     - +26.6835
     - +31.4278
     - +33.9161
     - +0.4077
     - +0.2401
     - +0.1314
   * - capture
     - +26.6835
     - +31.4278
     - +33.9161
     - +0.4077
     - +0.2401
     - +0.1313

The fast corner uses the SRAMs' -55 C view, so its figures are estimates. Power in the workload is
35.01 mW, static drop 0.38% (4.55 mV) on VDD and 0.34% (4.07 mV) on VSS, and DRC ran 863 rules
with density. The frozen figures are 0 cells added, removed, resized and moved, and 21 nets
rerouted.

Project checks on the ECO's final design, in ``make signoff-eco1``::

   utilization_pct 52.08 (final, limit 51 to 53) pass
   decap_share_pct 69.99 (limit at least 60) pass
   spare_distance_um 311.2 (limit at most 250, u_core.u_map.u_map_fifo.storage_q\[10\]\[2\]$_DFFE_PP__4087 at (2342.9, 803.2)) FAIL
   current_density_Metal1_pct 40.2 (0.402 of 1 mA, limit at most 70%, at VDD (485.10, 785.57) width 0.26 um) pass
   density Metal5: lowest window 30.75% at (400.00, 800.00), limit at least 25%, ... pass
   reset: pass, control outputs known from rst_n on (seed 2)
   bist: pass, done after 3 polls and 149.7 us, fail 0, all signatures equal the model's
   scan: pass, 4 chains flushed in 3702 shifts at 50 ns
   octa_chip-eco1/check-spares: failed, listed as open in signoff/pending

The pads check passed as well, and the lowest windows of Metal1 to Metal4 are 36.99, 37.35, 37.60
and 41.22%.

Views
-----

ECO 1's views in ``build/eco1/views``, in bytes: GDS 158,119,916; CDL 11,888,715; netlist
11,094,431, and 15,411,017 with supply pins; LEF 996,872; Liberty 115,782 (slow), 113,711 (typical)
and 115,494 (fast); SPEF 82,367,904 (slow), 82,367,901 (typical) and 82,367,904 (fast); SDC func
6,775, shift 1,199, capture 1,187 and bist 235. The check read back the GDS, LEF, Liberty, SPEF and
netlist views and refused a damaged copy of each. The CDL, the netlist with supply pins and the SDC
files were not read back.
