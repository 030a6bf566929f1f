# Dunajec-BF

Dunajec-BF is the signal core of an airborne GNSS reflectometry receiver for ocean
altimetry. It takes 16 antenna elements of 4-bit I/Q, forms eight steered beams with
per-element digital weights and a calibration table, removes each beam's carrier,
correlates each beam against a local L5 or C/A code at 32 lags, and accumulates
delay-Doppler power maps that a host reads over AHB-Lite. It is one flat block,
`dunajec_bf`, in IHP SG13G2 with 13 SRAM macros, timed at 163.68 MHz at the slow
corner (1.08 V, 125 C) in the modes `wide` (L5), `narrow` (C/A), and `shift` and
`capture` (scan test).

![routed layout](doc/layout.png)

The picture is the routed database of run route_10 (runs/route_10.rst): Metal4 and
Metal5 over the cells, with the dump store and map accumulation macros along the
south-east edge, the readout macros in the north-east and the beam model macro in the
north-west. doc/clock_tree.png (`make tree-picture`) shows the core clock's wires over
the floorplan, with the distribution from the scan mux at the south-west corner to
the 16 taps highlighted. doc/placed.png is the placement as a map of cell density, and
doc/placed_units.png the same placement coloured by unit (specification, "Placement by
unit"). The placement is run route_8's, since only the clock tree stage and the stages
after it changed.

## Targets and results

Figures are from run route_10 (runs/route_10.rst), release 1.4: `make signoff` from a
clean clone of commit cdf7772, which built the layout, ran the whole sign-off with the
kit's extra DRC rules on its DEF and GDS and then the project's own checks on the same
database. Timing is sign-off's, extracted at each corner, with 5% OCV.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 6.109 ns (163.68 MHz) | setup slack +0.170 (wide), +1.449 (narrow), +0.260 (shift), +14.355 (capture) ns; no negative slack at any corner | sign-off slack |
| hold, every corner | no violation | +0.067 ns worst (fast corner) | sign-off slack |
| throughput | 4 core cycles a word | 4 | bench workload run |
| lag updates a word | 256 | 256 | bench workload run |
| FIFO output to accumulator | at most 10 core cycles, both rates | 6, 7, 8 and 9 cycles for a unit's beams 0 to 3, the last term taken at the tenth edge | assertions in the lag correlator, in every bench run |
| core insertion, W and N | 3.0 ns, skew 0.6 ns | W 2.260 ns, N 2.811 ns (189 ps to spare), skew 0.264 ns (slow corner, its maximum RC, 5% late derate) | `make clock-insertion` |
| release 1.4 aims | `core_n` insertion at most 2.85 ns; W workload over the whole run at most 240 mW, 66 mW of clock; N's clock power at most 0.52 of W's over the windows | 2.811 ns; 231.1 mW, clock 59.7 mW; 0.504 | `make clock-insertion`, sign-off power, `make power-wide-window`, `make power-narrow-window` |
| robustness of the core tree | `core_n` at most 2.90 ns on two other netlists, same flow | 2.829 ns on trial 9a's netlist, 2.807 ns with 64 spare flops and gates; spread of the three 22 ps (skews 0.332 and 0.229 ns) | `make robustness` |
| sample and fabric insertion | 2.7 ns, skew 0.5 ns | 1.486 / 1.145 ns, skew 0.037 / 0.152 ns | `make clock-insertion` |
| clock uncertainty, setup / hold | core_w 0.183 / 0.05, core_n 0.367 / 0.05, sample 0.733 (W) and 1.466 (N) / 0.05, fabric 0.3 / 0.05, scan 1.2 / 0.05 ns | as specified in every mode | sign-off sdc |
| sample bus budget | data changes 2 to 11 ns (W), 2 to 22 ns (N) after `clk_smp` at the pin | as specified, met at every corner | sign-off sdc and slack |
| AHB-Lite and irq budget | 4.5 ns in, 4.0 ns out, against the mean fabric arrival | as specified, met; port registers within 0.038 ns of the mean | sign-off sdc, slack and clocks |
| scan pins | tester drives 8 to 12 ns after the `clk_scan` edge, strobes at 34 ns | met in `shift` and `capture` at every corner, with the windows widened by the tree's spread | sign-off sdc and slack |
| capture cycle (`capture`) | 40 ns, setup uncertainty 1.2 ns, hold 0.05 ns; `scan_en` and the functional ports in the tester's window; paths between trees and SRAM reads in one cycle | met at every corner: setup +14.355 ns (slow), hold +0.067 ns (fast); no class of path misses | sign-off slack, `make capture-paths` |
| pin sides | sample bus west, AHB-Lite and irq north, scan south, clocks and resets at the south-west corner | 131 pins west, 98 north, 21 south, none east; clock pins 73 to 94 um from the corner | `make check-floorplan`, views/pin_order.csv |
| routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal wire above Metal5, no supply above TopMetal1, supply pins on TopMetal1 | sign-off routing and grid |
| outline | fixed at RTL freeze, die at most 5,663,000 um2 | 2600.64 x 2177.28 um, 5,662,321 um2 (core 2540.16 x 2116.80 um) | sign-off goals |
| mode switches | 16 at random phase, no phase under half a W period, correct dumps | four seeds pass: shortest phase 3.054 ns, 17 dump maps each | `make mode-switch` |
| scan | eight chains within one flop, entered with `clk_core` stopped | 3,735 and 3,734 flops, two lockup latches, every chain shifts with the tester's timing | `make scan-shift` |
| four-state reset | no control output unknown after reset | none, on the RTL and on the routed netlist | `make reset-xcheck` |
| static IR drop | 3% a rail | 0.081% (VSS; VDD 0.071%), fed over all TopMetal1 pins | sign-off ir |
| DRC (main and extra rules), LVS, antennas, routing | clean | clean, 0 router violations | sign-off |
| density | maximum rules met in the block; minimum rules left to the chip's fill | every maximum-density rule passes; Metal1 to TopMetal2 under their minimums without fill | `make density` |
| equivalence, routed netlist to RTL | proved | proved (scan held off; the project's proof merges the clock gate copies into their gates first) | sign-off equiv, `make ci` |
| size | about 110,000 cells | 90,867 synthesized, 125,623 placed and routed (2,708 of them copies of clock gates) | sign-off size and placement |
| coverage | 90% of lines and branches | 99.5% / 99.0% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30 (90%), control 100%; the three survivors fail unit tests | sign-off mutants, `make mutant-answers` |
| power | N halves clock power (N's at most 0.52 of W's over the windows) | W workload 231.1 mW (clock 59.7 mW), 243.9 mW over its run state (clock 60.2 mW); N from the switch 120.3 mW (clock 30.4 mW, 0.504 of W's); whole N case 121.7 mW (clock 32.6 mW) | sign-off power, `make power-narrow`, `make power-wide-window`, `make power-narrow-window` (runs/power_narrow.rst) |

## Release 1.4

Release 1.4 is commit cdf7772 (run route_10, runs/route_10.rst). It makes the core
clock's insertion the result of a designed distribution: the clock tree stage places
an H-tree of drive 16 buffers from the scan mux to 16 taps, one at the centroid of the
sinks of each cell of a 4 x 4 grid over the core, on triple-width Metal4 and Metal5,
and the tree builder builds only the local trees below the taps (specification,
"Clock insertion budget"). Release 1.3's builder had built the whole tree from one
tap, and its depth moved with its input: trial 9a's netlist, from a synthesis that
only read capture's port windows, got 9 to 11 cells below the tap where run route_8
had 8, and 112 ps more insertion. The RTL, the testbench, the power workloads and the
locked limits are unchanged. Changes from release 1.3:

- `core_n` insertion 2.811 ns for 2.914 (W 2.260 for 2.360), skew 0.264 ns for 0.201.
  The same flow on trial 9a's netlist and on the release netlist with 64 spare flops
  and gates gave 2.829 and 2.807 ns (`make robustness`, constraints/variants/ and
  scripts/spare_cells.py).
- The W workload takes 231.1 mW for 224.8 (clock 59.7 mW for 53.9), since the
  distribution and the 342 more clock buffers switch at the full rate. The flow
  inserted 1,314 hold buffers for 999, for the wider skew between the taps.
- Sign-off runs the kit's extra DRC rules with the main ones, and `make density`
  runs the density rules once on the GDS without fill: every maximum rule passes, and
  the minimum figures by layer are in the integration notes for the chip's fill.
- New targets: `clock-levels` (the core tree by level below its taps, and the latest
  sink's clock path with each net's routed length), `robustness`, `tree-picture`,
  `density` and `density-bad`.
- The clock plan had two more reviews, whose findings are in the review table.

`make signoff SIGNOFF_FLAGS="--record -j 8"` from a clean clone of commit cdf7772, with
build/ empty, rebuilt the layout and ended **SIGNOFF PASS** in the four modes with the
kit's extra DRC rules (30 checks passed, none failed; frozen, levels, faults and record
not applicable; drc ran 862 rules with no marker); the project's own checks then
passed 13 of 13 with none missed, and every damaged view failed its read-back
(100 minutes in all). A second clean clone of cdf7772 rebuilt the same final DEF byte
for byte. `make release` (sign-off with `--release`) on the same database, from a
clean clone of commit 5eefb96 (the sign-off record on top of cdf7772), then ended
**SIGNOFF PASS** too, with 31 checks passed, the record check among them, and nothing
open (43 minutes). `make density` on the same GDS passed every maximum-density rule
(runs/route_10.rst). A clean clone of release 1.3's commit ec42630, built with `make
final`, still gave run route_8's final DEF byte for byte.

The first `.ci/run` on commit 5eefb96 failed in the project's own equivalence proof:
timing repair had cloned one clock gate's enable cell, and the gate's copies on the
clone no longer traced to the gate's net, so the merge of copies stopped. Commit
f4360e2 lets the merge accept a clone of the same function on the same inputs, and
`gate-copies-bad` refuses one of another function. It changes neither the layout nor
sign-off's input.

## Release 1.3

Release 1.3 is commit ec42630 (run route_9, runs/route_9.rst). It times the capture
cycle of scan test as a fourth sign-off mode, `capture`: `scan_mode` high, `clk_scan`
on all three trees and `scan_en` free, so that its changes are timed at every scan flop
and clock gate. Every path under `clk_scan` is timed in one cycle with its hold check,
the paths between the core, sample and fabric trees and the SRAM reads among them, and
the functional ports take the tester's window. Changes from release 1.2:

- constraints/capture.sdc, and the mode with its port budgets in the sign-off
  configuration; the locked limits bind the scan clock in `capture`.
- The SRAM reads' two-cycle exceptions are bound to the core clocks and apply only in
  the functional constraints (`wide`, `narrow` and the flow's), since one capture pulse
  does not follow the wrappers' sequencing.
- `make views` writes the SDC of `capture` and Liberty models of `shift` and `capture`
  at the slow and fast corners, each read back, with two more damaged copies in
  `views-bad`. `make capture-paths` reports the capture paths by class, and the routed
  checks and the clock table take `capture`.

Timed on run route_8's database before any flow change, `capture` had no miss: the
flow's constraints have carried the scan clock through all three trees with
`scan_en` free since the first run, and the crossing exceptions name the functional
clocks alone, so the flow's hold repair had covered those paths all along. The layout
is therefore unchanged: run route_9's final DEF is run route_8's byte for byte, and
every figure of release 1.2 holds. The integration notes no longer ask pattern
generation to mask the registers at the end of paths between trees. Adding capture's
port windows to the flow's constraints as well (trial 9a) gave synthesis another
netlist and put `core_n` at 3.026 ns, so the flow leaves them to capture.sdc, where
they keep at least 4.9 ns of hold slack. The commits after ec42630 change only
records, documents and tools/README.rst.

`make signoff SIGNOFF_FLAGS="--record -j 8"` from a clean clone of commit ec42630, with
build/ empty, rebuilt the layout and ended **SIGNOFF PASS** in the four modes (30
checks passed, none failed; frozen, levels, faults and record not applicable); the
project's own checks then passed 13 of 13 with none missed, and every damaged view
failed its read-back (44 minutes in all). `make release` (sign-off with `--release`)
on the same database, from a clean clone of commit fa6da39 (records and documents on
top of ec42630), then ended **SIGNOFF PASS** too, with 31 checks passed, the record
check among them, and nothing open. A clean clone of release 1.2's commit 925924f,
built with `make final`, still gave run route_8's final DEF byte for byte.

## Release 1.2

Release 1.2 is commit 925924f (run route_8, runs/route_8.rst). It recovers the clock
power that release 1.1 (commit 587747b) spent on the clock gate copies, at nearly the
same `core_n` insertion. The layout changes only in the clock tree stage: the core
tree's clock gates get copies for groups of at most six registers within 50 um (1.1:
four within 30 um, on every tree), the sample tree's gates get none, and a power
recovery step takes each buffer of the ungated core tree to the smallest drive whose
sinks still arrive no later than the tree's latest sink. Against release 1.1: 2,708
copies for 5,182, 1,774 clock buffers of drive 2 and 271 of drive 4, W workload
224.8 mW for 260.7 (clock 53.9 mW for 88.6), `core_n` insertion 2.914 ns for 2.875,
skew 0.201 ns for 0.160, and setup slack in `wide` +0.388 ns for +0.396. The RTL, the
testbench and the power workloads are unchanged. New targets measure what the release
was judged by: `power-wide-window` and `power-narrow-window` (sign-off's power check
over the W run state and over N from the switch) and `gate-table` (each clock gate's
registers, span and latest arrival, and the clock path to the latest register).

`make signoff SIGNOFF_FLAGS="--record -j 8"` from a clean clone of commit 925924f, with
build/ empty, rebuilt the layout and ended **SIGNOFF PASS** (30 checks passed, none
failed; frozen, levels, faults and record not applicable); the project's own checks
then passed 13 of 13 with none missed, and every damaged view failed its read-back
(43 minutes in all). Its final DEF is byte for byte the one built in the working copy.
`make release` (sign-off with `--release`) on the same database, from a clean clone of
commit 161505c (records and documents on top of 925924f), then ended **SIGNOFF PASS**
too, with 31 checks passed, the record check among them, and nothing open. A clean clone of release 1.1's commit 587747b, built here to its final
DEF with `make final`, gave run route_7's DEF byte for byte.

## Release 1.1

Release 1.1 is commit 587747b: release 1.0 (commit 616196e) with the clock gate
copies that bring `core_n`'s insertion under its limit. `make signoff
SIGNOFF_FLAGS="--record -j 8"` from a clean clone of it, with build/ empty, rebuilt
the layout and ended **SIGNOFF PASS** (30 checks passed, none failed; frozen, levels,
faults and record not applicable), and the project's own checks then passed 13 of 13
with none missed, and every damaged view failed its read-back (50 minutes in all).
Its final DEF is byte for byte the one built in the working copy. `make release`
(sign-off with `--release`) on the same database, from a clean clone of commit f4722e6,
then ended **SIGNOFF PASS** too, with 31 checks passed, the record check among them,
and nothing open. The commits after it up to bdc1013 change only records, documents
and CI's package step.

`make views` builds the hand-off views into build/views/ and reads each one back: the
GDS, the LEF abstract, the routed netlist with and without supply pins, SPEF at the
slow, typical and fast corners, Liberty timing models of `wide` and `narrow` at each
corner and of `shift` and `capture` at the slow and fast corners, a standalone SDC for
each of the four modes, and the pin order. The abstract and the pin
order are also committed (views/), and sign-off holds them to the build. The
integration notes (doc/integration.rst) describe each view and what the chip must
provide.

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), interface (doc/interface.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- The bit-exact reference model (model/) and the bench cases it writes (tests/cases/).
- The RTL at full size (`BEAMS` = 8) and the self-checking testbench: twelve runs
  pass, with coverage and mutants as above. Each surviving mutant is caught by a unit
  test (`make mutant-answers`).
- The flow from synthesis through floorplan, scan, placement, clock trees, routing,
  ECO stage and GDS, rebuilt from a clean checkout, the whole sign-off on it, and the
  hand-off views.
- The project's own checks: floorplan and scan targets, scan shift through all eight
  chains with the tester's timing, four-state reset runs of the RTL and the routed
  netlist, the mode-switch simulation of the routed netlist, the core reset case with
  every SRAM's contents scrambled at the reset (`make memory-scramble`), and the views'
  read-back.
- Clock insertion and skew of every clock within their limits at the slow corner
  (`make clock-insertion`); signoff/pending is empty.
- The capture cycle of scan test, timed by sign-off in its own mode at every corner
  with `scan_en` free, the paths between trees and the SRAM reads in one cycle and the
  functional ports in the tester's window (release 1.3).
- The core clock's insertion as the result of a designed distribution (release
  1.4): `core_n` at 2.811 ns, 189 ps under the limit, and at most 2.829 ns on two
  other netlists built by the same flow (`make robustness`).
- Clock power: the W workload's clock power is 59.7 mW (total 231.1 mW), within the 66
  and 240 mW aimed at (release 1.2 brought it from 88.6 to 53.9 mW, and release 1.4's
  distribution added 5.8 mW).
- N halves clock power over the windows that the specification's statement is judged
  by: N's clock power is 0.504 of W's, within 0.52 (runs/power_narrow.rst,
  runs/route_10.rst).
- The kit's extra DRC rules, run by sign-off with the main ones, and the kit's
  maximum-density rules on the GDS without fill (`make density`).
- RTL freeze.

Open, or not checked:

- The robustness of the core tree was measured on two netlists at `BEAMS` = 8, each
  rebuilt by the whole flow. An ECO applied to the routed database, which keeps the
  distribution as it stands and has the tree builder rebuild nothing, was not tried.
  The taps, nodes and hub follow the sinks' centroids, so they moved by up to 60 um
  between the three builds.
- The power recovery bounds each buffer's sinks with the placement's parasitics; the
  routed insertion is measured after it, not bounded by it. On run route_10's latest
  path a leaf that the recovery took to drive 4 takes 0.19 ns where drive 8 took 0.15.
- Release 1.4 costs setup slack in `wide` (+0.170 ns against +0.388 in release 1.3) and
  5.8 mW of clock power in W, for the wider skew (0.264 ns for 0.201) and the
  distribution.
- `BEAMS` = 12 does not build, since the memory wrappers do not take the 512-word
  macros that it needs. `BEAMS` = 8 came nearest the planned 110,000 cells
  (runs/synth_1.rst).
- No density fill is inserted: Metal1 to Metal5, TopMetal1 and TopMetal2 are under
  the kit's minimum densities, which the chip's fill must bring up
  (doc/integration.rst). The block's timing with fill was not checked. Sign-off's
  release run leaves the extra DRC rules out at this size; its full run took them in.
- Static IR drop is fed over all top-metal supply pins, not from bumps or pads.
- 583 of 93,863 compare points of sign-off's RTL check rest on random cycles.
- The hold false path into the rate mux's first synchronizer stages rests on an
  argument and the clock and reset unit test, not on a formal proof
  (runs/route_4.rst).
- Gate simulation and the mode-switch run are at zero delay.
- The project's own equivalence proof (`make ci`) folds the clock gate copies into
  their gates before the checker runs, once each copy's inputs are traced to its
  gate's; sign-off's equiv check compares the copies as they stand.
- No test patterns were generated, so the capture cycle is timed but was never
  simulated, and the fault coverage is not known. Pattern generation must mask the
  registers that load SRAM outputs (the macros are in no chain) and keep the resets
  high, which `capture` holds (doc/integration.rst). The Liberty models of `shift` and
  `capture` are written at the slow and fast corners only.
- Over the whole runs, clock power in N is 0.55 of W's, since the narrow case runs its
  first 27 us at the W rate before the host selects N; the windows leave that out. The
  power figures come from zero-delay activity at the typical corner, one seed each
  (runs/power_narrow.rst).

## RTL freeze

The RTL is frozen at commit 0d64149 ("AHB slave: the reset branch no longer depends
on the slave's own state"), the last change that a failing test called for (the
four-state reset run of the routed netlist, runs/scan_shift.rst). No RTL change was
made after the freeze.

| figure at the freeze | value | source |
|---|---|---|
| synthesized cells | 90,867 (29,898 registers) | synthesis, sign-off's count |
| synthesized cell area | 2,069,623 um2 of standard cells, plus 831,464 um2 of SRAM macros | synthesis |
| placed cells | 107,068 cells in 2,612,699 um2 at detailed placement; 121,520 cells in 2,790,046 um2 routed, with the clock trees and repairs | run route_4 |
| die outline | 2600.64 x 2177.28 um (core 2540.16 x 2116.80 um, 1.200:1) | floorplan: cells with every flop as a scan flop, plus macros, at 62% |

## Using it

The test command, which CI runs through `.ci/run`:

    make check

`make check` runs the model's self-tests, the clock and reset unit test, the datapath
unit bench, the mutant answers, the memory scramble run, `signoff run --only lock,design,bench,coverage,mutants`,
the flow at full size from synthesis through detailed routing with its checks and the
equivalence proof of the routed netlist, the early sign-off on the placed design, and
the project's own checks of the routed design (floorplan and scan targets, clock
insertion, scan shift, four-state reset runs of the RTL and the routed netlist, and the
mode-switch simulation), each with its bad input where it has one. A check whose miss
stands in signoff/pending is printed as MISS and counts as neither passed nor failed.
It prints `N passed, N failed` last. A clean clone of commit f4360e2 passed `.ci/run`
in 27 minutes here, with an empty HOME and only the system's PATH (22 passed, 0 failed,
no listed miss), and its flow rebuilt the final DEF of run route_10 byte for byte. The
commits after it change only documents. Where
the system's Python refuses pip, `.ci/run` takes numpy and pytest from apt; the
presence of the installed tools is checked by tools/present.sh.

`make signoff` rebuilds the layout to GDS, builds the views, runs the whole sign-off
command, the own checks (`scripts/check.sh own`) and the views' bad inputs, and fails
if any of them does; `SIGNOFF_FLAGS` passes options such as `--record`. `make release`
runs sign-off's release bars on the same database. Other targets: `synth`,
`synth-units`, `place`, `route`, `final`, `gds`, `views`, `views-bad`, `views-update`,
`clock-insertion`, `clock-table`, `scan-shift`, `reset-xcheck`, `mode-switch`,
`memory-scramble`, `mutant-answers`, `picture`, `layout-picture`, `unit-picture`,
`power-wide`, `power-narrow`, `power-wide-window`, `power-narrow-window`,
`power-compare`, `clock-power-split`, `core-clock-count`, `gate-table`,
`capture-paths`, `clock-levels`, `robustness`, `tree-picture`, `density` and
`density-bad`. Stages rerun when the content of their inputs changes.

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF
PASS is signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and which step each runs are in tools/README.rst. The IHP SG13G2 kit is
read from `$PDK_ROOT` and the layout platform from `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking and budgets.
- doc/interface.rst: ports, registers, reset behaviour, scan test and host sequences.
- doc/design_review.rst: the review table with the test or run that covers each case.
- doc/integration.rst: notes for chip integration: views, pins, clocks by corner, port
  budgets, supply, layers, sequences and test.
- runs/: each deciding run (runs.csv, and a short record a run), sign-off figures in
  runs/signoff.csv.
- views/: the committed LEF abstract and pin order, generated by `make views`.
- tests/cases/README.rst: the bench cases, generated by the reference model.
