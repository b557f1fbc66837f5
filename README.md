# OCTA decorrelation processor

The OCTA chip registers and decorrelates OCT angiography B-scans. An acquisition FPGA streams
four repeats of each block of four A-lines over a 24-bit link. The chip aligns each repeat axially
to the one before it with a 13-lag correlator and a parabolic subpixel fit, computes
split-spectrum amplitude decorrelation over four sub-bands, accumulates three repeat pairs per
pixel and returns an 8-bit map on the same link clock. It is a full chip in IHP SG13G2: a
117.6 MHz core clock, eight single-port SRAMs, about 58,500 standard cells after layout and a
65-pad ring.

![layout](runs/octa_chip_final.png)

The picture shows the routed layout of the first full pass (commit 5d9382c): the three buffer
pairs in the west column, the map pair at the east edge and the pad ring.

## Targets and results

Figures come from three runs, each named in the table. "First pass" is the whole sign-off run on
the first layout (commit 5d9382c, 1867 um core, runs/first-full-pass.rst). "Rebuild" is the flow
and the project's checks on the layout at the frozen outline (flow of commit a7caf70, RTL before
the freeze, runs/frozen-outline.rst). "Bench" is the sign-off bench run on the frozen RTL (commit
ab4fb0d). The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C, each with 5%
on-chip variation.

| target | required | measured | status |
|---|---|---|---|
| core clock, setup at the slow corner | 8.503 ns, slack at least 0 | +1.449 ns (first pass, sign-off); +0.225 ns (rebuild, flow) | met on both layouts |
| hold at the slow and fast corners, every mode | slack at least 0 | +0.077 ns (first pass, sign-off); +0.128 ns (rebuild, flow) | met on both layouts |
| port budgets of the link, map, stall, ring and scan ports | the locked limits | met (first pass: sign-off sdc, slack, clocks) | closed |
| throughput, one repeat pair | at most 3,300 core cycles | 3,166 (bench workload, measured at the ports) | closed |
| full-rate link, stalls after the first A-line | 0 link cycles | 0 (bench workload) | closed |
| cells | about 31,000 planned | 46,448 logic cells at synthesis with LAGS 13 (runs/lags.rst) | over the plan, within the locked size limit |
| square core at 52% utilization | 52% | 51.96% in the frozen 1968.5 um core (rebuild); 57.8% in the first pass's 1867 um core | closed at the frozen outline |
| pads | 45 signal, 6 VDD, 6 VSS, 4 I/O supply pairs, sides per the architecture | as required (rebuild, scripts/pad_check.tcl) | closed |
| signals on Metal2 to Metal5, grid on TopMetal1 and TopMetal2 with Metal5 over the SRAMs | as required | as built; sign-off routing passes (first pass) | closed |
| static IR drop at the workload's power | 1.6% of 1.2 V per rail | not measured: the first pass's power and drop checks stopped on a netlist naming fault, since fixed | open |
| grid current density | under 70% of the DC limit | not measured, for the same reason | open |
| decap in the free row space after placement | at least 60% | 67.1% (first pass); 69.98% of the free space at the final stage (rebuild) | closed |
| spare groups, distance from any cell | about 1% of cell area, 250 um | 52 groups, 1.07% of cell area, farthest cell 198.3 um (rebuild) | closed |
| antennas | clean | no violation (first pass, sign-off) | closed |
| DRC and LVS without waivers, with fill and seal ring | clean | LVS passes (first pass); DRC: 20 density markers in the first pass, 5 metal coverage windows left on the rebuild (kit's density deck) | open |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs (bench); lines 98.8%, branches 98.4%, mutants 90% and 85% (first pass) | closed |
| scan, BIST and reset simulations on the final netlist | pass | 4 chains of 1,796 flushed; all 8 signatures equal the model's; no control output unknown after rst_n (rebuild) | closed for the rebuild's netlist |


## Status

The RTL is frozen at commit a9ecefb, after the last changes that the first full pass called for.
A later RTL change needs a reason from a report, a review or a failing test, and is listed here
with that reason. None has been made since.

The design is not signed off: no sign-off run has yet given SIGNOFF PASS. Open items stand in
signoff/pending with their figures.

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst),
  the reference model, the full-size RTL and the testbench, whose twelve runs pass in sign-off,
  with coverage and mutants in CI.
- Constraints of the four timing modes (func, shift, bist, capture), which pass sign-off's sdc,
  constrained and exceptions checks.
- A first layout from RTL to a GDS with pad ring, bond pads, seal ring and fill, four scan chains,
  clock trees, spare groups, decap, and routing with no router violation or antenna; its whole
  sign-off run is recorded in runs/first-full-pass.rst.
- The outline sized from that pass (core 1968.5 um, die 2730 um) and a rebuild at it.
- The project's own checks and the netlist simulations (scan flush, BIST, reset), each seen to
  fail once on a bad input.

Open:

- The frozen RTL has no routed layout yet: global routing leaves two gcell edges at the mouths of
  the buffer channels one track over their adjusted capacity once hold buffers are added for the
  SRAM address inputs, and the flow stops before detailed routing (runs/frozen-outline.rst). So
  `make gds` and `make signoff` stop there too.
- DRC density: metal coverage of five 800 um windows over the standard cells on Metal2 and
  Metal3 stays at 19.1 to 23.9% (25% needed) after the project's fill.
- Power, static IR drop and grid current density have not yet been measured by a whole run.
- The chip has about 46,400 logic cells against the 31,000 planned, at the smallest accepted lag
  count; the capture range is therefore plus or minus 6 pixels, and the review's 8-pixel drift case
  lies outside it (runs/lags.rst).
- Known weaknesses of the bench, from the last mutant run: six mutants survive, four of which
  (a reset of a register that is loaded before use, the BIST read enable during writes, an address
  select and a capture register's enable) change nothing that the ports show.


## Building and testing

The project needs the IHP SG13G2 kit, the OpenROAD flow's IHP platform, OpenROAD, KLayout, the
simulator, synthesis, layout and equivalence tools named in tools/README.rst, and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | the tests that CI runs (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the model check, the bench on the kit's SRAM models, the flow through global placement with its gate and equivalence, the early sign-off and the floorplan check |
| `make gds` | RTL to the final GDS with pad ring, seal ring and fill (`build/flow/octa_chip.gds`) |
| `make signoff` | the GDS, then the whole sign-off run and the project's own checks |
| `make checks` | the project's own checks: utilization, decap share, spare distance, pads, current density, the reset, BIST and scan simulations on netlists |
| `make clock-report` | insertion delay and skew of each clock tree |

Results go under `build/`, which starts empty. Every result can be rebuilt from the committed
files.

## Repository

| folder | content |
|---|---|
| doc/ | the design specification (plan.rst), the interface (interface.rst), the constraints (constraints.rst) and the review table (design_review.rst) |
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the bit-exact reference model and the BIST signature generator |
| tb/ | the self-checking testbench and its SRAM models |
| tests/ | the model check, netlist benches and bad inputs of the project's own checks |
| constraints/ | one SDC per timing mode: func, shift, bist, capture |
| flow/ | the layout stages and their settings |
| scripts/ | the project's own checks and the CI driver |
| signoff/ | the sign-off configuration, the locked limits and the list of open items |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools |
| runs/ | the table of runs, records of the runs that decided something, sign-off excerpts and pictures |
