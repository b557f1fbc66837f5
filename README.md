# OCTA decorrelation processor

The OCTA chip registers and decorrelates OCT angiography B-scans. An acquisition FPGA streams
four repeats of each block of four A-lines over a 24-bit link. The chip aligns each repeat axially
to the one before it with a 13-lag correlator and a parabolic subpixel fit, computes
split-spectrum amplitude decorrelation over four sub-bands, accumulates three repeat pairs per
pixel and returns an 8-bit map on the same link clock. It is a full chip in IHP SG13G2: a
117.6 MHz core clock, eight single-port SRAMs, about 58,500 standard cells after layout and a
65-pad ring.

![layout](runs/octa_chip_final.png)

## Targets and results

Figures of the first full pass come from the whole sign-off run on commit 5d9382c
(runs/first-full-pass.rst); those marked "frozen" from the rebuild at the frozen outline and RTL
(runs/frozen-pass.rst). The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C,
each with 5% on-chip variation.

| target | required | measured | status |
|---|---|---|---|
| core clock, setup at the slow corner | 8.503 ns, slack at least 0 | +1.449 ns (first full pass) | closed |
| hold at the slow and fast corners, every mode | slack at least 0 | +0.077 ns at the fast corner (first full pass) | closed |
| link input, map and stall outputs, ring, scan port budgets | the locked limits | met (sign-off sdc, slack) | closed |
| throughput, one repeat pair | at most 3,300 core cycles | 3,166 (bench workload, measured at the ports) | closed |
| full-rate link, stalls after the first A-line | 0 link cycles | 0 (bench workload) | closed |
| cells | about 31,000 planned | 46,448 logic cells at synthesis, LAGS 13 (runs/lags.rst) | over the plan, within the locked size limit |
| core utilization | 52%, square core | 57.8% in the first pass's 1867 um core; the frozen 1968.5 um core holds 51.96% on a rebuild (flow figure) | open until the frozen pass |
| pads | 45 signal, 6 VDD, 6 VSS, 4 I/O supply pairs, sides per the architecture | as required (scripts/pad_check.tcl) | closed |
| signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 with Metal5 over the SRAMs | as required | as built; sign-off routing passes | closed |
| static IR drop at the workload's power | 1.6% of 1.2 V per rail | not measured: the power and drop checks stopped on a netlist naming fault | open |
| grid current density | under 70% of the DC limit | not measured, for the same reason | open |
| decap in the free row space after placement | at least 60% | 67.1% (first full pass, flow figure) | closed |
| spare groups, distance from any cell | about 1% of cell area, 250 um | 50 groups, 1.03% of cell area, farthest cell 208 um (first full pass) | closed |
| antennas | clean | no violation (sign-off antenna check) | closed |
| DRC and LVS without waivers, with fill and seal ring | clean | LVS passes; DRC has 20 density markers (first full pass) | open |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; lines 98.8%, branches 98.4%; mutants 90% and 85% | closed |


## Status

The RTL is frozen at commit a9ecefb, after the last changes that the first full pass called for.
A later RTL change needs a reason from a report, a review or a failing test, and is listed here
with that reason. None has been made since.

The design is not signed off: no sign-off run has yet given SIGNOFF PASS. Open items stand in
signoff/pending with their figures.

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst),
  the reference model, the full-size RTL and the testbench, whose twelve runs pass in sign-off.
- Constraints of the four timing modes (func, shift, bist, capture), which pass sign-off's sdc,
  constrained and exceptions checks.
- The flow from RTL to a GDS with pad ring, bond pads, seal ring and fill; four scan chains;
  clock trees; spare groups; decap; routing with no router violation or antenna.
- The project's own checks and the netlist simulations (scan flush, BIST, reset), each seen to
  fail once on a bad input.

Open:

- DRC density: metal coverage of a few 800 um windows over the standard cells on Metal2 and
  Metal3 (runs/first-full-pass.rst).
- Power, static IR drop and grid current density have not yet been measured by a whole run.
- The chip has about 46,400 logic cells against the 31,000 planned, at the smallest accepted lag
  count; the capture range is therefore plus or minus 6 pixels (runs/lags.rst).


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
