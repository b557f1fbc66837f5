Rebuild at the frozen outline
=============================

Outline
-------

The first full pass (runs/first-full-pass.rst) ended with 954,391 um2 of standard cells and
1,060,054 um2 of macros. At 52% they need a square core of 1968.2 um, so the core side was set to
1968.5 um (flow/config.tcl) and the 65-pad ring then needs a die of 2730 um (7,452,900 um2).

The layout was rebuilt at that outline from the RTL before the freeze (flow of commit a7caf70,
with the renamed scan hop and spare tie nets). The flow's own figures and the project's checks on
its final DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, die
     - 1969.0 x 1969.4 um, 2730 um (die area 7.45 mm2)
   * - final utilization (scripts/utilization.tcl)
     - 51.96%: 954,939 um2 of cells and 1,060,054 um2 of macros
   * - setup, slow corner, func (flow)
     - +0.225 ns
   * - hold, fast corner, every mode (flow)
     - +0.128 ns
   * - router violations, antennas
     - 0, 0
   * - decap share of the free row space (scripts/decap_share.tcl)
     - 69.98%
   * - spare groups, farthest cell (scripts/spare_distance.tcl)
     - 52 groups, 1.07% of cell area, 198.3 um
   * - pads (scripts/pad_check.tcl)
     - pass

Density
-------

The kit's density deck (run_drc.py --density_only) was run on the rebuild's GDS twice:

.. list-table::
   :header-rows: 1

   * - fill
     - gate poly, global
     - windows under 25%
   * - gate poly over the active fill, kit metal fill
     - 21.78% (minimum 15%)
     - 24: Metal2 15.4 to 24.7%, Metal3, Metal4, Metal5
   * - as above, and 1 um metal squares 0.45 um from every shape on Metal2 to Metal5
     - 21.78%
     - 5: Metal2 19.1, 21.5, 23.5%; Metal3 21.9, 23.9%

The remaining windows lie over the standard cells east of the buffer column, where Metal2 and
Metal3 routing leaves gaps narrower than a filler square with its clearance (1.9 um). A second
fill pass at half a pitch's offset raised the worst window only from 19.1 to 20.0% and took 15
minutes, so it was not kept.

Frozen RTL
----------

With the frozen RTL (commit a9ecefb) placement moved, and global routing at the same settings left
two gcell edges over their adjusted capacity at the buffer column's east edge. Each run below
changed one cause; every report said that the edges over capacity had free tracks beside them.

.. list-table::
   :header-rows: 1

   * - change
     - result of global routing
   * - none (Metal2 0.5, Metal3 0.2, Metal4 0.15 held back)
     - 2 horizontal edges, 2 tracks over
   * - Metal3 0.15
     - 3 vertical edges on the column's east edge, capacity 5, 3 tracks over
   * - Metal2 0.45
     - 1 vertical edge on the column's east edge, capacity 5
   * - full capacity of Metal2 and Metal4 in a strip along the edge (region adjustment)
     - 17 edges: the strip lowered the capacity east of it; reverted
   * - column's east edge on a gcell boundary
     - 1 vertical edge at a channel mouth, capacity 18, usage 19
   * - Metal4 0.1
     - first route clean (setup +1.010 ns, fast hold -0.112 ns before repair); after hold repair 2
       edges at channel mouths one track over
   * - tree's hold repair to 0.25 ns (tried, not kept)
     - first route clean with fast hold +0.045 ns; the repair to 0.1 ns then inserted 387 hold buffers
       on 37 endpoints, most on SRAM address registers at the channel mouths, and 3 edges were one
       track over
   * - repair after global routing to 0.05 ns (tried, not kept)
     - 333 hold buffers, the same 3 edges

The flow stops there, before detailed routing, so the frozen RTL has no routed layout, GDS or
sign-off run yet. The last runs show the mouths of the channels between buffer pairs as the place
where vertical capacity runs out once hold buffers are added for the SRAM address inputs. The
next step is to give those hold paths their delay away from the mouths (at the address
registers' inputs inside the channel) or to widen the mouths, rather than to trade capacity
between layers.

Simulations on a final netlist
------------------------------

The project's netlist benches ran on the rebuild's final netlist (the RTL before the freeze),
with ``make sim-bist-netlist sim-scan sim-reset`` and that build's netlist and stitching log::

  bist: pass, done after 3 polls and 149.7 us, fail 0, all signatures equal the model's
  scan: pass, 4 chains flushed in 3692 shifts at 50 ns   (chains of 1796 flops each)
  reset: pass, control outputs known from rst_n on (seed 1)   (netlist, unknown start)
  reset: pass, control outputs known from rst_n on (seed 2)   (netlist, random start)

They have not yet run on a netlist of the frozen RTL, which has no routed layout.
