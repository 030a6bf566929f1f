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

The picture is the routed database of run route_10 (runs/route_10.rst), release 1.4,
which the ECO of release 1.5 (run eco_11) changed only in 13 cells and 44 nets of the
register bank: Metal4 and Metal5 over the cells, with the dump store and map
accumulation macros along the south-east edge, the readout macros in the north-east
and the beam model macro in the north-west. doc/eco_cells.png shows the ECO's cells
and the nets whose pins changed (`make eco-picture`), doc/clock_tree.png the core
clock's wires with the distribution from the scan mux to the 16 taps (`make
tree-picture`), and doc/placed.png and doc/placed_units.png the placement.

The current release is 1.5, revision 0x02 of the block, which adds the stream-fault
interrupt `CTRL.FAULT_IRQ_EN` by an ECO on release 1.4's routed database. It is not
signed off (below); release 1.4, commit cdf7772, is the last release that is. The
release notes of 1.0 to 1.5 are in doc/release_notes.rst.

## Targets and results

Figures are from run eco_11 (runs/eco_11.rst), release 1.5: `make signoff` from a
clean clone of commit 2a06e43, which rebuilt release 1.4's layout (run route_10's
final DEF byte for byte), applied the ECO, synthesized the patched RTL, and ran the
whole sign-off with the ECO's configuration and the kit's extra DRC rules on the
ECO's DEF and GDS, then the project's own checks on the same database. Timing is
sign-off's, extracted at each corner, with 5% OCV. Sign-off ended SIGNOFF FAIL on one
check (equiv, below); every other check passed. Run eco_14 (runs/eco_14.rst) repeated
that from a clean clone of commit 80db83d, with the equiv miss in signoff/pending:
SIGNOFF OPEN, 30 checks passed and equiv open, the same sign-off figures byte for
byte, own checks 15 passed and 0 failed; its release bars
(`make release`) passed 31 checks, the record among them, and failed on equiv alone. The further equivalence attempts and
the density rules on the ECO's GDS and the release bars are run eco_12's
(runs/eco_12.rst), on the same database, in the working tree at commits 74447b6 to
a641fe2; the probe of which part of the change makes synthesis build the products
anew is run eco_13's (runs/eco_13.rst, commit 6cdf38a); CI's time is from a clean
clone of commit 80db83d (run eco_14).

| target | specification | measured | source |
|---|---|---|---|
| release 1.5 (ECO) aims | 0 cells moved, at most 100 added, at most 1% of nets rerouted; `core_n` at most 2.85 ns; W workload at most 240 mW and 66 mW of clock; N's clock power at most 0.52 of W's over the windows | 0 moved, 13 added, 44 of 123,216 nets (0.036%); 2.811 ns; 231.1 mW, clock 59.7 mW; 0.505 | sign-off frozen and goals, `make clock-insertion`, `make power-wide-window`, `make power-narrow-window` |
| equivalence, routed netlist to RTL | proved | the ECO's netlist proved equal to the patched RTL by the project's proof; sign-off's rtl check passes; sign-off's equiv check leaves 258 product registers undecided against the synthesis of the patched RTL, and 256 against one that follows the release's operator choices (pending, `tool:`) | `make eco-equiv`, sign-off rtl and equiv, `make eco-equiv-like` |
| core clock, slow corner | 6.109 ns (163.68 MHz) | setup slack +0.170 (wide), +1.449 (narrow), +0.260 (shift), +14.355 (capture) ns; no negative slack at any corner | sign-off slack |
| hold, every corner | no violation | +0.067 ns worst (fast corner) | sign-off slack |
| throughput | 4 core cycles a word | 4 | bench workload run |
| lag updates a word | 256 | 256 | bench workload run |
| FIFO output to accumulator | at most 10 core cycles, both rates | 6, 7, 8 and 9 cycles for a unit's beams 0 to 3, the last term taken at the tenth edge | assertions in the lag correlator, in every bench run |
| core insertion, W and N | 3.0 ns, skew 0.6 ns | W 2.260 ns, N 2.811 ns (189 ps to spare), skew 0.264 ns (slow corner, its maximum RC, 5% late derate) | `make clock-insertion` |
| robustness of the core tree (release 1.4) | `core_n` at most 2.90 ns on two other netlists, same flow | 2.829 ns on trial 9a's netlist, 2.807 ns with 64 spare flops and gates; spread of the three 22 ps (skews 0.332 and 0.229 ns) | `make robustness` |
| sample and fabric insertion | 2.7 ns, skew 0.5 ns | 1.486 / 1.145 ns, skew 0.037 / 0.152 ns | `make clock-insertion` |
| clock uncertainty, setup / hold | core_w 0.183 / 0.05, core_n 0.367 / 0.05, sample 0.733 (W) and 1.466 (N) / 0.05, fabric 0.3 / 0.05, scan 1.2 / 0.05 ns | as specified in every mode | sign-off sdc |
| sample bus budget | data changes 2 to 11 ns (W), 2 to 22 ns (N) after `clk_smp` at the pin | as specified, met at every corner | sign-off sdc and slack |
| AHB-Lite and irq budget | 4.5 ns in, 4.0 ns out, against the mean fabric arrival | as specified, met; port registers within 0.038 ns of the mean | sign-off sdc, slack and clocks |
| scan pins | tester drives 8 to 12 ns after the `clk_scan` edge, strobes at 34 ns | met in `shift` and `capture` at every corner, with the windows widened by the tree's spread | sign-off sdc and slack |
| capture cycle (`capture`) | 40 ns, setup uncertainty 1.2 ns, hold 0.05 ns; `scan_en` and the functional ports in the tester's window; paths between trees and SRAM reads in one cycle | met at every corner: setup +14.355 ns (slow), hold +0.067 ns (fast); no class of path misses | sign-off slack, `make capture-paths` |
| pin sides | sample bus west, AHB-Lite and irq north, scan south, clocks and resets at the south-west corner | 131 pins west, 98 north, 21 south, none east; clock pins 73 to 94 um from the corner | `make check-floorplan`, views/pin_order.csv |
| routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal wire above Metal5, no supply above TopMetal1, supply pins on TopMetal1 | sign-off routing and grid |
| outline | fixed at RTL freeze, die at most 5,663,000 um2 | 2600.64 x 2177.28 um, 5,662,321 um2 (core 2540.16 x 2116.80 um) | sign-off goals |
| mode switches | 16 at random phase, no phase under half a W period, correct dumps | four seeds pass on the ECO's netlist: shortest phase 3.054 ns, 17 dump maps each | `make mode-switch` |
| scan | eight chains within one flop, entered with `clk_core` stopped | 3,735 (six chains, the ECO's flop in chain 7) and 3,734 flops, two lockup latches, every chain shifts with the tester's timing | `make scan-shift` |
| four-state reset | no control output unknown after reset | none, on the patched RTL and on the ECO's netlist (from commit b401f73, whose bench reads version 0x02) | `make reset-xcheck` |
| static IR drop | 3% a rail | 0.081% (VSS; VDD 0.071%), fed over all TopMetal1 pins | sign-off ir |
| DRC (main and extra rules), LVS, antennas, routing | clean | clean, 0 router violations | sign-off |
| density | maximum rules met in the block; minimum rules left to the chip's fill | on the ECO's GDS, as on release 1.4's: every maximum-density rule passes; Metal1 to TopMetal2 under their minimums without fill | `make density` (runs eco_12 and route_10) |
| size | about 110,000 cells | 90,878 synthesized from the patched RTL, 125,636 placed and routed (release 1.4's 125,623 and the ECO's 13; 2,708 copies of clock gates) | sign-off size and placement |
| coverage | 90% of lines and branches | 99.5% / 99.0% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30 (90%), control 100% on the patched RTL, one of them in the new logic; the three survivors, none in the new logic, fail unit tests | sign-off mutants, `make mutant-answers` |
| power | N halves clock power (N's at most 0.52 of W's over the windows) | W workload 231.1 mW (clock 59.7 mW), 243.9 mW over its run state (clock 60.2 mW); N from the switch 120.3 mW (clock 30.4 mW, 0.505 of W's); whole N case 121.7 mW (clock 32.6 mW) on run route_10, not run again | sign-off power, `make power-narrow`, `make power-wide-window`, `make power-narrow-window` (runs/power_narrow.rst) |

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), interface (doc/interface.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst), for revision
  0x02.
- The bit-exact reference model (model/, revision 0x01, and its patch for 0x02) and
  the bench cases it writes (tests/cases/).
- The RTL at full size (`BEAMS` = 8), frozen at commit 0d64149, and the
  self-checking testbench: twelve runs pass on the patched RTL with the patched
  bench, whose `ahb` run also holds the fault interrupt tests, with coverage and
  mutants as above. Each surviving mutant is caught by a unit test
  (`make mutant-answers`); none lies in the new logic.
- The flow from synthesis through floorplan, scan, placement, clock trees, routing
  and GDS, rebuilt from a clean checkout to run route_10's final DEF byte for byte,
  and the ECO on it (runs eco_11 and eco_14), with the hand-off views of the ECO's
  database. A clean clone of release 1.4's commit cdf7772 still builds its own final
  DEF byte for byte (run eco_14).
- The ECO's own targets: 0 cells moved, 13 cells added (at most 100), 44 nets
  rerouted (at most 1,232), setup and hold met in four modes at every corner,
  `core_n` at 2.811 ns, W power and clock power and N's clock power ratio within
  their aims.
- The project's own checks on the ECO's database: floorplan and scan targets, scan
  shift through all eight chains, four-state reset runs of the patched RTL and the
  ECO's netlist, the mode-switch simulation, the memory scramble run, the views'
  read-back, the proof of the ECO's netlist against the patched RTL (`make
  eco-equiv`, in CI) and its failure against the release RTL at the patched points
  (`make eco-equiv-unpatched`).
- CI within the 40 minutes aimed at: `.ci/run` from a clean clone of commit 80db83d
  passed in 31 minutes 37 seconds (27 passed, 0 failed; run eco_14), and rebuilt the
  ECO's final DEF and run route_10's byte for byte; the mode-switch build of the
  ECO's netlist, compiled without optimization since run eco_12, takes about 10
  minutes of it.
- Clock insertion and skew of every clock within their limits at the slow corner
  (`make clock-insertion`).
- The capture cycle of scan test in its own mode (release 1.3), the core clock
  distribution (release 1.4), clock power (release 1.2), the kit's extra DRC rules
  and its maximum-density rules on the GDS without fill.
- RTL freeze.

Open, or not checked:

- Release 1.5 is not signed off. Sign-off's equiv check leaves 258 product registers
  of the beam units undecided between the ECO's netlist, which keeps release 1.4's
  synthesized multipliers, and the synthesis of the patched RTL, which built them in
  another structure; it stands in signoff/pending as a `tool:` row. Three syntheses
  of the patched RTL were tried (run eco_12): as the release (258 undecided), following
  the release's operator choices (256), and that with made-up names by content (256);
  synthesis builds the 64 element products anew in each. Run eco_13 found the cause in
  the CTRL bit 6 read-back, not in the added register: built the same way, copies with
  the register and the fault term but no read-back keep every operator as the release
  built it, while each change of the register bank's read case by a signal or a row
  that was tried (four spellings of the read-back among them) gave products new keys;
  how synthesis makes the keys is not documented. Against
  a copy whose only change is the version constant, whose products synthesis built as
  the release did, the check decides every product in 136 s (`make eco-equiv-probe`).
  The project's own proof (`make eco-equiv`) proves the ECO's netlist equal to the
  patched RTL in full, and sign-off's rtl check passes. Every other check of run
  eco_11 passed. `make release` on the same database (run eco_12) passed every bar,
  the record included, but equiv. Run eco_14, from a clean clone of commit 80db83d,
  gave SIGNOFF OPEN with equiv the one open check and the release bars failing on it
  alone.
- The proof against the release RTL shows the failing points at `irq` (the new
  register) and at the ID version bits; bit 6 of CTRL is not reached by it, since
  the proof stops at the ID bits first whatever inputs are held. Sign-off's equiv
  check of the ECO's netlist against the version-only copy does reach it: the only
  points that it leaves unproved are `irq_level`, `read_data[6]` and the new
  register (`make eco-equiv-probe`, run eco_12).
- The ECO's router moved a few segments of six nets that the patch does not touch,
  next to the new cells, one of them a local clock leaf (runs/eco_11.rst).
- The frozen bench's check "irq high with CTRL.IRQ_EN clear" has a same-edge race when
  a CTRL write sets `IRQ_EN` with a map ready: at the specified period it does not
  fire in any run (closest 0.27 ns), but at core periods of 6.0 and 6.2 ns the `ahb`
  run fails on it. The patched bench keeps that check as it is.
- The bound of `irq` from the `rst_smp_n` pin rests on a derivation; the bench times
  it from the flag's first read.
- The robustness of the core tree was measured on two netlists at `BEAMS` = 8
  (release 1.4). The taps, nodes and hub follow the sinks' centroids, so they moved
  by up to 60 um between those builds; the ECO moved none.
- The power recovery bounds each buffer's sinks with the placement's parasitics; on
  run route_10's latest path a leaf that the recovery took to drive 4 takes 0.19 ns
  where drive 8 took 0.15.
- Release 1.4 costs setup slack in `wide` and 5.8 mW of clock power in W against
  release 1.3, for the wider skew (0.264 ns for 0.201) and the distribution.
- `BEAMS` = 12 does not build, since the memory wrappers do not take the 512-word
  macros that it needs (runs/synth_1.rst).
- No density fill is inserted: Metal1 to Metal5, TopMetal1 and TopMetal2 are under
  the kit's minimum densities, which the chip's fill must bring up
  (doc/integration.rst). The block's timing with fill was not checked.
- Static IR drop is fed over all top-metal supply pins, not from bumps or pads.
- The hold false path into the rate mux's first synchronizer stages rests on an
  argument and the clock and reset unit test, not on a formal proof
  (runs/route_4.rst).
- Gate simulation and the mode-switch run are at zero delay.
- The project's own equivalence proof folds the clock gate copies into their gates
  before the checker runs; sign-off's equiv check compares the copies as they stand.
- No test patterns were generated, so the capture cycle is timed but was never
  simulated, and the fault coverage is not known (doc/integration.rst).
- The power figures come from zero-delay activity at the typical corner, one seed
  each (runs/power_narrow.rst).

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

`make check` applies the ECO's patches to copies (`make eco-sources`), runs the
model's self-tests and the patched model's, the clock and reset unit test, the
datapath unit bench, the mutant answers, the memory scramble run, `signoff run --only
lock,design,bench,coverage,mutants` with the ECO's configuration, the flow at full
size from synthesis through detailed routing and the ECO on its routed database with
their checks and the proof of the ECO's netlist against the patched RTL, the early
sign-off on the placed design, and the project's own checks of the ECO's database,
each with its bad input where it has one. A check whose miss stands in
signoff/pending is printed as MISS and counts as neither passed nor failed. It prints
`N passed, N failed` last. Where the system's Python refuses pip, `.ci/run` takes
numpy and pytest from apt; the presence of the installed tools is checked by
tools/present.sh.

`make signoff` rebuilds release 1.4's layout to GDS, applies the ECO
(eco/fault_irq.tcl) and synthesizes the patched RTL, builds the views of the ECO's
database, runs the whole sign-off command with signoff/dunajec_bf_eco.toml, the own
checks (`scripts/check.sh own`) and the views' bad inputs, and fails if any of them
does; `SIGNOFF_FLAGS` passes options such as `--record`. `make release` runs
sign-off's release bars on the same database. `F=build/flow` points the checks,
views and sign-off at release 1.4's database with signoff/dunajec_bf.toml. Other
targets: `synth`, `synth-units`, `place`, `route`, `final`, `eco-sources`,
`eco-layout`, `eco-equiv`, `eco-equiv-unpatched`, `eco-picture`, `eco-equiv-like`
(with `ECO_LIKE_OPTIONS` for further synthesis options), `eco-like-probe`,
`eco-equiv-probe`, `eco-equiv-probe-bad`, `eco-like-variants`, `like-variants-bad`,
`cone-cells-bad`, `eco-base-bad`, `gds`, `views`,
`views-bad`, `views-update`, `clock-insertion`, `clock-table`, `scan-shift`,
`reset-xcheck`, `mode-switch`, `memory-scramble`, `mutant-answers`, `picture`,
`layout-picture`, `unit-picture`, `power-wide`, `power-narrow`, `power-wide-window`,
`power-narrow-window`, `power-compare`, `clock-power-split`, `core-clock-count`,
`gate-table`, `capture-paths`, `clock-levels`, `robustness`, `tree-picture`,
`density` and `density-bad`. Stages rerun when the content of their inputs changes.

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF
PASS is signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and which step each runs are in tools/README.rst. The IHP SG13G2 kit is
read from `$PDK_ROOT` and the layout platform from `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking and budgets.
- doc/interface.rst: ports, registers, reset behaviour, scan test and host sequences.
- doc/design_review.rst: the review table with the test or run that covers each case.
- doc/integration.rst: notes for chip integration: views, pins, clocks by corner, port
  budgets, supply, layers, sequences and test, and what revision 0x02 changed.
- doc/release_notes.rst: releases 1.0 to 1.5.
- eco/: the ECO of revision 0x02, its patches and its layout script.
- runs/: each deciding run (runs.csv, and a short record a run), sign-off figures in
  runs/signoff.csv.
- views/: the committed LEF abstract and pin order, generated by `make views`.
- tests/cases/README.rst: the bench cases, generated by the reference model.
