CI on every level
=================

Before commit 70a3a27, CI ran the flow through global placement, the early sign-off and the floorplan
check with ``GRADE`` empty, so they judged release 1.0's netlist, constraints and configuration alone.
A change to the low-power constraints or to the derivative's settings and stage scripts passed CI and
showed only in a whole sign-off run. scripts/ci.sh now takes every level from one list, with its
``GRADE``, its sign-off configuration, what its early sign-off reads and its bench groups.

Early sign-off: placement or netlist
------------------------------------

Both inputs were timed on release 3.0 in this branch's development build (4 threads, flow inputs as at
f066fd7):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - timed endpoints
   * - synthesis
     - 13 s
     -
   * - floorplan to global and detailed placement
     - 27 s
     -
   * - the flow's gate and equivalence (``make flow-ci``)
     - 31 s
     -
   * - early sign-off on ``global.def`` (``-j 4``)
     - 128 s
     - 74,563
   * - early sign-off on the synthesized netlist (``-j 4``)
     - 88 s
     - 43,581

The placed run judges the scan chains, which the netlist lacks, and costs about a minute more
with the placement. Every level with a layout of its own is therefore placed. Releases 1.1 and 3.1
take the routed layout of their base release, which CI cannot build, so their early sign-off reads
their synthesized netlists. The floorplan and scan check passed on release 3.0's placement with 32
checks in 12 s.

Seen to fail
------------

Each on a scratch input that was not committed:

- ``make early GRADE=l17`` with an exception on ``u_core.u_corr.tap_line_q*``, a name that the
  17-lag netlist lacks, added to shift_133lp.sdc: SIGNOFF FAIL on sdc ("instance
  'u_core.u_corr.tap_line_q*' not found") and exceptions ("1 of 40 exceptions match no path in any
  mode"). ``make early-netlist GRADE=l17 EARLY_CONFIG=signoff/octa_chip_l17_eco2.toml`` with the same
  line failed on the same two checks on release 3.1's synthesized netlist.
- scripts/check_floorplan.tcl with the derivative's settings on release 3.0's placement with
  ``u_buf1_lo`` moved 10.08 um south: "FAIL pair_buffer1: upper R0, lower MX, channel 90.90 um", 2 of 32
  checks failed.
- scripts/unit_place.tcl on release 3.0's placement with one correlator register moved to 105.0 um
  east of ``u_buf1``'s mouth: FAIL with the flow's 110 um, pass with the former 100 um, and a refusal
  when no clearance is given.
- scripts/ci.sh with a stand-in ``make`` that failed release 1.1's early sign-off: "ci: 24 passed, 1
  failed", exit status 1.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME``, in a clean clone of 70a3a27 with an empty build folder and held to
4 cores, passed 25 steps of 25 in 34.9 minutes (2093 s, 7,385 s of CPU time). The benches took the
first 25 minutes, release 1.0's mutants last, and the six levels' flow, early sign-off and floorplan
check the remaining 10, each early run 372 to 422 s on two threads. For the first 20 minutes the
early sign-off runs above shared those cores. The 20-minute aim on the 15-core machine was not
measured.
