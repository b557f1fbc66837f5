Timing constraints
==================

The chip is timed in four modes, each with its own SDC in constraints/. Every mode is timed
at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners for hold, with
the same 5% on-chip variation. The three clocks are mutually asynchronous, so no path between
them is timed against a clock edge. Each such path is bounded by a maximum delay instead, and
the bound and its reason are given below.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - ``test_mode``
     - ``scan_en``
     - also held
     - clocks
   * - ``func``
     - func.sdc
     - 0
     - 0
     -
     - ``core_clk`` 8.503 ns, ``link_clk`` 20 ns, ``ring_clk`` 100 ns
   * - ``bist``
     - bist.sdc (func.sdc and one more line)
     - 0
     - 0
     - ``u_core.u_bist.busy_q`` at 1
     - as ``func``
   * - ``shift``
     - shift.sdc
     - 1
     - 1
     - ``rst_n`` at 1
     - ``core_clk`` 50 ns, on every register
   * - ``capture``
     - capture.sdc
     - 1
     - 0
     - ``rst_n`` at 1
     - ``core_clk`` 50 ns, on every register

The 133 MHz speed grade (release 2.1 and the superseded 2.0) times ``func`` and ``bist`` from
func_133.sdc and bist_133.sdc. They source the same bodies (constraints/modes/) with ``core_clk``
at 7.5 ns and 0.225 ns of setup uncertainty from core_clock_133.sdc, and add the transition limits
of section Transition limits of the 133 MHz grade. ``shift`` and ``capture`` are the same in every
release.

The grade's low-power revision (``octa_chip_133lp``) has the grade's clocks and modes. Its four
modes read files of their own, which source the grade's and add the limits of section Transition
limits of the low-power revision.

Clocks
------

Each clock is created on its chip port, which is the outside pin of its input pad, so the
pad's delay is part of the clock's insertion delay. The setup uncertainty is 3% of the period,
rounded up to the next picosecond, and the hold uncertainty is 50 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - modes
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - ``core_clk``
     - ``func``, ``bist``
     - 8.503
     - 0.256
     - 0.05
   * - ``link_clk``
     - ``func``, ``bist``
     - 20.0
     - 0.6
     - 0.05
   * - ``ring_clk``
     - ``func``, ``bist``
     - 100.0
     - 3.0
     - 0.05
   * - ``core_clk``
     - ``shift``
     - 50.0
     - 1.5
     - 0.05

In ``shift``, ``test_mode`` at 1 switches ``u_link_clk_mux`` and ``u_ring_clk_mux`` to
``core_clk``, so the link and ring registers shift on ``core_clk`` and ``link_clk`` and
``ring_clk`` are not created. With ``test_mode`` at 1 the reset synchronizers pass ``rst_n``
straight to every register's clear, so ``rst_n`` is held at 1 in this mode, as it must be during
a shift.

Derates and core budgets
------------------------

Cell and net delays are derated by 0.95 on early paths and 1.05 on late paths. No instance
has only a typical view, so no larger derate applies.

At the slow corner a ``sg13g2_dfrbpq_1`` has a clock-to-output delay of about 0.45 ns and a
setup time of about 0.2 ns. A core stage therefore has 8.503 - 0.256 - 0.65 = 7.6 ns, of which
the 5% derate on the data path and about 0.3 ns of skew and derate on the clock tree leave
about 6.9 ns of logic and wire before derating.

The SRAMs' ``A_CLK`` to ``A_DOUT`` delay is 6.42 ns at the slow corner, 6.74 ns after the late
derate. With the capture register's 0.2 ns setup time, 1.3 ns remains for the wire from
``A_DOUT`` to the capture register and for the clock skew between the macro and that
register. A macro clock that arrives later than its capture registers' clock takes this margin
directly.

Ports
-----

Every input is driven by ``sg13g2_buf_4``, clocks included, and every output drives 5 pF
(``set_load 5.0``, the Liberty unit being 1 pF). Port delays are given against the edge of the
clock at its chip pin (``-clock`` without a reference pin), since every port sits behind a pad
and its budget is taken at the pin. The clock's insertion delay, from its pad through the tree,
is therefore part of every port path.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - input delay min, max (ns)
     - output delay min, max (ns)
   * - ``link_data[23:0]``, ``link_valid``, ``link_start``
     - ``func``, ``bist``
     - ``link_clk``
     - 2.0, 13.0
     -
   * - ``link_stall``, ``map_data[7:0]``, ``map_valid``
     - ``func``, ``bist``
     - ``link_clk``
     -
     - 0.0, 8.0
   * - ``ring_sel``, ``ring_in``
     - ``func``, ``bist``
     - ``ring_clk``
     - 0.0, 40.0
     -
   * - ``ring_out``
     - ``func``, ``bist``
     - ``ring_clk``
     -
     - 0.0, 40.0
   * - every data input
     - ``shift``
     - ``core_clk``
     - 0.0, 10.0
     -
   * - every output
     - ``shift``
     - ``core_clk``
     -
     - 0.0, 10.0

With L the insertion delay of the link clock at a capture register and D the delay from the
data pin to that register, the link input meets setup when D - L is below 20 - 13 - 0.6 - 0.2
= 6.2 ns, and hold when L - D is below 2 - 0.05 + 0.1 = 2.05 ns (the register's hold time is
about -0.1 ns). The input pad takes 0.1 to 0.8 ns of D, and the clock's own pad a similar
share of L, so the link clock tree beyond its pad must stay within about 2 ns of the data's
wire delay, or the data must be delayed.

An output pad (``sg13g2_IOPadOut16mA``) takes 3.7 ns into 5 pF at the slow corner. After the
8 ns output delay and 0.6 ns of uncertainty, ``link_stall`` and the map port have 11.4 ns
from the link clock's pin edge for the clock's insertion delay, the register's 0.45 ns and the
pad, which leaves about 7.2 ns for the insertion delay and the wire to the pad. A minimum
output delay of 0 only requires that an output does not change before the edge.

The ring leaves 100 - 40 - 3 = 57 ns for each of its input and output paths, and the scan
ports in ``shift`` leave 50 - 10 - 1.5 = 38.5 ns.

The 5 pF load is above the output pads' Liberty maximum capacitance of 2.1 pF at the slow
corner, but inside their delay and slew tables, which reach 15 pF. The outside pins of the eleven
output pads (``u_pad_map_data_0/pad`` and so on) are therefore listed as macro pins in the sign-off
configuration, so that they are held to the range of their tables instead.

``test_mode`` and ``scan_en`` are held by case analysis in every mode and carry no delay.
``rst_n`` asserts asynchronously and is released in each domain through its ``reset_sync``,
so it is bounded by a maximum delay of 8.503 ns from the pin, with clock latency ignored and
hold cut. The bound keeps the assertion's spread across the domains within one core cycle.

Crossings
---------

Every path from one clock to another starts at a register that is listed here, and each has a
maximum delay with ``-ignore_clock_latency`` and a false path for hold only. The bound
applies to the data path from the launching register's clock pin, without either clock tree,
because the two trees have no fixed phase. Hold is cut because a hold check between
unrelated clocks has no meaning. No path between clocks is left out by a full false path or a
clock group. The exceptions are in ``func`` and, by inclusion, in ``bist``. The ``shift`` mode
has a single clock and no exceptions.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - bound (ns)
     - kind
   * - ``u_pixel_fifo.wr_gray_q``
     - ``u_pixel_fifo.u_wr_ptr_sync``, core
     - 8.503
     - Gray pointer
   * - ``u_pixel_fifo.rd_gray_q``
     - ``u_pixel_fifo.u_rd_ptr_sync``, link
     - 8.503
     - Gray pointer
   * - ``u_map_fifo.wr_gray_q``
     - ``u_map_fifo.u_wr_ptr_sync``, link
     - 8.503
     - Gray pointer
   * - ``u_map_fifo.rd_gray_q``
     - ``u_map_fifo.u_rd_ptr_sync``, core
     - 8.503
     - Gray pointer
   * - ``u_pixel_fifo.storage_q``
     - core registers
     - 8.503
     - held data
   * - ``u_map_fifo.storage_q``
     - link registers
     - 20.0
     - held data
   * - ``u_ring.noise_floor_q``
     - core registers
     - 8.503
     - held data
   * - ``u_bist.buffer_misr_q``, ``u_bist.map_misr_q``
     - ring registers
     - 100.0
     - held data
   * - ring registers
     - ``u_ring.u_core_toggle_sync``
     - 8.503
     - synchronizer
   * - ring registers
     - ``u_ring.u_link_ring_sync``
     - 20.0
     - synchronizer
   * - core registers
     - ``u_ring.u_link_hold_sync``, ``u_stream_active_sync``
     - 20.0
     - synchronizer
   * - core registers
     - ``u_ring.u_core_status_sync``
     - 100.0
     - synchronizer
   * - link registers
     - ``u_ring.u_link_status_sync``
     - 100.0
     - synchronizer
   * - ``u_reset_seq.stream_reset``
     - core registers
     - 8.503
     - reset

A Gray pointer is bounded by the period of the faster clock of its FIFO, which is
``core_clk`` in both FIFOs and no longer than the shortest time between two steps of either
pointer. With all of its bits within 8.503 ns of their launch, a receiving edge sees each
changing bit either before or after a single step, and with one bit changing per step the
captured code is one that the pointer held. With a bound of one link period, the map FIFO's
write pointer could skew across two of its steps, and a link edge could capture a count ahead
of the bytes actually written.

Held data keeps one period of the receiving clock. A FIFO word is written before its write
pointer is launched, and it is selected only after that pointer has passed two synchronizer
stages, so it has been stable for at least two receiving cycles when it is read. The noise
floor is copied on the synchronized update toggle, and the signatures are captured by the
ring only after ``done`` has passed its synchronizer, so both are stable over the same margin.

A single-bit level or toggle into a two-stage synchronizer only needs a bounded latency, and
one period of the receiving clock is used. The stream reset asserts the core's stream reset
asynchronously through ``u_core_stream_rst_sync``, which releases it on ``core_clk``, so the
assertion is bounded by one core period in the same way.

Sign-off configuration
----------------------

The sign-off configuration lists the same crossings by scheme. The Gray pointers, the ring's
toggles and restart level, the status levels and flags, and the core stream reset as seen in
the link domain are synchronizers. The FIFO words, the noise floor and the signatures are
qualified data. ``rst_n`` and ``u_reset_seq.stream_reset`` are resets in ``func`` and ``bist``,
and ``test_mode`` and ``scan_en`` are static. Scan is compared with the RTL in functional
mode, with ``scan_en`` and ``test_mode`` held at 0.

The early sign-off run on the placed design passes the checks of the constraints, of
completeness and of the exceptions in all four modes. On the first routed layout the whole
sign-off run passed slack, clocks and electrical in every mode (runs/first-full-pass.rst).

Capture
-------

In a scan capture cycle the former link and ring registers run on ``core_clk`` with their own
clock trees behind the clock multiplexers, so a Gray pointer register can feed a core
synchronizer on the same edge. capture.sdc therefore times every path of the chip on one 50 ns
clock with no crossing exception, and the tester's ports keep the budgets of shift (10 ns in and
out). Hold is checked there at both corners, and the flow repairs it in this mode as in the
others.

Transition limits of the 133 MHz grade
--------------------------------------

The releases at 8.503 ns set no transition limit, so the only bound on a net is the Liberty's
``max_transition`` of 2.5074 ns, the last slew at which the cells are characterized. Release 2.0,
the first layout at 7.5 ns, handed off nets at up to 2.161 ns (a ``nand4_1`` and ``inv_1`` pairs
driving 0.18 to 0.19 pF across the buffer column), and its worst path spent 4.27 ns of its 6.19 ns
in three such cells. func_133.sdc and bist_133.sdc therefore set two limits on the paths of
``core_clk``, whose period they come from:

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - derivation
   * - data transition (``set_max_transition -data_path ... [get_clocks core_clk]``)
     - 0.75 ns
     - a tenth of the 7.5 ns period, so that no edge takes more than a tenth of the cycle that it
       is timed in. It lies between the library's characterized input slews of 0.6408 and
       1.263 ns, so every cell delay is interpolated between two characterized points, well away
       from the tables' last point of 2.5074 ns.
   * - clock transition (``set_max_transition -clock_path ... [get_clocks core_clk]``)
     - 0.375 ns
     - a twentieth of the period, half the data limit, so that the flops' clock-to-output,
       setup and hold, which their tables index by the clock pin's slew, stay in the
       characterized range next to the 0.3294 ns point. In release 2.0 the core clock's tree met
       it with room (worst 0.235 ns, the clock pad's output).

The link and ring clocks (20 and 100 ns) keep the library's limits, and so do the pins that face
the board, which they time. A limit on the whole design (``[current_design]``) was tried first:
it also bound the 11 output bond pads, which share the 5 pF board net with the output pads' ``pad``
pins and reach 1.56 ns at the slow corner. Sign-off's electrical check counted them, and its
configuration can list a board-side pin only on a pad or macro, which a bond pad is not to it.

How the tools read the limits:

- The flow's repair (``repair_design`` after global placement, after the tree and, in the grade,
  again on the global route's estimates) takes both, with 10% of each kept in hand
  (flow/grade_133.tcl). The flow's limits reports (``*_limits.rpt``) list both.
- Sign-off's electrical check reads the data limit: on release 2.0's layout it failed with 4,144
  pins over 0.75 ns at the slow corner and 449 at the typical one. It does not judge the clock
  limit: a trial with the clock limit at 0.15 ns, which 26 clock pins of release 2.0 exceed,
  passed it.
- ``make transitions GRADE=133`` (scripts/transitions.tcl and scripts/limits_summary.py) counts
  the pins over each limit at placement, after the tree, at global route and on the final design
  with sign-off's extracted parasitics, with the board-side pins (ports, the pads' ``pad`` pins
  and the bond pads) apart, and fails if any pin inside the pad ring is over a limit at the final
  stage. It holds every pin inside the ring to the data limit, whatever its clock and on nets that
  every mode holds constant too, so it is stricter than the constraints, and it is the check that
  stands in for the clock limit. On release 2.0's final design it failed with 4,375 pins on 1,003
  nets over the data limit, and none over the clock limit.

The estimate of wires leaves out a net that every mode holds constant, so ``repair_design`` never
saw the slew of the nets behind ``test_mode`` and ``scan_en``: in the grade's first layout with the
limits, the ``test_mode`` net to the clock multiplexers and the scan output multiplexers reached
0.779 ns. The grade's slew repair after the tree and at global route therefore lifts the case
analysis on those two ports while it runs, with the clock tree's nets held untouched, and reads the
constraints again after it.

Transition limits of the low-power revision
-------------------------------------------

``octa_chip_133lp`` reads func_133lp.sdc and bist_133lp.sdc, which source the same files as
func_133.sdc and bist_133.sdc, and shift_133lp.sdc and capture_133lp.sdc, which source shift.sdc
and capture.sdc. Each sets the grade's two limits on the paths of every clock of its mode:

.. list-table::
   :header-rows: 1

   * - mode
     - clocks limited
     - data transition (ns)
     - clock transition (ns)
   * - ``func``, ``bist``
     - ``core_clk`` (7.5 ns), ``link_clk`` (20 ns), ``ring_clk`` (100 ns)
     - 0.75
     - 0.375
   * - ``shift``, ``capture``
     - ``core_clk`` (50 ns), which clocks every register
     - 0.75
     - 0.375

The values are those of the grade, a tenth and a twentieth of the core clock's 7.5 ns period. The
slower clocks keep the same absolute values rather than a share of their own periods, because what
the limits protect does not scale with the period. Cell delays, internal power and the flops' setup,
hold and clock-to-output are read from tables indexed by input slew, and the two limits keep those
reads between characterized points (a tenth of the link clock's period, 2 ns, would already be near
the last point of 2.5074 ns). A slow edge also stays longer near the switching threshold, where
crosstalk and supply noise can shift it or make its receiver glitch, and that margin is the same at
any period. In the low-power revision a slow edge costs power as well, since the receiving cell's
short-circuit current grows with its input slew. The test modes shift every register at once, when
the supply is noisiest, so they are held to the functional values too.

A limit on a clock's data paths also binds the pins that face the board where those paths leave
the chip. The outputs (``map_data``, ``map_valid``, ``link_stall`` on the link clock, ``ring_out``
on the ring clock, and the scan outputs on the core clock in the test modes) drive the 5 pF board
load through the 16 mA pad, whose ``pad`` pin and bond pad reach 1.563 ns at the slow corner. No pad
of the kit meets 0.75 ns there, and the constraints cannot take the board net out of a clock's
paths. Sign-off's electrical check exempts the pads' ``pad`` pins, which its configuration lists as
board-side pins, but judges the bond pads on the same net, and its configuration refuses a bond pad.
That item stands in signoff/pending as a fault of the check, and the project's check below, which
lists every board-side pin apart, stands in for the pins inside the pad ring.

Sign-off's electrical check reads the data limit but not the clock limit (section Transition limits
of the 133 MHz grade), and no limit in the constraints reaches a pin that lies on no clock's path.
The pins on the nets behind ``test_mode`` and ``scan_en`` are such pins, because every mode holds
both ports constant. ``make transitions GRADE=133lp`` (scripts/transitions.sh with scripts/transitions.tcl)
stands in for both:

- It takes the limits of each mode from that mode's file as the timer reads it, and fails if a clock
  of the mode has no data or no clock limit.
- In each mode, at placement, after the tree, at global route and on the final design with
  sign-off's slow parasitics, it counts the pins inside the pad ring over the mode's limits, with
  clock-network pins against the clock limit and all others against the data limit.
- Pins that no arrival reaches are read again with the mode's case analysis lifted, keep the worse of
  their two readings and count like any other data pin.
- Board-side pins (ports, the pads' ``pad`` pins and the bond pads) are listed apart, as in the
  grade's check.
- It fails if a pin inside the ring is over a limit on the final design in any mode, or if a stage or
  mode could not be read.

On release 2.1's final design with the revision's constraints it fails in every mode with 38 pins on
7 nets over 0.75 ns, all on the ``scan_en`` distribution (worst 1.074 ns, ``u_link_rx.data_q[5]``
``SCE``). No timed pin of any clock is over a limit there (worst 0.739 ns on data, 0.296 ns on
clocks).
