# OCTA decorrelation processor

The OCTA chip registers and decorrelates OCT angiography B-scans. An acquisition FPGA streams
four repeats of each block of four A-lines over a 24-bit link. The chip aligns each repeat axially
to the one before it with a 13-lag correlator (17 lags in releases 3.0 to 3.3) and a parabolic subpixel fit,
computes split-spectrum amplitude decorrelation over four sub-bands, accumulates three repeat pairs
per pixel and returns an 8-bit map on the same link clock. It is a full chip in IHP SG13G2: eight
single-port SRAMs, about 60,000 to 69,000 standard cells after layout and a 65-pad ring, in two speed
grades with a 117.6 MHz or a 133.3 MHz core clock, a low-power revision of the faster grade, a
wide-capture derivative of that revision with a capture range of plus or minus 8 pixels, a
functional ECO of the derivative that keeps a repeat out of a buffer that a pass still reads,
release 3.2, the derivative laid out anew with that rule repaired and with a pass schedule that
reads out one map for every block, and release 3.3, release 3.2 laid out anew with a block's first
repeat stored in a buffer that no valid pass reads.

![layout](runs/octa_chip_l17r_final.png)

The picture shows the routed layout of release 3.3, the delivered release, in the wide-capture
derivative's outline: the three buffer pairs in the west column, the map pair at the east edge and
the pad ring. Release 3.0's layout (runs/octa_chip_l17_final.png) has the same arrangement.
Release 2.2's layout (runs/octa_chip_133lp_final.png) and release 2.1's
(runs/octa_chip_133_final.png) have the same arrangement in the smaller outline of release 1.0
(runs/octa_chip_final.png), release 1.1 is release 1.0 but for the wires of one metal-only change
(runs/eco1.rst), and release 3.1 is release 3.0 with 23 cells added beside the pass controller's
registers (runs/octa_chip_l17_eco2_area.png).

There are nine releases, and each has its own GDS. Release 2.0 is superseded by release 2.1 and was
never signed off, and release 3.2 is superseded by release 3.3; their commits (9e1e2e2 and 26de8b1)
still build them, and this commit builds releases 1.0, 1.1, 2.1, 2.2, 3.0, 3.1 and 3.3. Release 3.3
is the delivered one, which `make signoff` builds.

| release | what it is | core clock | GDS | sign-off configuration |
|---|---|---|---|---|
| 1.0 | the frozen design (commit 2011e8e) | 117.6 MHz (8.503 ns) | `build/flow/octa_chip.gds`, `build/views/octa_chip.gds` | signoff/octa_chip.toml |
| 1.1 | release 1.0 with ECO 1: a kept pixel never reads map byte 0 (commit 58392ba) | 117.6 MHz | `build/eco1/flow/octa_chip.gds`, `build/eco1/views/octa_chip.gds` | signoff/octa_chip_eco1.toml (`octa_chip-eco1`) |
| 2.0 | the first 133 MHz layout, superseded (commit 9e1e2e2) | 133.3 MHz (7.5 ns) | built only at its own commit | |
| 2.1 | the 133 MHz speed grade: release 1.1's function, synthesized and laid out anew with transition limits, and the testbench's link run fixed | 133.3 MHz (7.5 ns) | `build/g133/flow/octa_chip.gds`, `build/g133/views/octa_chip.gds` | signoff/octa_chip_133.toml (`octa_chip_133`) |
| 2.2 | the grade's low-power revision: register clock gates on release 2.1's sources, laid out anew, with transition limits on every clock in every mode | 133.3 MHz (7.5 ns) | `build/g133lp/flow/octa_chip.gds`, `build/g133lp/views/octa_chip.gds` | signoff/octa_chip_133lp.toml (`octa_chip_133lp`) |
| 3.0 | the wide-capture derivative: release 2.2 at 17 lags (capture range plus or minus 8 pixels) in an outline of its own, 2787 um square (commit e9559ad) | 133.3 MHz (7.5 ns) | `build/l17/flow/octa_chip.gds`, `build/l17/views/octa_chip.gds` | signoff/octa_chip_l17.toml (`octa_chip_l17`) |
| 3.1 | release 3.0 with ECO 2: a word whose repeat buffer a pass still reads is not written and sets `overrun`, in 23 cells added to release 3.0's routed layout | 133.3 MHz (7.5 ns) | `build/l17eco2/flow/octa_chip.gds`, `build/l17eco2/views/octa_chip.gds` | signoff/octa_chip_l17_eco2.toml (`octa_chip_l17-eco2`) |
| 3.2 | release 3.1's sources with the pass schedule, the busy-buffer rule and the BIST end repaired, laid out anew in release 3.0's outline, pinout and floorplan (commit 26de8b1), superseded by release 3.3 | 133.3 MHz (7.5 ns) | built only at its own commit | signoff/octa_chip_l17r.toml at 26de8b1 |
| 3.3 | release 3.2's sources with a block's first repeat stored in a buffer that no valid pass reads, laid out anew in the same way | 133.3 MHz (7.5 ns) | `build/l17r/flow/octa_chip.gds`, `build/l17r/views/octa_chip.gds` | signoff/octa_chip_l17r.toml (`octa_chip_l17r`) |

ECO 1 is a metal-only change on release 1.0's routed database. Its RTL, model, bench and plan changes
are the patches in eco/, which make applies to a copy in `build/eco1/src`, and its layout is
flow/eco1.tcl, a stage after `final` that maps the new bit 0 of the map byte onto nine spare gates
of group 44 and routes the touched nets on Metal1 to Metal5. The interface specification gives the
releases' map byte rules (section Map port) and core clocks (section Core clock).

The 133 MHz grade takes ECO 1's patched sources (`make g133-src`), so its map byte rule is in the
netlist, and runs the whole flow with the core clock at 7.5 ns. It keeps the pinout, pad ring,
outline, floorplan and every port budget. Its constraints take the core period from
constraints/core_clock_133.sdc and add transition limits on the core clock's paths (0.75 ns data,
0.375 ns clock; Timing constraints, section Transition limits of the 133 MHz grade), its design
description is ECO 1's with only the core clock changed (scripts/grade_design.py), and its layout
settings over the common ones are in flow/grade_133.tcl (runs/grade-133.rst). Release 2.1 differs
from 2.0 in those limits, the layout that they gave, and the testbench's link run, whose overflow
window now runs the core at a fixed 160 ns whatever its own period (runs/release-2.1.rst).

Release 2.2, the grade's low-power revision (`make g133lp-src`, `GRADE=133lp`), applies the patch in
lowpower/ to a copy of the grade's sources. It puts 67 clock gates on register banks that are
clocked in every cycle but load in few (the plan's section Clocks and clock gates), each gate with
its test enable on `scan_en`, and is laid out with the grade's floorplan and settings and those of
flow/grade_133lp.tcl. Its constraints (func_133lp.sdc, bist_133lp.sdc, shift_133lp.sdc,
capture_133lp.sdc) carry the 0.75 ns data and 0.375 ns clock limits on every clock in every mode
(Timing constraints, section Transition limits of the low-power revision). The full-rate workload's
power fell from 35.86 mW to 20.16 mW, against a goal of 30.5 mW (runs/power-recovery.rst).

Release 3.0, the wide-capture derivative (`make l17-src`, `GRADE=l17`), applies the patches in l17/
to a copy of release 2.2's RTL and of ECO 1's testbench: `LAGS` 17 at the top, and the testbench
package's `LAGS` at 17 with drift cases at and past the edge lag (DR-14) and a buffer collision for
a surviving mutant. The outline, a 2023.5 um core in a 2787 um die, was derived at 52% from the
level's first placement; the same 65 pads keep their sides and order at a wider pitch. A placement
region keeps the correlator in the middle of the compute region, clear of the buffer channels' east
mouths (DR-11), and the layout's own settings over release 2.2's are in flow/grade_l17.tcl, with the
stage scripts flow/grid_l17.tcl, flow/place_l17.tcl, flow/cts_l17.tcl and flow/arms_l17.tcl
(plan, section Wide-capture derivative; runs/wide-capture.rst). Its final stage extracts the layout as
sign-off does and routes again any net whose pins the extraction leaves apart (flow/reroute_l17.tcl).

Release 3.1 (`make eco2-src`, `make eco2-gds`) is ECO 2 on release 3.0's routed database. Its RTL and
bench changes are the patches in eco/l17-eco2/, which make applies to a copy of release 3.0's sources
in `build/l17eco2/src` (release 1.1's rule takes only `eco/*.patch`). In every earlier release, when
repeat 0 of a block has short A-lines, its repeat 1 is written into the buffer that the previous
block's last pair still reads, and that map is wrong with `overrun` at 0. After the ECO a word whose
buffer is busy is counted but not written and sets `overrun`, so the map before the short block is
correct and the short block is flagged (plan, section Busy repeat buffers; interface specification,
section Core clock). The rule needs no register, but more gates than the spare groups within reach
hold, so flow/eco2_l17.tcl places its 23 cells in free row space beside the pass controller's
registers, keeps every other cell in place and routes only the 50 touched nets again (runs/eco2.rst).

Release 3.3 (`make l17r-src`, `make l17r-gds`, `GRADE=l17r`) applies the patches in l17r/ to a copy of
release 3.1's sources in `build/l17r/src` and runs the derivative's whole flow on them, with release
3.0's outline, pinout, floorplan, constraints and stage scripts and its own settings in
flow/grade_l17r.tcl. Release 3.2 is the same with the first three patches, laid out at commit 26de8b1.
Release 3.2's pass controller skips a pair that falls due while another pass runs or waits,
in place of letting it replace the waiting pair, and still reads out that block's map, so one map
leaves for every block, in block order, and no pass writes the map under a readout. Its busy-buffer
rule keeps a pass's buffers only while the pass's block is valid, so a block of full A-lines after a
short block is written again. Its BIST drops `A_BIST_EN` one core clock edge after `rst_n` cuts a run
short, not with it. The flow and sign-off hold the SRAM read outputs to their 64 fF limit, which every
configuration had exempted for a reason that was not true (plan, sections Pass schedule, Busy repeat
buffers and Memory BIST; interface specification, sections Core clock and Map port; runs/repairs-3.2.rst,
runs/layout-3.2.rst). Release 3.3 adds l17r/4-start-buffer-rtl.patch: the line start that opens a block
stores its repeat 0 in a buffer that no valid pass reads, so the first block of full A-lines after a
short block that ends within the previous block's last pass keeps its words (plan, section Busy repeat
buffers; runs/repairs-3.3.rst). Its layout takes the technology LEF's via resistance in the flow's
estimates and extraction, as sign-off does (runs/layout-3.3.rst). ECO 2's layout stage
(flow/eco2_l17.tcl) is not part of release 3.3's build; it builds release 3.1, which ran at commit
408bd59 and runs here with `make signoff-3.1`.

## What is signed off

- Release 1.0 is signed off: from a clean checkout of commit 2011e8e, `make signoff` ended in SIGNOFF
  PASS with every project check passing, and its release run passed (runs/release-1.0.rst).
- Release 1.1 (`octa_chip-eco1`) is signed off by sign-off: its release run at commit 58392ba ended in
  SIGNOFF PASS (31 items) (runs/release-1.1.rst). One project check is open on it: the spare distance
  after the ECO (Status).
- Release 2.0 (commit 9e1e2e2) was never signed off: its `make signoff` ended in SIGNOFF OPEN on the
  testbench's link run (runs/release-2.0.rst). It is superseded by release 2.1.
- Release 2.1 (`octa_chip_133`) is signed off: from a clean checkout of the "Release 2.1" commit
  (2132232), `make signoff SIGNOFF_ARGS=--release` ended in SIGNOFF PASS (30 items, with DRC, LVS and
  record) under the release bars, and every project check passed (runs/release-2.1.rst). Its final
  DEF is byte for byte the development one whose figures this README gives.
- In the same clean checkout, `make signoff-1.1` ended in SIGNOFF PASS (31 items, 05:40 to 06:55)
  with the spare distance open as before, and `make signoff-1.0` in SIGNOFF PASS (30 items, 06:55 to
  07:57) with every project check passing; both 117.6 MHz final DEFs are byte for byte as before.
- Release 2.2 (`octa_chip_133lp`) is not signed off. From a clean checkout of the "Release 2.2"
  commit (21970bc), `make signoff SIGNOFF_ARGS=--release` ended in SIGNOFF FAIL under the release
  bars (28 items passed, DRC, LVS and record among them; mutants and electrical failed), and every
  project check passed (runs/release-2.2.rst). Its development sign-off on the same layout ended in
  SIGNOFF OPEN: 27 items passed, the power goal among them (20.156 mW against 30.5 mW), and the two
  items stand open in signoff/pending.
- In the same clean checkout of 21970bc, `make signoff-2.1` ended in SIGNOFF PASS (30 items, 18:25 to
  19:47) with every project check passing, and the final DEFs of releases 1.0, 1.1 and 2.1 equal
  their records. `make signoff-1.0` then ended in SIGNOFF PASS (30 items, 19:46 to 21:03) with every
  project check passing, and `make signoff-1.1` in SIGNOFF PASS (31 items, 21:33 to 22:58, in a later
  session) with every project check passing but the spare distance, open as before; the two files of
  their runs that changed since 2132232 (signoff/pending and runs/signoff.csv) changed only in rows
  of `octa_chip_133lp` (runs/release-2.2.rst).
  Mutants reach 25 of 30 against 26, with two survivors of the new clock gates that change no port,
  and the electrical check judges the output bond pads on the 5 pF board net once the link and ring
  clocks carry the 0.75 ns limit, while its configuration refuses to list them (a fault of the
  check; `make transitions GRADE=133lp` stands in and passes). Every project check passed.

- Release 3.0 (`octa_chip_l17`) is not signed off. From a clean checkout of the "Release 3.0" commit
  (e9559ad), `make signoff SIGNOFF_ARGS=--release` ended in SIGNOFF FAIL under the release bars with
  28 items passed (DRC, LVS, parasitics, power, IR drop, gate-level simulation and record among them)
  and failed only on the two items that signoff/pending lists, as in release 2.2: mutants (25 of 30
  against 26; the same five survivors, none of which any input sequence found shows at a port, one of
  them proved at its unit) and the electrical check's 'tool:' row on the output bond pads, for which
  `make transitions GRADE=l17` stands in and passes. Every project check passed, and the final DEFs
  of releases 1.0, 1.1, 2.1 and 2.2 rebuilt in the same checkout equal their records
  (runs/release-3.0.rst). An earlier commit of the same title (e15c4be) failed its release run on the
  extraction of one spare tie net, which the derivative's final stage now routes again.

- Release 3.1 (`octa_chip_l17-eco2`) is not signed off. From a clean checkout of the "Release 3.1"
  commit (408bd59), `make signoff SIGNOFF_ARGS=--release` ended in SIGNOFF FAIL under the release bars
  with 29 items passed (frozen, equivalence with the patched RTL's synthesis, DRC, LVS, power, IR drop,
  gate-level simulation and record among them) and failed only on the two items that signoff/pending
  lists, as in release 3.0: mutants (25 of 30 against 26, release 3.0's five survivors) and the
  electrical check's 'tool:' row on the output bond pads. Every project check passed, with the
  transitions of every mode and the correlator's place, and the final DEFs of releases 1.0, 1.1, 2.1,
  2.2 and 3.0 rebuilt in the same checkout equal their records (runs/release-3.1.rst).

- Release 3.2 (`octa_chip_l17r` at 26de8b1) is not signed off. From a clean checkout of the
  "Release 3.2" commit (26de8b1), `make signoff SIGNOFF_ARGS=--release` ended in SIGNOFF FAIL under the
  release bars with 28 items passed (equivalence, bench, coverage, DRC, LVS, power, IR drop, gate-level
  simulation and record among them) and failed only on the two items that signoff/pending lists, as in
  releases 2.2 to 3.1: mutants (25 of 30 against 26, release 3.0's five survivors) and the electrical
  check's 'tool:' row on the output bond pads. Every project check passed, with the transitions of every
  mode and the correlator's place (runs/release-3.2.rst). The development sign-off of its first layout,
  whose one scan and capture net the final layout mends, also passed DRC with the kit's 863 rules.
  Release 3.3 supersedes it.

- Release 3.3 (`octa_chip_l17r`), the delivered release, is not signed off. Its development sign-off
  (`make signoff SIGNOFF_ARGS="--record -j 10"` on the layout that this commit builds) ended in SIGNOFF
  OPEN with 27 items passed (equivalence, bench, coverage, DRC with the kit's 863 rules and density,
  LVS, power, IR drop, gate-level simulation and goals among them) and open only on the two items that
  signoff/pending lists, as in releases 2.2 to 3.2: mutants (25 of 30 against 26, release 3.0's five
  survivors) and the electrical check's 'tool:' row on the output bond pads. Every project check
  passed, with the transitions of every mode and the correlator's place (runs/layout-3.3.rst). From a
  clean checkout of the "Release 3.3" commit (7aa044d), `make signoff SIGNOFF_ARGS=--release` built the
  same final DEF byte for byte and ended in SIGNOFF FAIL under the release bars with 28 items passed
  (record among them), failing only on those two items, with every project check passing
  (runs/release-3.3.rst). CI passed in a clean clone of 7aa044d (29 steps).

## Targets and results

Figures of release 1.0 come from the sign-off run of `make signoff` in its release checkout (commit
2011e8e, runs/release-1.0.rst), those of release 1.1 from the ECO's sign-off run in the release
1.1 checkout (runs/release-1.1.rst), and those of release 2.1 from its release run in the clean
checkout of commit 2132232 (runs/release-2.1.rst), whose figures equal the development runs' on the
same layout (runs/grade-133.rst, section Transition limit), and those of release 2.2 from its
development sign-off run on the layout that the "Release 2.2" commit (21970bc) builds, byte for byte
the one of its release run (runs/power-recovery.rst, runs/release-2.2.rst), and those of release 3.0
from the release runs in clean checkouts of the two "Release 3.0" commits (e15c4be, whose layout
differs from the release layout of e9559ad in the wires of one spare tie net, and e9559ad; runs/release-3.0.rst)
with the link window, transitions and power by unit from the runs that runs/wide-capture.rst names,
and those of release 3.1 from the development sign-off run of its layout and the project checks after
it (runs/eco2.rst, section Closure runs), whose figures its release run in the clean checkout of
408bd59 repeated on the same final DEF (runs/release-3.1.rst), and those of release 3.2 from its release run
in a clean checkout of 26de8b1 and the project checks after it (runs/release-3.2.rst), and those of
release 3.3 from the development sign-off run of its layout and the project checks after it
(runs/layout-3.3.rst, section Sign-off), whose figures its release run in a clean checkout of 7aa044d
repeated on the same final DEF (runs/release-3.3.rst), unless a row names another run. The slow corner is 1.08 V and 125 C, the typical 1.20 V and 25 C, the fast 1.32 V
and -40 C, each with 5% on-chip variation.

| target | required | release 1.0 | release 1.1 | release 2.1 | release 2.2 | release 3.0 | release 3.1 | release 3.2 | release 3.3 | status |
|---|---|---|---|---|---|---|---|---|---|---|
| core clock, setup at the slow corner | 8.503 ns (1.0, 1.1), 7.5 ns (2.1, 2.2, 3.0 to 3.3), slack at least 0 | +1.025 ns (func, bist); +26.68 ns (shift, capture) | +1.000 ns (func, bist), on the ECO's new bit 0; +26.68 ns (shift, capture) | +0.981 ns (func, bist); +24.05 ns (shift, capture) | +0.991 ns (func, bist); +28.95 ns (shift, capture) | +0.905 ns (func, bist), on `u_corr.start_half_q` to the accumulators; +29.34 ns (shift, capture) | +0.905 ns (func, bist), release 3.0's worst path unchanged; the registers that the ECO's cells drive +1.093 ns; +29.34 ns (shift, capture) | +0.753 ns (func, bist); +27.20 ns (shift, capture) | +0.738 ns (func, bist); +27.00 ns (shift, capture) | met |
| transition limits: 2.1 on the core clock's paths, 2.2 to 3.3 on every clock in every mode | data 0.75 ns, clock 0.375 ns | no limit but the library's (2.51 ns) | the same | worst timed data pin 0.739 ns, clock pin 0.296 ns, none over (make transitions, sign-off's slow parasitics); sign-off's electrical check passes | on every clock in every mode (constraints of 2.2): worst clock pin 0.318 ns, timed data 0.588 ns, untimed 0.707 ns in every mode (make transitions GRADE=133lp); sign-off's electrical check fails on the 11 output bond pads on the board net (1.563 ns), **open** (signoff/pending) | every clock in every mode (constraints of 2.2): worst clock pin 0.299 ns, timed data 0.678 ns, untimed 0.700 ns (make transitions GRADE=l17); sign-off's electrical check fails on the same 11 bond pads (1.563 ns), **open** (signoff/pending) | every clock in every mode: worst clock pin 0.299 ns, timed data 0.678 ns, untimed 0.700 ns (the transitions of `make signoff`); sign-off's electrical check fails on the same 11 bond pads (1.563 ns), **open** (signoff/pending) | every clock in every mode: worst clock pin 0.315 ns, timed data 0.711 ns, untimed 0.709 ns (make transitions GRADE=l17r); sign-off's electrical check fails on the same 11 bond pads (1.563 ns), **open** (signoff/pending) | every clock in every mode: worst clock pin 0.341 ns, timed data 0.720 ns, untimed 0.702 ns (make transitions GRADE=l17r); sign-off's electrical check fails on the same 11 bond pads (1.563 ns), **open** (signoff/pending) | closed in 2.1; **open in 2.2 and 3.0 to 3.3** (sign-off electrical, signoff/pending) |
| hold at every corner, every mode | slack at least 0 | +0.131 ns fast (estimate, see below); +0.240 ns typical; +0.408 ns slow | the same | +0.113 ns fast (estimate); +0.241 ns typical; +0.395 ns slow | +0.119 ns fast (estimate); +0.226 ns typical; +0.380 ns slow | +0.128 ns fast (estimate); +0.226 ns typical; +0.385 ns slow | +0.128 ns fast (estimate); +0.226 ns typical; +0.384 ns slow | +0.112 ns fast (estimate); +0.188 ns typical; +0.308 ns slow | +0.119 ns fast (estimate); +0.219 ns typical; +0.276 ns slow | met |
| port budgets of the link, map, stall, ring and scan ports | the locked limits | met (sign-off sdc, slack, clocks) | met | met | met | met | met | met | met | closed |
| throughput, one repeat pair | at most 3,300 core cycles | 3,166 (bench workload, measured at the ports) | 3,166 | 3,168 | 3,168 | 3,184 | 3,184 | 3,184 | 3,184 | closed |
| full-rate link, stalls after the first A-line | 0 link cycles | 0 (bench workload) | 0 | 0 | 0 | 0 | 0 | 0 | 0 | closed |
| die area | at most 7,452,900 um2; 3.0 to 3.3 their own outline at 52% | 7,452,900 um2 (2730 x 2730 um) | the same | the same | the same | 7,767,369 um2 (2787 x 2787 um), the level's own goal, derived from its first placement | 7,767,369 um2, release 3.0's outline (frozen check) | 7,767,369 um2, release 3.0's outline | 7,767,369 um2, release 3.0's outline | closed |
| cells | about 31,000 planned | 46,448 logic cells at synthesis with LAGS 13 (runs/lags.rst) | 46,631 in the resynthesized reference; the layout keeps release 1.0's cells | 47,312 logic cells at synthesis, 62,153 placed | 45,211 logic cells at synthesis, 60,207 placed | 51,089 logic cells at synthesis with LAGS 17, 68,744 placed | 51,052 logic cells in the resynthesized reference; the layout keeps release 3.0's 68,744 cells and adds 23 | 51,388 logic cells at synthesis with LAGS 17, 69,913 placed (sign-off's count) | 51,482 logic cells at synthesis with LAGS 17, 70,309 placed | over the plan, within the locked size limit |
| square core at 52% utilization | 52% | 52.08% (scripts/utilization.tcl, final design) | 52.08% | 52.57% (check's band 51 to 53%) | 52.35% | 52.24% (2023.5 um core) | 52.24% | 52.58% | 52.58% | closed |
| pads | 45 signal, 6 VDD, 6 VSS, 4 I/O supply pairs, sides per the architecture | as required (scripts/pad_check.tcl) | as required | as required | as required | as required, the same order re-spaced | as release 3.0 (frozen check) | as release 3.0 | as release 3.0 | closed |
| signals on Metal2 to Metal5, grid on TopMetal1 and TopMetal2 with Metal5 over the SRAMs | as required | as built; sign-off routing passes | ECO wires on Metal1 to Metal5, top metals unchanged (frozen check) | as release 1.0; sign-off routing passes | as release 1.0; sign-off routing passes | as release 1.0; sign-off routing passes | ECO wires on Metal2 to Metal5, top metals unchanged (frozen check) | as release 1.0; sign-off routing passes | as release 1.0; sign-off routing passes | closed |
| ECO: cells added, moved, resized or removed | 1.1: 0 each; 3.1: none moved or resized, added within the level's goal | | 0, 0, 0, 0; 21 nets rerouted | | |  | 23 added (the level's goal, at most 23), 0 moved, 0 resized, 0 removed; 63 nets rerouted | a new layout | a new layout | closed |
| static IR drop at the workload's power | 1.6% of 1.2 V per rail | VDD 0.38% (4.55 mV), VSS 0.34% (4.07 mV) at 35.1 mW | VDD 0.38% (4.55 mV), VSS 0.34% (4.07 mV) at 35.0 mW | VDD 0.38% (4.59 mV), VSS 0.36% (4.38 mV) at 35.9 mW | VDD 0.30% (3.57 mV), VSS 0.24% (2.89 mV) at 20.2 mW | VDD 0.22% (2.66 mV), VSS 0.21% (2.56 mV) at 22.6 mW | VDD 0.22% (2.66 mV), VSS 0.21% (2.57 mV) at 22.6 mW | 0.23% (2.77 mV) at 22.6 mW | VDD 0.26% (3.11 mV), VSS 0.23% (2.80 mV) at 23.2 mW | closed |
| power of the full-rate workload, typical corner | at most 30.5 mW (2.2 to 3.3) | 35.1 mW | 35.0 mW | 35.86 mW | 20.16 mW (runs/power-recovery.rst) | 22.63 mW (runs/wide-capture.rst) | 22.63 mW | 22.58 mW | 23.22 mW | closed |
| grid current density | under 70% of the DC limit | 40.2%, a Metal1 rail of VDD at (485.1, 785.6) um, 0.402 of 1 mA (scripts/current_density.tcl) | 40.2%, the same rail | 53.4%, a Metal1 rail of VDD at (527.5, 785.9) um | 24.9%, a Metal1 finger of VDD at (1326.2, 1277.6) um | 24.4%, a Metal1 finger of VDD at (434.6, 802.0) um | 24.4%, the same finger as release 3.0 | 20.5%, a Metal1 rail of VDD at (439.3, 740.9) um | 19.9%, a Metal1 rail of VDD at (460.1, 741.6) um | closed |
| decap in the free row space | at least 60% | 69.99% (scripts/decap_share.tcl) | 69.99% | 70.00% | 70.00% | 69.99% | 70.01% | 69.99% | 69.99% | closed |
| spare groups, distance from any cell | about 1% of cell area, 250 um; for 2.1 also with any one group out of service | 52 groups, 1.0% of cell area, farthest cell 203.3 um | 51 unused groups, farthest cell 311.2 um | 98 groups, 1.0%, farthest cell 164.2 um, and 231.9 um with the worst group out of service | 98 groups, 1.0%, farthest cell 167.3 um, and 230.0 um with the worst group out of service | 102 groups, farthest cell 174.3 um, and 232.5 um with the worst group out of service | 102 groups, none used by the ECO, farthest cell 174.3 um, and 232.5 um with the worst group out of service | 103 groups, farthest cell 179.8 um, and 231.6 um with the worst group out of service | 103 groups, farthest cell 173.7 um, and 231.8 um with the worst group out of service | **open in release 1.1** (signoff/pending) |
| antennas | clean | no violation | no violation | no violation | no violation | no violation | no violation | no violation | no violation | closed |
| DRC and LVS without waivers, with fill and seal ring | clean | both pass, 863 rules and density | both pass, 863 rules and density | both pass: the release run's main rules and density, and the kit's extra rules in a run of their own, which a release run over 10,000 cells leaves out (runs/release-2.1.rst) | both pass, 863 rules and density (development run) | both pass (release run: main rules and density) | both pass, 863 rules and density (development run) | both pass (release run: main rules and density; development run of the first layout: 863 rules and density) | both pass, 863 rules and density (development run) | closed |
| metal density, lowest 800 um window (scripts/density_windows.py) | at least 25% | Metal1 37.0%, Metal2 37.4%, Metal3 37.6%, Metal4 41.2%, Metal5 30.8% | Metal1 37.0%, Metal2 37.4%, Metal3 37.6%, Metal4 41.2%, Metal5 30.8% | Metal1 37.0%, Metal2 37.3%, Metal3 37.4%, Metal4 40.6%, Metal5 31.0% | Metal1 37.0%, Metal2 37.5%, Metal3 38.0%, Metal4 41.1%, Metal5 31.3% | Metal1 36.8%, Metal2 36.0%, Metal3 37.4%, Metal4 39.5%, Metal5 30.1% | Metal1 36.8%, Metal2 36.0%, Metal3 37.4%, Metal4 39.5%, Metal5 30.1% | Metal1 37.0%, Metal2 36.3%, Metal3 37.4%, Metal4 40.1%, Metal5 30.7% | Metal1 37.0%, Metal2 36.1%, Metal3 37.2%, Metal4 39.0%, Metal5 29.7% | closed |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; lines 98.8%, branches 98.4%; mutants 90% and 90% | 12 of 12 runs of the patched bench; lines 98.8%, branches 98.4%; mutants 90% and 90% | 12 of 12 runs; lines 98.8%, branches 98.5%; mutants 90% and 90% | 12 of 12 runs; lines 98.9%, branches 98.1%; mutants 83.3% (25 of 30, **open**) and 90% (18 of 20) | 12 of 12 runs of the patched bench at 7.5 and 8.503 ns; lines 98.9%, branches 98.1%; mutants 83.3% (25 of 30, **open**) and 95% (19 of 20) | 12 of 12 runs of the ECO's bench, whose added cases fail on release 3.0; lines 98.9%, branches 98.1%; mutants 83.3% (25 of 30, **open**) and 90% (18 of 20) | 12 of 12 runs of the repaired bench, whose added cases fail on release 3.1; lines 98.6%, branches 97.5%; mutants 83.3% (25 of 30, **open**) and 90% (18 of 20) | 12 of 12 runs of the repaired bench, whose added case fails on releases 3.1 and 3.2; lines 98.6%, branches 97.6%; mutants 83.3% (25 of 30, **open**) and 90% (18 of 20) | closed in 1.0 to 2.1; **open in 2.2 and 3.0 to 3.3** (mutants, signoff/pending) |
| gate-level simulation of the final netlist | every bench run | passes (sign-off gatesim) | passes | 24 of 24 items on both netlists | 24 of 24 items on both netlists | 24 of 24 items on both netlists | 24 of 24 items on both netlists | 24 of 24 items on both netlists | 24 of 24 items on both netlists | closed |
| scan, BIST and reset simulations on the final netlist | pass | 4 chains of 1,800, 1,801, 1,800 and 1,801 flushed; all 8 signatures equal the model's, and a planted stuck bit is reported as a fail; no control output unknown after rst_n | the same on the ECO's netlist | 4 chains of 1,800, 1,801, 1,800 and 1,801 flushed; all 8 signatures equal the model's; no control output unknown after rst_n | 4 chains of 1,804 flushed through every new gate; all 8 signatures equal the model's; no control output unknown after rst_n | 4 chains of 1,936, 1,937, 1,937 and 1,937 flushed; all 8 signatures equal the model's; no control output unknown after rst_n | the same chains, signatures and reset results on the ECO's netlist | 4 chains of 1,943, 1,944, 1,944 and 1,944 flushed; all 8 signatures equal the model's; no control output unknown after rst_n | 4 chains of 1,943, 1,944, 1,944 and 1,944 flushed; all 8 signatures equal the model's; no control output unknown after rst_n | closed |

Each corner times the SRAMs with their own views: `slow_1p08V_125C` at the slow corner,
`typ_1p20V_25C` at the typical one and `fast_1p32V_m55C` at the fast one, since the kit has no
SRAM view at -40 C. Figures of the fast corner rest on that -55 C view and are estimates: the fast
hold slack above, and the fast setup slack (+4.881 ns in releases 1.0 and 1.1, +4.669 ns in
release 2.1).

## Status

The RTL is frozen at commit a9ecefb, after the last changes that the first full pass called for.
A later RTL change needs a reason from a report, a review or a failing test, and is listed here
with that reason. The only one since is ECO 1 (eco/1-map-byte-rtl.patch), asked for by the host's
display software, which reads map byte 0 as masked. It is a patch on a copy, so rtl/ is release
1.0's. The 133 MHz grade needed no RTL change: release 2.0 met 7.5 ns on its first layout, and
release 2.1 changed the grade's constraints, layout and the testbench's link run, not the RTL.
Release 2.2 changes the RTL for power, with the reason from release 2.1's power breakdown
(runs/power-recovery.rst, the ungated registers: 15.6 mW in registers that change in 4% of their
cycles). It is the patch in lowpower/ on a copy of the grade's sources, so rtl/ stays release 1.0's,
and it passes the locked testbench unchanged at 7.5 ns and 8.503 ns. Release 3.0 changes the RTL only
in `LAGS`, set to 17 at the top (l17/1-lags-17-rtl.patch); the replication of the correlator's sample
copies and controls that the design review allowed for (DR-13) was not needed, since those paths kept
their margin at the first placement (runs/wide-capture.rst). Release 3.1 adds the busy-buffer rule to
the pass controller (eco/l17-eco2/1-busy-buffer-rtl.patch), with the reason from the stimulus that
found the short-repeat fault for mutant 93 and from the design review's findings DR-16 to DR-19; it is
a patch on a copy of release 3.0's sources, which stay as they are. Release 3.2 changes `pass_ctrl` and
`mem_bist` (l17r/1-pair-schedule-rtl.patch, l17r/2-bist-enable-rtl.patch), with the reasons from a test
of release 3.1 at its ports against the specifications: two blocks of one-pixel A-lines gave one map
for two blocks, a short block's pair ran under the previous block's readout, a block of full A-lines
after a short block lost its words to the busy-buffer rule, and `rst_n` during a BIST run dropped
`A_BIST_EN` right after an SRAM access. Each has a bench case that fails on release 3.1's RTL (`make
l17r-bench-on-3.1`, runs/repairs-3.2.rst); it is a patch on a copy of release 3.1's sources. Release
3.3 changes `pass_ctrl` once more (l17r/4-start-buffer-rtl.patch), with the reason from a test of
release 3.2 at its ports: a block of full A-lines right after a block of one-pixel A-lines, sent at
full rate, lost the words of its first repeat to the last pass of the block before, which still read
the buffer that the repeat went to. Its bench case fails on releases 3.1 and 3.2 (`make
l17r-bench-on-3.2`, runs/repairs-3.3.rst).

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst),
  the integration notes (doc/integration.rst), the reference model, the full-size RTL and the
  testbench.
- Constraints of the four timing modes (func, shift, bist, capture), which pass sign-off's sdc,
  constrained and exceptions checks.
- The frozen layout: RTL to a GDS with pad ring, bond pads, seal ring and fill, four scan chains,
  clock trees with the SRAMs on a branch of their own, spare groups, decap, and routing with no
  router violation or antenna. Every sign-off class passes on it, and its figures are recorded in
  runs/signoff.csv.
- The project's own checks and the netlist simulations, each seen to fail once on a bad input.
- The hand-off views (`make views`) of releases 1.0, 1.1, 2.1, 2.2, 3.0, 3.1 and 3.3, each read back by
  the tool that takes it, the CDL, the netlist with supply pins and each mode's constraints included
  (`make views-check`, runs/release-3.1.rst, section Views). Release 3.3's 14 views, written from the
  layout of the development sign-off, read back with no failure, and a damaged copy of each was refused
  (`make l17r-views l17r-views-check`).
- ECO 1 (runs/eco1.rst): nine spare gates and the touched nets rerouted on Metal1 to Metal5, with no
  cell added, moved, resized or removed; its release run ends in SIGNOFF PASS (runs/release-1.1.rst).
- Release 2.1's layout at 7.5 ns with the transition limits (runs/grade-133.rst, section Transition
  limit): setup, hold, port budgets, electrical limits with the new data limit, power, IR drop,
  current density, decap, spares with one group out of service, antennas, the equivalence and RTL
  checks, gate-level simulation, DRC, LVS and the project's checks all pass on it, and its release
  run ended in SIGNOFF PASS (runs/release-2.1.rst).
- The testbench's link run: its overflow window fills the pixel FIFO at any core period, and a
  stimulus check fails a window that need not (runs/release-2.1.rst). The grade passes all 12 runs,
  coverage (lines 98.8%, branches 98.5%) and mutants (90% and 90%, the five survivors below and no
  other), and signoff/pending holds no row of the grade.

- Release 2.2's power recovery (runs/power-recovery.rst): release 2.1's power broken down by unit,
  clock network, registers, logic and SRAMs, and the register clock gates that took the full-rate
  workload from 35.86 mW to 20.16 mW (goal 30.5 mW), each with its expected and measured saving.
  Setup, hold, port budgets, clocks, crossings, power, IR drop, equivalence, gate-level simulation,
  DRC, LVS and every project check pass on its layout, and `make transitions GRADE=133lp` passes in
  every mode, the `scan_en` and `test_mode` nets included (worst untimed pin 0.707 ns).

- Release 3.0, the wide-capture derivative (runs/wide-capture.rst): its first synthesis beside
  release 2.2's (51,089 logic cells against 45,211), the outline derived at 52% from its first
  placement (2023.5 um core, 2787 um die, 52.24% in the final layout), the 65 pads re-spaced on the
  same sides and in the same order, the correlator held in the middle of the compute region with no
  register within 118 um of a channel mouth, the testbench's drift cases at and past the edge lag
  (7.75 pixels registered 0.25 pixel from the true shift, within the half pixel that the plan states
  there; exactly 8 pixels on one map pixel), and DR-11 to DR-15 of the design review with the run
  that covers each. Setup, hold, port budgets, clocks, crossings, power (22.63 mW against 30.5 mW),
  IR drop, equivalence, gate-level simulation, DRC, LVS, the views and every project check pass on
  its layout, and `make transitions GRADE=l17` passes in every mode (worst clock pin 0.299 ns, timed
  data 0.678 ns, untimed 0.700 ns).

- Release 3.1, ECO 2 (runs/eco2.rst): the busy-buffer rule in 23 cells placed in free row space beside
  the pass controller's registers, with no cell of release 3.0 moved, resized or removed and the
  outline, pins, clock tree and top metals unchanged (frozen check); the netlist proved equal to the
  patched RTL's synthesis; the bench cases of DR-16 to DR-19, which fail on release 3.0's RTL (`make
  eco2-bench-on-3.0`) and pass on the ECO's at 7.5 and 8.503 ns; and every target of release 3.0 held
  on the ECO's layout: setup +0.905 ns, hold +0.128 ns, the patched registers +1.093 ns of setup, SRAM
  read +1.174 ns, the link window, transitions, 22.63 mW, IR drop, current density, decap, spares
  (174.3 um, 232.5 um with one group out), DRC, LVS, antennas, BIST, scan and reset simulations.

- Release 3.2's repairs (runs/repairs-3.2.rst): one map for every block, in block order, with no pass
  under a readout; the busy-buffer rule for valid blocks only, so a block of full A-lines after a short
  block is correct again; `A_BIST_EN` one edge after the last access when `rst_n` cuts a BIST run short;
  each with a bench case that fails on release 3.1's RTL (`make l17r-bench-on-3.1`) and passes on the
  repaired RTL at 7.5 and 8.503 ns. The SRAM read outputs are held to their 64 fF limit in the flow and
  in every configuration (worst 7.7 fF in any release's layout, `make sram-loads`). Release 3.2's new
  layout in release 3.0's outline meets setup (+0.753 ns), hold (+0.112 ns), the port budgets, the
  transitions of every mode, power (22.58 mW), IR drop, equivalence, gate-level simulation, DRC and LVS;
  release 3.0's final DEF, rebuilt after the flow changes of release 3.2, equals its record.

- Release 3.3's repair (runs/repairs-3.3.rst): a block's repeat 0 goes into a buffer that no valid pass
  reads, so the first block of full A-lines after a short block that ends within the previous block's
  last pass keeps its words; its bench case fails on releases 3.1 and 3.2 (`make l17r-bench-on-3.2`,
  `make l17r-bench-on-3.1`) and passes on release 3.3 at 7.5 and 8.503 ns, with A-lines of 0, 1 and 2
  pixels in the short block (`make l17r-short-block`). Its new layout takes the technology LEF's via
  resistance in the flow's estimates and extraction, as sign-off does, and meets setup (+0.738 ns),
  hold (+0.119 ns), the port budgets, the transitions of every mode, power (23.22 mW), IR drop,
  equivalence, gate-level simulation, DRC and LVS; release 3.0's final DEF, rebuilt after that flow
  change, equals its record (runs/layout-3.3.rst).

Open in release 3.3, as in release 3.2:

- Mutants: 25 of 30 caught against 26 (signoff/pending), release 3.0's five survivors, none in the
  repaired logic. The control draw reaches 18 of 20, with survivors 93 (as in release 3.1) and 112
  (`hold_count != 4` stuck at 1, argued below; 111 in release 3.2's draw).
- Sign-off's electrical check fails on the 11 output bond pads (1.563 ns slow), the same fault of the
  check as in releases 2.2 to 3.1 (signoff/pending, 'tool:'). Tried again on release 3.3's layout with
  sign-off 1.6d and the bond pads listed, the configuration was refused with "matches no macro or pad
  pin", as on release 3.2's. The transitions of every mode stand in and pass.
- The readout counts stop at 255, so blocks shorter than their own 1,024-cycle readout, sent back to
  back for more than 255 blocks, make the chip lose the count of maps (interface specification, section
  Map port). A pair skipped while its block is no longer the one being stored does not make that block
  invalid for the busy test. The copy of `A_BIST_EN` is unknown from power-up to the first core clock
  edge, while every request is held in reset.
- The link run's sweep in core period, made for releases 3.0 and 3.1, was not run on releases 3.2 and
  3.3, and the new bench cases were run on the RTL of releases 3.1 and 3.2 only, not on the older
  releases'. Each scene of release 3.3's case starts from an idle core at one clock phase and one seed,
  and `overrun` rises for the short block in each, so only the map check shows a lost word.

Open in release 3.2, repaired in release 3.3:

- A block of full A-lines right after a short block that ends within the last pass of the block
  before it loses the words that arrive while that pass reads its buffer, and is flagged only by the
  `overrun` that the short block sets as well: at full rate its map differed from the model in 577
  bytes at 7.5 ns and 965 at 12.4 ns (`make l17r-bench-on-3.2`). Release 3.1 loses the same words.

Open in releases 1.0, 1.1, 2.1, 2.2, 3.0 and 3.1, repaired in release 3.2 and kept in these releases,
whose RTL stays as it is:

- A pair that falls due while another pair waits replaces it. With blocks of very short A-lines
  (two blocks of 16 one-pixel A-lines at full rate) a block's pair 2 is lost and its map never
  leaves, so every later map goes to the wrong block until a restart; and a short block's pair 1 or 2
  can start while the previous block's map is read out and change that map. The bench cases were run
  on release 3.1's RTL; the older releases have the same lines of `pass_ctrl` and were not run.
- `rst_n` during a BIST run drops `A_BIST_EN` in the same instant as the march's requests, so an SRAM
  access falls at the core edge before the change, which the SRAM datasheet forbids (SRAM datasheets,
  Operation Tables). No data that the chip reads later is lost, since every SRAM word is written
  before it is read after a reset. Shown on release 3.1's RTL by the SRAM models; the older releases
  have the same line of `mem_bist`.
- In release 3.1 only: a block of full A-lines after a block with short A-lines can lose words to the
  short block's late passes, which the busy-buffer rule protects, and its map is then wrong
  (`overrun` rises); release 3.1's own backlog case held the short block's map to the model instead.
- Every configuration exempted the SRAM read outputs (`A_DOUT`) from their 64 fF limit, because the
  flow platform's copy of the 512x64 views gives it as 6.4e-14 pF; the kit's views give 64 fF. The
  entry is gone from every configuration. The older releases' layouts, rebuilt byte for byte, keep
  every `A_DOUT` load at 7.6 fF or less, and each configuration's timing group without the entry
  passed as before, the electrical rows of releases 2.2 to 3.1 aside (runs/layout-3.2.rst).

Open in release 3.1:

- The testbench's link run passes up to 9.62 ns and fails from 9.64 ns, as in release 3.0: the passes
  fall behind the blocks of short A-lines, `overrun` rises, and the rule now also discards those blocks'
  words, so their maps are invalid as well (interface specification, section Core clock). The workload
  run passes at 12.4 ns with 3,179 cycles for a pair (`make eco2-bench-periods`, which fails on the link
  runs past 9.62 ns).

- Mutants: 25 of 30 caught against 26 (signoff/pending), release 3.0's five survivors, none in the
  ECO's logic. The control draw reaches 18 of 20: mutant 93, which the static_map run killed in
  release 3.0 through a write that met a read, survives, since the rule removes every such write
  (tests/l17/mutants/README.rst gives the argument, not a proof).
- Sign-off's electrical check fails on the 11 output bond pads (1.563 ns slow), the same fault of the
  check as in releases 2.2 and 3.0 (signoff/pending, 'tool:'), tried again on this layout with the
  same refusal; the transitions of every mode on the ECO's layout stand in and pass.
- No input reaches a word while a pair is due but not yet waiting: the three cycles of `arrival_q`
  after an arrival end before the next repeat's four A-line entries have passed, so that term of the
  busy test never holds alone, and a mutant that removed it could not be caught. The backlog case
  reaches the nearest cycle, the first in which the pair waits.
- The backlog case holds the map of a block in which `overrun` rose (for a pair due while the pass
  before it ran) to the model; a host that drops every block in which `overrun` rose drops it.

Open in release 3.0:

- Mutants: 25 of 30 caught against 26 (signoff/pending), with release 2.2's five survivors. None
  changes a port under any input sequence found (tests/l17/mutants/README.rst gives the argument for
  each), and survivor 12, the map SRAM's write data gate on the falling edge, is proved equal at its
  unit while no two map writes come in consecutive cycles (`make survivor-proof`); the others are
  arguments, not proofs. The control draw reaches 19 of 20: the `static_map` run's added stimulus
  kills mutant 93.
- Sign-off's electrical check fails on the 11 output bond pads on the 5 pF board net (1.563 ns slow),
  the same fault of the check as in release 2.2 (signoff/pending, 'tool:'); `make transitions
  GRADE=l17` stands in for every pin inside the pad ring and passes.
- The testbench's link run at 17 lags passes up to 9.62 ns and raises `overrun` from 9.64 ns, against
  9.65 ns and 9.7 ns at 13 lags, since the passes take 16 cycles more per A-line; the workload run
  passes at the interface's bound of 12.4 ns (`make l17-bench-periods`, which fails on the link runs
  past 9.62 ns).

Open in release 2.2:

- Mutants: 25 of 30 caught against 26 (signoff/pending). Two survivors are mutants of the new clock
  gates that, by an argument from the RTL (not proved), change no port: the map SRAM's capture gate opened on BIST writes as well (`A_DOUT`
  holds after a write), and the map SRAM's write data gate clocked on the falling edge (equal while
  no two writes to one map SRAM come in consecutive cycles, as in every run). The prover cannot
  decide either with the SRAMs cut out, and the testbench is locked for this release, so no better
  test was added. The other three are release 2.1's. Four of the five proofs end undecided at the
  prover's 20 s CPU limit, which a trial with `patience = 5` did not raise (runs/release-2.2.rst).
- Sign-off's electrical check fails on the 11 output bond pads (1.563 ns slow), a fault of the check
  (signoff/pending, 'tool:'): with the 0.75 ns data limit on the link and ring clocks and in the test
  modes, the board nets of the outputs are on limited paths, and the check exempts the output pads'
  `pad` pins on those nets but not the bond pads, which its configuration refuses to list. No pad of
  the kit drives the 5 pF board load in 0.75 ns. `make transitions GRADE=133lp` stands in for every
  pin inside the pad ring and passes. Tried again with the same sign-off version, with the bond pads
  listed and once more with the bond pad cell declared as a macro, the configuration was refused in
  the same way (runs/release-2.2.rst, section The electrical item tried again).
- The testbench's link run at 12.4 ns fails on release 2.2's RTL as on release 2.1's, with `overrun`
  after the block of short A-lines (one run with the simulator, outside `make bench-periods`, which
  runs the grade's sources).

Open in release 2.1, found by this work and not counted by sign-off:

- The testbench's link run fails at 12.4 ns, the interface's upper bound of the core clock, outside
  the overflow part that this release changed: its block of short A-lines (a repeat of 1,522 words)
  arrives before the passes end, and the chip raises `overrun`, as specified, where the run expects
  0. The run passes up to 9.6 ns and fails from 9.8 ns; the workload run, of full A-lines, passes at
  12.4 ns (`make bench-periods`, which fails on this run and is outside CI).
- Sign-off's electrical check does not judge the clock transition limit (a trial at 0.15 ns passed
  it); `make transitions` stands in for it.
- 38 pins of the `scan_en` distribution, on nets that every mode holds constant and that no
  constraint times, are over 0.75 ns at the slow corner (worst 1.074 ns at an `SCE` pin); the slew
  repair lifted the case analysis on `test_mode` and `scan_en`, but these nets were left.

Open in release 1.1:

- After ECO 1 the farthest cell from an unused spare group is 311.2 um away, over the 250 um reach
  (`u_core.u_map.u_map_fifo.storage_q[10][2]`, east of the map SRAMs' channel, whose group 44 the
  ECO used). It stands in signoff/pending as `octa_chip-eco1/check-spares`, and `make signoff`
  reports it as open.

Open, none of which sign-off counts against any release:

- The chip has about 46,400 logic cells against the 31,000 planned, at the smallest accepted lag
  count; the capture range of releases 1.0 to 2.2 is therefore plus or minus 6 pixels, and the
  review's 8-pixel drift case lies outside it (runs/lags.rst). Release 3.0, at 17 lags and 51,089
  logic cells, registers it exactly.
- In releases 1.0 to 3.0, when repeat 0 of a block has short A-lines, the block's repeat 1 can be
  written into the buffer that the previous block's last pair still reads, and the previous block's
  map is then wrong with `overrun` at 0; only `line_length_error` shows it. The stimulus for mutant 93
  found it, and the interface specification tells the host of those releases to discard both maps
  (section Core clock). Release 3.1 fixes it (ECO 2); the older releases keep it.
- Sign-off's rtl check of release 3.0 (as of release 2.2) rests 1,244 of 25,397 compare points, the
  multipliers' registers, on 20,000 random cycles rather than a proof; its equivalence check proves
  the netlist equal to the RTL.
- The flow's own extraction reads long nets faster than sign-off's: in release 3.0's first layout in
  its outline, nets that it read at 0.578 ns sign-off read at 0.774 ns, and one clock arm that it read
  under the limit at 0.433 ns. The derivative's layout therefore puts repeaters on the test pins' nets
  by length (flow/cts_l17.tcl, flow/arms_l17.tcl). The routed pass stops after three rounds with 16
  nets still routed over 800 um round the SRAMs, all of which sign-off's parasitics read under the
  limit. Much of the difference is the via resistance: the platform's wire values give each cut 2 ohm
  against the technology LEF's 20 ohm, which sign-off uses. Release 3.3's level takes the LEF's cuts
  (runs/layout-3.3.rst); the older levels keep the platform's.
- Mutants that survive the bench, each of whose changes no port shows in any cycle (an argument from
  the RTL, given with each; sign-off's prover could not decide them, and no own proof was made):
  - `partial_sum` never reset: each pixel's first half loads it before the second half reads it,
    and every reset that clears it also clears the lanes, so the first result after it is a first half.
  - `u_buf0_lo` BIST read enable stuck at 1: BIST writes become write-throughs, which the SRAM
    allows, and the BIST takes each read's data before a later write's data reaches the capture
    register.
  - `current_read` stuck at 1 in the address select: only the address of a macro whose enable is
    low moves, on which the SRAM sets no rule.
  - `u_buf1_lo` `read_q` stuck at 1: functional writes become write-throughs and reads are captured
    at a fixed latency; only an overrun lets a write meet a read, and the map of an overrun is
    undefined.
  - `hold_count != 4` stuck at 1: the correlator gives one hold per A-line, four per pass, and the
    pass start clears the count, so it never passes 4.
- The link and ring registers see the core tree's latency and their own tree's in the test modes
  (3.35 ns at the slow corner), so each link input carries five to seven delay cells for hold in
  shift and capture. In func they take 15% to 35% of the worst link inputs' window, which keep
  +2.668 ns of setup (slow) and +2.541 ns of hold (fast) (OCTA chip integration, Link input window).
- The outputs use the 16 mA pad, whose Liberty limit is 2.1 pF at the slow corner against the 5 pF
  board load; no pad of the kit is rated for 5 pF there (OCTA chip integration, Output drive).
- The same five mutants survive ECO 1's patched bench; none lies in the ECO's logic.
- In release 2.1, 22 link inputs carry six delay cells and four (`link_data[10]`, `[18]`, `[22]`,
  `[23]`) seven, for hold in the scan modes, as many as or one more than in release 1.0; the link
  registers' test-mode clock is balanced with the core registers', and shortening the chains would
  move the hold fix onto the link-to-core paths in capture. Worst func setup on a link input is
  +2.137 ns (slow, `link_data[10]`), worst hold +2.714 ns (fast, `link_data[6]`) (`make
  link-window GRADE=133`, OCTA chip integration, Link input window of release 2.1).
- Release 2.1's worst path (+0.981 ns, `u_lane0.r1[3]` to `u_lane0.term[7]`) lies in the decorrelation
  lane's arithmetic; the buffer column's slow nets that limited release 2.0 (+0.516 ns) are gone.

## Building and testing

The project needs the IHP SG13G2 kit, the OpenROAD flow's IHP platform, OpenROAD, KLayout, the
simulator, synthesis, layout and equivalence tools named in tools/README.rst, and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | the tests that CI runs (`.ci/run` calls it), one level to an entry of the list in scripts/ci.sh. Every release gets its sources and sign-off's lock, design and bench checks, side by side, and release 1.0 also its coverage and mutants. Releases 1.0, 2.1, 2.2, 3.0 and 3.3 are placed through global placement with the flow's gate and equivalence, and the early sign-off judges that placement with the release's own configuration. Releases 1.1 and 3.1, whose layouts are their base releases' routed ones, get the early sign-off on their synthesized netlists. The floorplan and scan check runs on release 3.3's placement, the delivered one. The model check and the bench on the kit's SRAM models run beside the levels |
| `make gds` | release 1.0: RTL to the final GDS with pad ring, seal ring and fill (`build/flow/octa_chip.gds`) |
| `make eco1`, `make eco1-gds` | release 1.1: ECO 1 on release 1.0's final database, and its GDS (`build/eco1/flow/octa_chip.gds`) |
| `make g133-gds` | release 2.1: ECO 1's sources to the grade's final GDS (`build/g133/flow/octa_chip.gds`); any stage target runs on the grade with `GRADE=133` |
| `make g133lp-gds` | release 2.2: the low-power patch on a copy of the grade's sources, to its final GDS (`build/g133lp/flow/octa_chip.gds`); any stage target runs on it with `GRADE=133lp` |
| `make l17-gds` | release 3.0: release 2.2's sources and ECO 1's bench with the patches in l17/, to the derivative's final GDS (`build/l17/flow/octa_chip.gds`); any stage target runs on it with `GRADE=l17` |
| `make l17r-gds` | release 3.3: release 3.1's sources with the patches in l17r/, to its final GDS (`build/l17r/flow/octa_chip.gds`); any stage target runs on it with `GRADE=l17r` |
| `make signoff` | release 3.3: its GDS and netlist, the whole sign-off run of `octa_chip_l17r`, then every project check, the transitions of every mode and the correlator's place on its final design; `SIGNOFF_ARGS=--release` runs the sign-off with the release bars |
| `make signoff-3.1` | release 3.1: release 3.0's layout, the ECO's GDS and reference netlist, the whole sign-off run of `octa_chip_l17-eco2`, then every project check, the transitions of every mode and the correlator's place |
| `make signoff-3.0` | release 3.0: its GDS, the whole sign-off run of `octa_chip_l17`, then every project check, `make transitions GRADE=l17` and the correlator's place |
| `make signoff-2.2` | release 2.2: its GDS, the whole sign-off run of `octa_chip_133lp`, then every project check and `make transitions GRADE=133lp` |
| `make signoff-2.1`, `make signoff-1.0`, `make signoff-1.1` | the same for releases 2.1, 1.0 and 1.1 |
| `make checks-3.3`, `make checks-3.1`, `make checks-3.0`, `make checks-2.2`, `make checks-2.1`, `make checks-1.0`, `make checks-1.1` | the project checks alone on a release's final design |
| `make checks` | the project's own checks: utilization, decap share, spare distance, pads, current density, metal density, the reset, BIST and scan simulations on netlists |
| `make eco1-bit0-slack` | slack of ECO 1's new bit in func and capture at each corner, after `make signoff-1.1` |
| `make eco2`, `make eco2-gds`, `make image-eco2` | release 3.1: ECO 2 on release 3.0's final database with the extraction read back, its GDS, and a picture of its area in runs/ |
| `make eco2-patched-slack` | slack of the three registers that ECO 2's cells drive, in every mode at each corner, after `make signoff` |
| `make l17r-bench-on-3.1` | outside CI: the bench cases of l17r/ on release 3.1's RTL, where each must fail with the lines of l17r/errors_on_3.1.txt |
| `make l17r-bench-on-3.2` | outside CI: the bench cases of the repairs after release 3.2 on release 3.2's RTL (release 3.1's with l17r/1-pair-schedule-rtl.patch and l17r/2-bist-enable-rtl.patch alone), where each must fail with the lines of l17r/errors_on_3.2.txt |
| `make l17r-short-block` | outside CI: the short_block run, a full block right after short blocks of 1, 0 and 2 pixels an A-line at 7.5 and 12.4 ns, on release 3.3's sources with the core at 7.5 ns and at 8.503 ns |
| `make sram-loads GRADE=l17r` | the load on every SRAM `A_DOUT` pin at each layout stage against its 64 fF limit |
| `make eco2-bench-on-3.0`, `make eco2-bench-8503`, `make eco2-bench-periods` | outside CI: ECO 2's bench on release 3.0's RTL, where the cases must fail, every run of it at 8.503 ns, and its link run around 9.62 ns and at 12.4 ns with its workload run at 12.4 ns (fails past 9.62 ns, as listed) |
| `make timing-digest`, `make link-window` | the worst endpoints by unit and the SRAM paths of a stage, and the link inputs' chains and slack at each corner (`GRADE=133` for release 2.1) |
| `make transitions GRADE=133` | the transitions of the grade's layout stages against its limits, with the board side and the untimed pins apart; fails if a pin inside the pad ring is over a limit at the final stage (needs a sign-off run's parasitics) |
| `make transitions GRADE=133lp`, `make transitions GRADE=l17` | release 2.2's or 3.0's stages in every mode against that mode's limits, the untimed pins counted with the case analysis lifted; fails if any pin inside the pad ring is over a limit at the final stage |
| `make start-slack GRADE=l17`, `make congestion GRADE=l17` | release 3.0's paths from the correlator's copies and controls (DR-13), and its global route's headroom at the buffer channels' mouths with a picture in runs/ (DR-11) |
| `make l17-bench-periods`, `make l17-bench-8503`, `make drift-error`, `make survivor-proof` | outside CI: release 3.0's link run swept in core period and its workload run at 12.4 ns (fails past 9.62 ns, as listed), every bench run at 8.503 ns, the fit's error against the true drift on the model, and the unit proof of mutant survivor 12 |
| `make bench-periods` | outside CI: the grade's link run at 7.5, 8.503 and 12.4 ns and its workload run at 12.4 ns; fails while the link run fails at 12.4 ns (Status) |
| `make views` | the hand-off views of the seven final databases, in `build/views/`, `build/eco1/views/`, `build/g133/views/`, `build/g133lp/views/`, `build/l17/views/`, `build/l17eco2/views/` and `build/l17r/views/` (below) |
| `make views-check` | each view read back by the tool that takes it (KLayout: GDS and CDL; the timer: abstract, timing models, parasitics and each mode's constraints, compared with the signed-off ones; Yosys: the netlist with supply pins), and a damaged copy of each refused |
| `make clock-report` | insertion delay and skew of each clock tree |

Results go under `build/`, which starts empty. Every result can be rebuilt from the committed
files.

## Hand-off views

`make views` writes them from each final database after `make gds`, `make eco1-gds`,
`make g133-gds`, `make g133lp-gds`, `make l17-gds`, `make eco2-gds` and `make l17r-gds`; none is committed. Release 1.0's are in `build/views/` as
below, release 1.1's have the same names in `build/eco1/views/`, release 2.1's in `build/g133/views/`,
where the functional and BIST constraints are `func_133.sdc` and `bist_133.sdc`, release 2.2's in
`build/g133lp/views/`, whose modes are `func_133lp.sdc`, `shift_133lp.sdc`, `bist_133lp.sdc` and
`capture_133lp.sdc`, release 3.0's in `build/l17/views/`, release 3.1's in `build/l17eco2/views/` and
release 3.3's in `build/l17r/views/`, all three with release 2.2's constraints.

| view | path |
|---|---|
| GDS with pad ring, bond pads, seal ring and fill | `build/views/octa_chip.gds` |
| LVS netlist (CDL, every cell with its supply pins) | `build/views/octa_chip.cdl` |
| netlist without and with supply pins | `build/views/octa_chip.v`, `build/views/octa_chip.pg.v` |
| abstract: die outline, bond pads as pins, obstructions | `build/views/octa_chip.lef` |
| timing model at the ports, func mode, per corner | `build/views/octa_chip_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib` |
| parasitics per corner | `build/views/octa_chip_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef` |
| constraints of each mode as signed off, with the files that they source | `build/views/sdc/{func,shift,capture,bist}.sdc`, `core_clock.sdc`, `modes/` |

## Repository

| folder | content |
|---|---|
| doc/ | the design specification (plan.rst), the interface (interface.rst), the constraints (constraints.rst), the integration notes (integration.rst) and the review table (design_review.rst) |
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the bit-exact reference model and the BIST signature generator |
| tb/ | the self-checking testbench and its SRAM models |
| tests/ | the model check, netlist benches, and in tests/cases the project's own bad inputs of its checks |
| eco/ | ECO 1's patches to the RTL, model, bench and plan, applied by make to a copy, and in eco/l17-eco2/ ECO 2's patches to release 3.0's RTL and bench with the errors that its cases give on release 3.0 |
| l17r/ | the patches of releases 3.2 and 3.3 to release 3.1's RTL and bench, applied by make to a copy, with the errors that their cases give on releases 3.1 and 3.2 |
| lowpower/ | release 2.2's register clock gates, a patch applied by make to a copy of the grade's sources |
| constraints/ | one SDC per timing mode and release (func and bist for releases 1.x, func_133 and bist_133 for the 133 MHz grade, func_133lp, bist_133lp, shift_133lp and capture_133lp for its low-power revision, shift, capture), the core clock setting of each, and the shared func and bist body in modes/ |
| flow/ | the layout stages, their settings and the views |
| scripts/ | the project's own checks, the pinout and path excerpt generators and the CI driver |
| signoff/ | the sign-off configurations of the releases, the locked limits and the list of open items |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools |
| runs/ | the table of runs, records of the runs that decided something, sign-off excerpts and pictures |
