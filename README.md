# Dunajec-BF

Dunajec-BF is the signal core of an airborne GNSS reflectometry receiver for ocean
altimetry. It takes 16 antenna elements of 4-bit I/Q, forms eight steered beams with
per-element digital weights and a calibration table, removes each beam's carrier,
correlates each beam against a local L5 or C/A code at 32 lags, and accumulates
delay-Doppler power maps that a host reads over AHB-Lite. It is one flat block,
`dunajec_bf`, in IHP SG13G2 with 13 SRAM macros, timed at 163.68 MHz at the slow
corner (1.08 V, 125 C) in the modes `wide` (L5), `narrow` (C/A) and `shift` (scan).

![routed layout](doc/layout.png)

The picture is the routed database of run route_4 (runs/route_4.rst): Metal4 and
Metal5 over the cells, with the dump store and map accumulation macros along the
south-east edge, the readout macros in the north-east and the beam model macro in the
north-west. doc/placed.png is its placement, as a map of cell density, and
doc/placed_units.png the same placement coloured by unit (specification, "Floorplan").

## Status

The whole sign-off (`signoff run signoff/dunajec_bf.toml`) ended **SIGNOFF PASS** on the
routed database of run route_4 (29 checks passed, in the modes `wide`, `narrow` and
`shift` at the slow, typical and fast corners), and the project's own checks of the same
database all passed. signoff/pending lists nothing. The RTL is frozen.

## RTL freeze

The RTL is frozen at commit 0d64149 ("AHB slave: the reset branch no longer depends
on the slave's own state"), the last change that a failing test called for (the
four-state reset run of the routed netlist, runs/scan_shift.rst). Any later RTL change
needs a reason from a report, a review or a failing test, and is listed here.

| figure at the freeze | value | source |
|---|---|---|
| synthesized cells | 90,867 (29,898 registers) | synthesis of run route_4, sign-off's count |
| synthesized cell area | 2,069,623 um2 of standard cells, plus 831,464 um2 of SRAM macros | synthesis of run route_4 |
| placed cells | 107,068 cells in 2,612,699 um2 at detailed placement; 121,520 cells in 2,790,046 um2 routed, with the clock trees and repairs | run route_4, detailed placement |
| die outline | 2600.64 x 2177.28 um (core 2540.16 x 2116.80 um, 1.200:1) | floorplan: cells with every flop as a scan flop, plus macros, at 62% |

No RTL change was made after the freeze.

## Targets and results

Figures are from run route_4 (runs/route_4.rst): the flow of commit ec9fcbd on the RTL
of commit 0d64149, the whole sign-off run on its routed DEF and GDS, and the project's
own checks on the same database. No RTL, constraint, synthesis or layout script changed
after commit ec9fcbd; later commits add tests, records and documents.
Timing is sign-off's, extracted, with 5% OCV.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 6.109 ns (163.68 MHz) | setup slack +0.462 (wide), +1.150 (narrow), +0.484 (shift) ns; no negative slack at any corner | sign-off slack |
| hold, every corner | no violation | +0.067 ns worst (fast corner) | sign-off slack |
| throughput | 4 core cycles a word | 4 | bench workload run |
| lag updates a word | 256 | 256 | bench workload run |
| core insertion, W and N | 3.0 ns, skew 0.6 ns | W 2.349 ns, N 2.956 ns, skew 0.288 ns | `make clock-insertion` |
| sample and fabric insertion | 2.7 ns, skew 0.5 ns | 1.466 / 1.170 ns, skew 0.057 / 0.095 ns | `make clock-insertion` |
| mode switches | 16 at random phase, no phase under half a W period, correct dumps | four seeds pass: shortest phase 3.054 ns, 17 dump maps each | `make mode-switch` |
| scan | eight chains within one flop, entered with `clk_core` stopped | 3,735 and 3,734 flops, two lockup latches, every chain shifts | `make scan-shift` |
| four-state reset | no control output unknown after reset | none, on the RTL and on the routed netlist | `make reset-xcheck` |
| static IR drop | 3% a rail | 0.06% | sign-off ir |
| DRC, LVS, antennas, routing | clean | clean, 0 router violations | sign-off |
| equivalence, routed netlist to RTL | proved | proved (scan held off) | sign-off equiv, `make ci` |
| size | about 110,000 cells | 90,867 synthesized, 121,520 routed | sign-off size |
| outline | 62% at 1.2:1 | core 2540.16 x 2116.80 um, 67.4% used after routing | floorplan, sign-off |
| coverage | 90% of lines and branches | 99.5% / 99.0% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30 (90%), control 100%; the three survivors fail unit tests | sign-off mutants, `make mutant-answers` |
| power | | 214.3 mW in the W workload (clock 42.4 mW); 112.7 mW in N on the narrow case (clock 23.3 mW) | sign-off power, `make power-narrow` (runs/power_narrow.rst) |

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), interface (doc/interface.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- The bit-exact reference model (model/) and the bench cases it writes (tests/cases/).
- The RTL at full size (`BEAMS` = 8) and the self-checking testbench: twelve runs
  pass, with coverage and mutants as above. Each surviving mutant is caught by a unit
  test (`make mutant-answers`).
- The flow from synthesis through floorplan, scan, placement, clock trees, routing,
  ECO stage and GDS, rebuilt from a clean checkout, and the whole sign-off on it.
- The project's own checks: floorplan and scan targets, clock insertion and skew, scan
  shift through all eight chains, four-state reset runs of the RTL and the routed
  netlist, the mode-switch simulation of the routed netlist, and the core reset case
  with every SRAM's contents scrambled at the reset (`make memory-scramble`).
- RTL freeze.

Open, or not checked:

- `core_n` insertion meets its 3.0 ns limit by 44 ps only; a change to the clock tree
  or the floorplan can lose it.
- `BEAMS` = 12 does not build, since the memory wrappers do not take the 512-word
  macros that it needs. `BEAMS` = 8 came nearest the planned 110,000 cells
  (runs/synth_1.rst).
- The kit's extra DRC rules and the density rules are not run (sign-off leaves them
  out at this size), and no density fill is inserted.
- Static IR drop is fed over all top-metal supply pins, not from bumps or pads.
- 586 of 93,863 compare points of sign-off's RTL check rest on random cycles.
- The hold false path into the rate mux's first synchronizer stages rests on an
  argument and the clock and reset unit test, not on a formal proof
  (runs/route_4.rst).
- Gate simulation and the mode-switch run are at zero delay.
- Clock power in N is 0.55 of W's, not half, mainly because the narrow case
  runs its first 27 us at the W rate before the host selects N
  (runs/power_narrow.rst). A run at N throughout was not measured.

## Using it

The test command, which CI runs through `.ci/run`:

    make check

`make check` runs the model's self-tests, the clock and reset unit test, the datapath
unit bench, the mutant answers, the memory scramble run, `signoff run --only lock,design,bench,coverage,mutants`,
the flow at full size from synthesis through detailed routing with its checks and the
equivalence proof of the routed netlist, the early sign-off on the placed design, and
the project's own checks of the routed design (floorplan and scan targets, clock
insertion, scan shift, four-state reset runs of the RTL and the routed netlist, and the
mode-switch simulation), each with its bad input where it has one. It prints
`N passed, N failed` last. From a clean clone of commit d1febdb, `.ci/run` passed all
21 steps in 35 minutes here, and its flow rebuilt the final DEF of run route_4 byte for
byte (`make gds` then gave a GDS of the same size).

`make signoff` rebuilds the layout to GDS and runs the whole sign-off command and then
the own checks (`scripts/check.sh own`); it fails if either does. Other targets:
`synth`, `synth-units`, `place`, `route`, `final`, `gds`, `clock-insertion`,
`scan-shift`, `reset-xcheck`, `mode-switch`, `memory-scramble`, `mutant-answers`, `picture`,
`layout-picture`, `unit-picture`, `power-wide`, `power-narrow`, `power-compare`,
`power-compare-bad`, `clock-power-split`, `core-clock-count`, and `views` and `views-bad`
for the hand-off views (doc/integration.rst), which `make signoff` builds first. Stages
rerun when the content of their inputs changes.

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF
PASS is signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and which step each runs are in tools/README.rst. The IHP SG13G2 kit is
read from `$PDK_ROOT` and the layout platform from `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking and budgets.
- doc/interface.rst: ports, registers, reset behaviour and host sequences.
- doc/design_review.rst: the review table with the test or run that covers each case.
- doc/integration.rst: notes for chip integration, test mode entry among them.
- runs/: each deciding run (runs.csv, and a short record a run), sign-off figures in
  runs/signoff.csv.
- tests/cases/README.rst: the bench cases, generated by the reference model.
