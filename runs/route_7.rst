Release database: clock gate copies for the core clock's insertion
==================================================================

Run route_7 is the flow of commit 5827bd8 and later (RTL of commit 0d64149, the
freeze): run route_6's flow, with the clock tree stage giving each clock gate copies
so that a gate serves at most four registers (specification, "Clock insertion
budget"). The database that was signed off is the one that `make signoff` built
from a clean clone of commit 587747b with build/ empty; its final DEF is byte for byte
the one built before in the working copy. The flow took about 3 minutes at eight
threads, the views 2 minutes, the whole sign-off 34 minutes (``-j 8``, with
``--record``, which renewed runs/signoff.csv) and the own checks about 12 minutes.

Report
------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  placement    3 of 3 items passed, 143 s
    PASS  antenna      1 of 1 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  bench        18 of 18 items passed, 225 s
    PASS  grid         7 of 7 items passed, 262 s
    PASS  crossings    13 of 13 items passed, 362 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  lvs          12 of 12 items passed, 1013 s
    PASS  power        5 of 5 items passed, 1125 s
    PASS  parasitics   3 of 3 items passed, 1154 s
    PASS  routing      6 of 6 items passed, 1155 s
    PASS  electrical   28 of 28 items passed, 1155 s
    PASS  corners      15 of 15 items passed, 1158 s
    PASS  slack        60 of 60 items passed, 1159 s
    PASS  ir           2 of 2 items passed, 1379 s
    PASS  exceptions   3 of 3 items passed, 1573 s
    PASS  clocks       21 of 21 items passed, 1574 s
    PASS  constrained  26 of 26 items passed, 1574 s
    PASS  sdc          35 of 35 items passed, 1574 s
    PASS  macros       15 of 15 items passed, 1644 s
    PASS  gatesim      24 of 24 items passed, 1723 s
    PASS  rtl          7 of 7 items passed, 1754 s
    PASS  mutants      2 of 2 items passed, 1842 s
    PASS  drc          3 of 3 items passed, 2050 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dunajec_bf: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks on the same database (``scripts/check.sh own``), and the
views' bad inputs, which ``make signoff`` runs after them::

    PASS routed (17 s)
    PASS floorplan (2 s)
    PASS floorplan-bad (1 s)
    PASS clock-insertion-bad (3 s)
    PASS gate-copies-bad (2 s)
    PASS clock-insertion
    PASS scan-shift (15 s)
    PASS scan-shift-bad (29 s)
    PASS reset-xcheck (0 s)
    PASS reset-xcheck-bad (1 s)
    PASS reset-xcheck-netlist
    PASS mode-switch (482 s)
    PASS mode-switch-bad (4 s)
    13 passed, 0 failed
    views-bad: every damaged view failed its read-back, as it should (eight damaged copies)

No own check is a listed miss: signoff/pending is empty. The mode-switch run passed
all four seeds with 17 dump maps each and a shortest phase of 3.054 ns at the rate mux
output.

Release run
-----------

``make release`` (``signoff run signoff/dunajec_bf.toml --release``) ran on the same
database from a clean clone of commit f4722e6, which adds this record, the renewed
runs/signoff.csv and the documents to commit 587747b, with the build folder of the run
above. It built nothing again and compared the figures with the renewed
runs/signoff.csv. It took 43 minutes (``-j 6``) beside a CI run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  bench        18 of 18 items passed, 270 s
    PASS  antenna      1 of 1 items passed, 281 s
    PASS  placement    3 of 3 items passed, 422 s
    PASS  grid         7 of 7 items passed, 479 s
    PASS  equiv        6 of 6 items passed, 517 s
    PASS  crossings    13 of 13 items passed, 808 s
    PASS  lvs          12 of 12 items passed, 990 s
    PASS  power        5 of 5 items passed, 1300 s
    PASS  macros       15 of 15 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 1720 s
    PASS  coverage     3 of 3 items passed, 1774 s
    PASS  ir           2 of 2 items passed, 1781 s
    PASS  parasitics   3 of 3 items passed, 1864 s
    PASS  electrical   28 of 28 items passed, 1865 s
    PASS  corners      15 of 15 items passed, 1870 s
    PASS  slack        60 of 60 items passed, 1873 s
    PASS  routing      6 of 6 items passed, 2007 s
    PASS  rtl          7 of 7 items passed, 2134 s
    PASS  gatesim      24 of 24 items passed, 2428 s
    PASS  clocks       21 of 21 items passed, 2563 s
    PASS  exceptions   3 of 3 items passed, 2563 s
    PASS  constrained  26 of 26 items passed, 2563 s
    PASS  sdc          35 of 35 items passed, 2563 s
    PASS  mutants      2 of 2 items passed, 2597 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dunajec_bf: 31 passed; not applicable: frozen, levels, faults

Results
-------

Sign-off's slack by mode and corner (ns):

=======================  =======  =======  =======
figure                   wide     narrow   shift
=======================  =======  =======  =======
setup slack, slow        0.396    1.324    0.649
setup slack, typical     2.486    2.528    2.691
setup slack, fast        2.644    2.644    3.828
hold slack, slow         0.238    0.238    0.197
hold slack, typical      0.133    0.133    0.132
hold slack, fast         0.072    0.072    0.072
=======================  =======  =======  =======

Total negative slack is 0 in every mode and corner.

=================================  ==================  ==================
figure                             run route_6         run route_7
=================================  ==================  ==================
synthesized cells                  90,867              90,867
cells placed and routed            119,799             127,482
clock gates                        378                 5,560
cell area, routed (um2)            2,815,363           2,992,646
core (um)                          2540.16 x 2116.80   2540.16 x 2116.80
die (um)                           2600.64 x 2177.28   2600.64 x 2177.28
utilization, routed (%)            67.8                71.1
router violations, DRC markers     0, 0                0, 0
wire length (m)                    5.87                5.99
power, W workload (mW)             230.3               260.7
clock power, W workload (mW)       57.7                88.6
static IR drop (%)                 0.065               0.062
coverage, lines / branches (%)     99.5 / 99.0         99.5 / 99.0
mutants caught (%)                 90 (control 100)    90 (control 100)
=================================  ==================  ==================

Worst paths
-----------

The five worst setup paths of each mode at the slow corner and the five worst hold
paths at the fast corner, from sign-off's timing reports (``scripts/worst_paths.py``;
register names without their cell suffix):

::

    setup wide slow_1p08V_125C
      +0.397  u_map_unit.step_phase[0] (core_w) -> u_map_unit.bin_q[1][17] (core_w)
      +0.471  u_sample_ingress.slot_phase[0] (core_w) -> g_unit[1].u_beam_unit.product_i[14][9] (core_w)
      +0.472  u_sample_ingress.slot_phase[0] (core_w) -> g_unit[1].u_beam_unit.product_q[14][9] (core_w)
      +0.479  u_map_unit.products_q[1][12] (core_w) -> u_map_unit.square_q[1][34] (core_w)
      +0.480  u_map_unit.step_phase[0] (core_w) -> u_map_unit.bin_q[1][16] (core_w)
    setup narrow slow_1p08V_125C
      +1.324  g_unit[0].u_lag_corr.g_lag[27].u_cell.accumulator_q[2][18] (core_n) -> scan_out[3] (output port) (max delay)
      +1.346  g_beam[1].u_code_gen.step_shadow[14] (core_n) -> scan_out[4] (output port) (max delay)
      +1.522  g_beam[6].u_code_gen.use_valid (core_n) -> scan_out[5] (output port) (max delay)
      +1.632  g_unit[1].u_beam_unit.g_bank[0].g_beam[0].g_element[2].weight[3] (core_n) -> scan_out[6] (output port) (max delay)
      +1.643  g_unit[1].u_lag_corr.g_lag[9].u_cell.accumulator_i[0][7] (core_n) -> scan_out[1] (output port) (max delay)
    setup shift slow_1p08V_125C
      +0.649  rst_core_n (input port) -> g_unit[0].u_lag_corr.g_lag[20].u_cell.dump_i[2][1] (scan) (max delay)
      +0.649  rst_core_n (input port) -> g_unit[0].u_lag_corr.g_lag[20].u_cell.dump_i[1][0] (scan) (max delay)
      +0.649  rst_core_n (input port) -> g_unit[0].u_lag_corr.g_lag[20].u_cell.dump_i[3][0] (scan) (max delay)
      +0.649  rst_core_n (input port) -> g_unit[0].u_lag_corr.g_lag[20].u_cell.dump_i[3][1] (scan) (max delay)
      +0.649  rst_core_n (input port) -> g_unit[0].u_lag_corr.g_lag[20].u_cell.dump_i[3][2] (scan) (max delay)
    hold wide fast_1p32V_m40C
      +0.072  u_clock_reset.u_core_fifo_reset.u_sync.stage1 (core_w) -> u_clock_reset.u_core_fifo_reset.u_sync.stage2 (core_w)
      +0.072  u_clock_reset.u_smp_reset.u_sync.stage1 (sample) -> u_clock_reset.u_smp_reset.u_sync.stage2 (sample)
      +0.072  u_clock_reset.u_core_reset.u_sync.stage1 (core_w) -> u_clock_reset.u_core_reset.u_sync.stage2 (core_w)
      +0.074  u_clock_reset.u_fab_reset.u_sync.stage1 (fabric) -> u_clock_reset.u_fab_reset.u_sync.stage2 (fabric)
      +0.075  u_clock_reset.u_fab_core_reset.u_sync.stage1 (fabric) -> u_clock_reset.u_fab_core_reset.u_sync.stage2 (fabric)
    hold narrow fast_1p32V_m40C
      +0.072  u_clock_reset.u_core_fifo_reset.u_sync.stage1 (core_n) -> u_clock_reset.u_core_fifo_reset.u_sync.stage2 (core_n)
      +0.072  u_clock_reset.u_smp_reset.u_sync.stage1 (sample) -> u_clock_reset.u_smp_reset.u_sync.stage2 (sample)
      +0.072  u_clock_reset.u_core_reset.u_sync.stage1 (core_n) -> u_clock_reset.u_core_reset.u_sync.stage2 (core_n)
      +0.074  u_clock_reset.u_fab_reset.u_sync.stage1 (fabric) -> u_clock_reset.u_fab_reset.u_sync.stage2 (fabric)
      +0.075  u_clock_reset.u_fab_core_reset.u_sync.stage1 (fabric) -> u_clock_reset.u_fab_core_reset.u_sync.stage2 (fabric)
    hold shift fast_1p32V_m40C
      +0.072  u_clock_reset.u_core_fifo_reset.u_sync.stage1 (scan) -> u_clock_reset.u_core_fifo_reset.u_sync.stage2 (scan)
      +0.072  u_clock_reset.u_smp_reset.u_sync.stage1 (scan) -> u_clock_reset.u_smp_reset.u_sync.stage2 (scan)
      +0.072  u_clock_reset.u_core_reset.u_sync.stage1 (scan) -> u_clock_reset.u_core_reset.u_sync.stage2 (scan)
      +0.074  u_sample_ingress.u_fifo.rd_gray[3] (scan) -> u_sample_ingress.u_fifo.u_rd_pointer_sync.stage1[3] (scan)
      +0.074  u_clock_reset.u_fab_reset.u_sync.stage1 (scan) -> u_clock_reset.u_fab_reset.u_sync.stage2 (scan)

- ``wide`` setup is limited by the map unit's bin registers, fed from its step
  phase through a chain of adders and comparisons (4.7 ns of logic), whose capturing
  register is clocked 0.23 ns before the launching one; next come the sample slot
  phase into the products of beam unit 1, as in run route_6.
- ``narrow`` setup at the core registers has the 12.218 ns period and is not close.
  Its worst paths are the 6.0 ns bound on ``scan_out``, which outside test only
  observes the last flop of each chain.
- ``shift`` setup is limited by ``rst_core_n``, which with ``scan_mode`` high reaches
  the registers directly and is bounded by 6.0 ns like the other asynchronous
  inputs.
- Hold at the fast corner is limited by the two-flop reset synchronizers, whose
  second stage sits beside the first with no logic between them, and in ``shift`` by
  the sample FIFO's read pointer into its first synchronizer stage.

Clock insertion
---------------

Late arrival with the 5% derate at the slow corner, timed with the views' slow SPEF
(capacitance 1.12 times nominal, as in sign-off), ``make clock-insertion``:

========  =========================  =========================  ===========
clock     run route_6                run route_7                limit
========  =========================  =========================  ===========
core_w    2.454, skew 0.216          2.327, skew 0.160          3.0 / 0.6
core_n    3.004, skew 0.216          2.875, skew 0.160          3.0 / 0.6
sample    1.579, skew 0.034          1.555, skew 0.087          2.7 / 0.5
fabric    1.124, skew 0.080          1.109, skew 0.127          2.7 / 0.5
========  =========================  =========================  ===========

The latest ``core_n`` register is ``g_unit[0].u_lag_corr.g_lag[10].u_cell.dump_i[0][8]``,
behind a copy of its lag cell's dump gate that drives two registers; the
specification's "Clock insertion budget" gives its path. By class of register, at
the same corner (mean / latest, ns):

==================================  ===================  ===================
registers                           run route_6          run route_7
==================================  ===================  ===================
ungated (13,919)                    2.858 / 2.935        2.774 / 2.849
behind gates of 12 (3,072)          2.900 / 3.004        copies of at most 4
behind gates of 45 to 64 (2,720)    2.907 / 2.970        copies of at most 4
behind gates of 128 (8,320)         2.905 / 2.958        copies of at most 4
behind the gate of 545 (544)        2.915 / 2.932        copies of at most 4
behind copies, all (14,656)         -                    2.795 / 2.875
==================================  ===================  ===================

Trials
------

Each trial was built from run route_6's placement through the clock tree, routing,
the ECO round and the final stage, and measured as above. "Copies of K" gives each
clock gate copies so that a gate serves at most K registers within the span given;
"buffer below" lets the tree builder put a buffer under a copy, "none below" leaves
the copy's net out of the builder.

====================================================  ==========  ========  =============
trial                                                 core_n      skew      W power
====================================================  ==========  ========  =============
run route_6's tree                                    3.004 ns    0.216     230.3 mW
tree builder's slew aim 0.13 ns, not 0.084            2.991 ns    0.202
tree builder without insertion delays behind gates    4.182 ns    1.313
tree builder's skew bound 0.4 ns                      3.004 ns    0.216     (same tree)
the layout tool's tree repair, routed (skew 0.15)     3.000 ns    0.217
copies of 4 within 30 um, none below                  2.939 ns    0.183     261.9 mW
copies of 5 within 40 um, none below                  2.990 ns    0.274
copies of 3 within 25 um, buffer below                3.213 ns    0.410     (a macro pin)
copies of 4 within 30 um, buffer below                2.895 ns    0.175     266.7 mW
copies of 6 within 45 um, buffer below                2.924 ns    0.203
copies of 8 within 60 um, buffer below                3.206 ns    0.200
copies of 12 within 80 um, buffer below               3.027 ns    0.194
copies of 16 within 60 um, buffer below               3.077 ns    0.205
copies of 4 within 30 um, leaf buffers of drive 8     2.875 ns    0.160     260.7 mW
(the flow of run route_7)
====================================================  ==========  ========  =============

The flow keeps the last row. The W workload's clock power rises from 57.7 to 88.6
mW with it (runs/power_narrow.rst); N's clock power stays 0.54 of W's. The trial
with a skew bound of 0.4 ns built the same tree as run route_6, and the trial
"copies of 3" had its latest sink at a macro clock pin whose nearest leaf buffer with
room lay 1.7 mm away. A trial with copies of 4 and clusters of six registers at the
leaves ran to the end, but its folder was removed before its figure was read.

Not checked
-----------

- The kit's extra DRC rules and the density rules (left out by sign-off for a design of
  over 10,000 cells); no metal or active density fill.
- IR drop is static, fed over all TopMetal1 supply pins at once.
- 582 of 93,863 compare points of the rtl check rest on 20,000 random cycles.
- The hold false path into the rate mux's first synchronizer stages rests on an
  argument and the clock and reset unit test (runs/route_4.rst).
- Gate simulation and the mode-switch run are at zero delay.
- The project's equivalence proof of the routed netlist merges the clock gate copies
  into their gates first (scripts/merge_gate_copies.py), after checking that each
  copy's inputs trace to its gate's; sign-off's own equiv check takes the copies as
  they are.
