Release 1.0
===========

Release 1.0 is commit 2011e8e. It was built from a clean clone of that commit, placed beside the
project's own checkout so that sign-off compared the locked limits, with ``build`` a link to an
empty folder. The commands ran in this order, each in the clone's root:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time (UTC)
   * - ``make signoff``
     - SIGNOFF PASS, 30 items passed, and every project check passed (exit 0)
     - 06:35 to 07:44
   * - ``make views``
     - every view built (exit 0)
     - 07:44
   * - ``make views-check``
     - ``views: pass, 8 views read, 0 failures`` (exit 0)
     - 07:44 to 07:45
   * - ``make sim-bist-netlist BIST_ARGS=+stuck_bit`` on the final netlist
     - fails as it must: ``bist_fail reads 1``, ``u_buf1_hi signature 1dc0554951e6f250, model
       4112a8dafe60fc44``
     - 07:45
   * - ``signoff run signoff/octa_chip.toml --release``
     - SIGNOFF PASS, 30 items passed, release bars met (exit 0)
     - 07:45 to 08:11

``make signoff`` ran synthesis, the layout and the GDS in about 13 minutes and the whole sign-off
in about 52, of which DRC took 3,289 s and LVS 1,607 s. Its final DEF was byte for byte the one
that the record run had measured (runs/frozen-layout.rst), and every main figure lay within the
record's bounds. The release run took 25 minutes: at a release of over 10,000 cells sign-off leaves
the kit's extra DRC rules out (591 rules ran, against 863 in ``make signoff``'s run, which passed
them all), and its figures equal those of ``make signoff``'s run.

Sign-off
--------

The release run's summary, which ``make signoff``'s run repeats::

   SIGNOFF PASS octa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1521 s (make signoff: 3289 s, with the extra rules)
   PASS  lvs          25 of 25 items passed, 1354 s
   PASS  record       17 of 17 items passed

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
     - +1.0245
     - +3.7325
     - +4.8806
     - +0.4077
     - +0.2401
     - +0.1313
   * - bist
     - +1.0245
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

Slacks are in ns. The fast corner times the SRAMs with their -55 C view, since the kit has none at
-40 C, so its figures are estimates. The worst path of each mode is in runs/signoff-paths.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power in the workload (typical corner)
     - 35.06 mW
   * - static IR drop
     - VDD 4.55 mV (0.38%), VSS 4.07 mV (0.34%); limit 1.6%
   * - DRC
     - 863 rules and density, no marker outside the kit's black boxes (803 markers inside them, where
       a bond pad meets its I/O cell, are not counted)
   * - cells
     - 49,285 synthesized, 46,448 logic cells, 59,947 placed
   * - die area, utilization
     - 7,452,900 um2, 52.08%
   * - lines, branches, mutants, control mutants
     - 98.8%, 98.4%, 90%, 90%

Project checks
--------------

``make signoff`` ran the project's checks on the final design after sign-off. Their closing lines::

   utilization_pct 52.08 (final, limit 51 to 53) pass
   decap_share_pct 69.99 (limit at least 60) pass
   spare_distance_um 203.3 (limit at most 250, _056269_ at (738.5, 478.2)) pass
   signal_pads_off_side 0 (limit 0) pass
   current_density_Metal1_pct 40.2 (0.402 of 1 mA, limit at most 70%, at VDD (485.10, 785.57) width 0.26 um) pass
   reset: pass, control outputs known from rst_n on (seed 1)
   reset: pass, control outputs known from rst_n on (seed 2)
   bist: pass, done after 3 polls and 149.7 us, fail 0, all signatures equal the model's
   scan: pass, 4 chains flushed in 3702 shifts at 50 ns

The reset lines are those of the RTL and of the final netlist, each from an unknown and from a
random start. The scan flush ran through chains of 1,800, 1,801, 1,800 and 1,801 flops.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
   * - GDS
     - ``octa_chip.gds``
     - 158,122,392
   * - LVS netlist
     - ``octa_chip.cdl``
     - 11,888,811
   * - netlist, without and with supply pins
     - ``octa_chip.v``, ``octa_chip.pg.v``
     - 11,094,063 and 15,410,649
   * - abstract
     - ``octa_chip.lef``
     - 997,775
   * - timing models, slow, typical, fast
     - ``octa_chip_<corner>.lib``
     - 115,771, 113,722, 115,486
   * - parasitics, slow, typical, fast
     - ``octa_chip_<corner>.spef``
     - 82,350,904, 82,350,901, 82,350,904
   * - constraints
     - ``sdc/func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``
     - 6,775, 1,199, 1,187, 235

The read-back::

   views: gds pass, top cell octa_chip, bounding box (0,0;2730,2730) um, equal to the die
   views: lef pass, 2730.0 x 2730.0 um, 49 pins on 65 bond pads, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   views: liberty pass, 45 pins, 93 arc sets, slowest output ring_out at 3.98 ns
   views: spef pass, 59798 nets, every loaded net annotated (676 drivers without loads)
   views: corners pass, slowest clock to output 3.98, 2.32, 1.52 ns from slow to fast
   views: damaged spef refused: [ERROR STA-1670] ... syntax error
   views: damaged liberty refused: [ERROR STA-1866] ... unterminated string constant
   views: damaged lef refused: [ERROR ODB-0292] ... is discarded due to errors
   views: damaged gds refused: views: FAIL Unexpected end-of-file ...
   views: pass, 8 views read, 0 failures

The CDL, the netlist with supply pins and the constraints are not read back. The timing models
leave out the path exceptions that name ``-through`` or ``-to`` pins (the model writer's warning),
so the crossings between clocks are tighter in them than in the constraints. The slow and fast
parasitics scale the extracted capacitance by 1.12 and 0.88 and keep its resistance.

Open items
----------

Sign-off lists no pending item. The README's Open list holds what the release does not count
against it: the cell count above the plan, the capture range of plus or minus 6 pixels, the
surviving mutants that no port shows, and the link inputs' hold chains in the test modes.
